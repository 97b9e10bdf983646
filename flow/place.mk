include flow/floorplan.mk

export PLACE_DENSITY ?= 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# the input stage and framer are fenced under the s_axis pins through placement; the streamer is
# free, as in route-15 (OUTPUT_REGION=1 fences it under the m_axis pins, for comparison only)
export PRE_GLOBAL_PLACE_TCL = flow/pin_regions.tcl
export INPUT_REGION ?= 1
export OUTPUT_REGION ?= 0
export PIN_REGION_MARGIN ?= 9.72
export PIN_REGION_FILL ?= 0.60
export PIN_REGION_GAP_ROWS = 10

# spare groups at most about 30 um from any cell: a grid pitch of 26 um leaves about 18 um to the
# nearest group in the central region and about 28 um over the macros' top and bottom rows
export SPARE_PITCH = 26

# the buffers that placement adds join the supplies here, ahead of the flow's own final step
export POST_DETAIL_PLACE_TCL = flow/supplies.tcl
export PRE_DETAIL_PLACE_TCL = flow/padding.tcl
