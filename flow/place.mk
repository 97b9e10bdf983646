export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# the buffers that placement adds join the supplies here, ahead of the flow's own final step
export POST_DETAIL_PLACE_TCL = flow/supplies.tcl
