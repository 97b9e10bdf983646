include = "signoff/carrier_recovery.limits.toml"
design = "design.json"
patience = 4

[vars]
work = "build/flow"

[files]
synth = "$work/results/carrier_recovery/base/1_synth.v"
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

# hand-off views, written by make views from the final layout
[[rebuilt]]
committed = "views/carrier_recovery.lef"
built = "$work/views/carrier_recovery.lef"

[[rebuilt]]
committed = "views/carrier_recovery_*.lib"
built = "$work/views/carrier_recovery_*.lib"

[[rebuilt]]
committed = "views/early/carrier_recovery_*.lib"
built = "$work/views/early/carrier_recovery_*.lib"

[[rebuilt]]
committed = "views/carrier_recovery.pins"
built = "$work/views/carrier_recovery.pins"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement; the RTL declares the ports, ties scan_out low and leaves scan_in unread"

[power]
workload = "test=workload"

# the chip swaps the macro into its row by re-reading the views, so the abstract and the pin order
# stay release 1.0's: a pin moved by one slot must fail the comparison
[[fault]]
name = "moved_output_pin"
build = "sed -i 's/RECT  199\\.68 0 199\\.712 0\\.256/RECT  201.6 0 201.632 0.256/' build/flow/views/carrier_recovery.lef"
fails = "rebuilt"
