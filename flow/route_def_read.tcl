read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_1_grt.def
read_guides $::env(RESULTS_DIR)/route.guide

# what the DEF does not carry, from the global-route database (flow/route_def_write.tcl), then the
# summary must equal the one written from that database
set block [ord::get_db_block]
source $::env(RESULTS_DIR)/5_1_grt.restore.tcl
source [file join [file dirname [info script]] route_def_summary.tcl]
route_def_summary $block $::env(RESULTS_DIR)/5_1_grt_read.summary
set before [open $::env(RESULTS_DIR)/5_1_grt.summary]
set after [open $::env(RESULTS_DIR)/5_1_grt_read.summary]
set same [expr {[read $before] eq [read $after]}]
close $before
close $after
if { !$same } {
  error "route_def_read: the database read from the DEF differs from 5_1_grt.odb in its summary\
    (5_1_grt.summary, 5_1_grt_read.summary)"
}
puts "route_def_read: routing layers, placement status and properties equal to 5_1_grt.odb's"
write_db $::env(RESULTS_DIR)/5_1_grt.odb
