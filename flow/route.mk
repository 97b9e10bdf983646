include flow/cts.mk

# clock nets on M5 to M7 and signal nets on M2 to M7; the platform's global-route adjustment of 0.25 stays
export MIN_CLK_ROUTING_LAYER = M5

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# the platform gives M8 and M9 no resistance, which stops the final report's drop analysis
export PRE_FINAL_REPORT_TCL = flow/final_pre.tcl
