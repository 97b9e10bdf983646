source [file join [file dirname [info script]] order_summary.tcl]
set stage $::env(ORDER_STAGE)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$stage.def
if { [file exists $::env(RESULTS_DIR)/route.guide] && $stage eq "5_1_grt" } {
  read_guides $::env(RESULTS_DIR)/route.guide
}

# what the DEF does not carry, then the summary must equal the one written from the stage's database
set block [ord::get_db_block]
source $::env(RESULTS_DIR)/$stage.restore.tcl
order_summary $block $::env(RESULTS_DIR)/${stage}_read.summary
set before [open $::env(RESULTS_DIR)/$stage.summary]
set after [open $::env(RESULTS_DIR)/${stage}_read.summary]
set same [expr {[read $before] eq [read $after]}]
close $before
close $after
if { !$same } {
  error "order_read: the database read from $stage.def differs from ${stage}_unordered.odb in its summary\
    ($stage.summary, ${stage}_read.summary)"
}
puts "order_read: the summary equals ${stage}_unordered.odb's"
write_db $::env(RESULTS_DIR)/$stage.odb
