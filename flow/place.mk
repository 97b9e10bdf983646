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

# spare groups at most about 30 um from any cell: a grid pitch of 24 um gives five rows 20.7 um apart
# and ten columns 22.3 um apart in the central region, so a cell under or over a macro pair is about
# 27 um from a group. At 26 um (four rows), route-19 left a cell under a macro pair 30.5 um from one
export SPARE_PITCH = 24

# the buffers that placement adds join the supplies here, ahead of the flow's own final step
export POST_DETAIL_PLACE_TCL = flow/supplies.tcl
export PRE_DETAIL_PLACE_TCL = flow/padding.tcl
