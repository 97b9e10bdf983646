include = "signoff/carrier_recovery.limits.toml"
name = "carrier_recovery_eco1"
design = "eco/design.json"
patience = 4

[vars]
release = "build/flow"
work = "build/eco1/layout"

# the reference netlist is the patched RTL synthesized with the release's settings (make eco1-synth)
[files]
synth = "build/eco1/flow/results/carrier_recovery/base/1_synth.v"
odb = "$work/results/carrier_recovery/base/6_final.odb"
gds = "$work/results/carrier_recovery/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/carrier_recovery_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/carrier_recovery_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# release 1.0's final layout is the start. The ECO places its cells in filler and decap sites and
# removes only the fillers and decaps under them, which placement does not count
[frozen]
start = "$release/results/carrier_recovery/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# the chip arrays the macro unchanged, so the abstract and the pin order stay release 1.0's
[[rebuilt]]
committed = "views/carrier_recovery.lef"
built = "$work/views/carrier_recovery.lef"

[[rebuilt]]
committed = "views/carrier_recovery.pins"
built = "$work/views/carrier_recovery.pins"

[[rebuilt]]
committed = "views/eco1/carrier_recovery_*.lib"
built = "$work/views/carrier_recovery_*.lib"

[[rebuilt]]
committed = "views/eco1/early/carrier_recovery_*.lib"
built = "$work/views/early/carrier_recovery_*.lib"

[[fault]]
name = "moved_output_pin"
build = "sed -i 's/RECT  199\\.68 0 199\\.712 0\\.256/RECT  201.6 0 201.632 0.256/' build/eco1/layout/views/carrier_recovery.lef"
fails = "rebuilt"

# the ECO's own targets. The hand count is 42 gates (address decode 4, sign buffer and compares 9,
# range 3, clamp and pass 2, bit gates 12, reply gates 12), with 6 more for buffers that a repair
# might need; no release 1.0 cell moves, is sized or is removed
[[goal]]
figure = "cells_added"
max = 48

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# 79 nets gain or lose a pin, and the router also reroutes some of their neighbours (90 in run
# eco-1)
[[goal]]
figure = "nets_rerouted"
max = 120

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement; the RTL declares the ports, ties scan_out low and leaves scan_in unread"

[power]
workload = "test=workload"
