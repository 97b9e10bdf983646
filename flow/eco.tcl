source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# routed parasitics, read for each corner so that the fast corner sees its own
proc read_routed_parasitics {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  file delete $::env(DESIGN_NAME).totCap
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc report_slack {label} {
  foreach corner $::env(CORNERS) {
    puts [format "eco %s %s setup %.2f ps hold %.2f ps" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
}

# a hold miss is repaired to this margin in ps, for the differences from the sign-off extraction
set hold_margin 5

define_process_corner -ext_model_index 0 X
read_routed_parasitics 5_4_eco_before
report_slack before

set setup_miss [expr {[sta::worst_slack -max] < 0}]
set hold_miss [expr {[sta::worst_slack -min] < 0}]
# repair on the routed database is off unless asked for, since its detailed routing left opens
# on nets next to the new cells in a trial (DRT-0206)
set repair [expr {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR)}]
if { !$setup_miss && !$hold_miss } {
  puts "eco: nothing to repair"
} elseif { !$repair } {
  puts "eco: misses left, repair not asked for (ECO_REPAIR)"
} else {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  global_route -start_incremental
  if { $setup_miss } {
    # sizing only, since rebuffering needs global routes that a routed database no longer has
    repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_buffering -skip_gate_cloning \
      -skip_buffer_removal
  }
  if { $hold_miss } {
    repair_timing -hold -hold_margin $hold_margin \
      -max_buffer_percent 5
  }

  # only new and resized cells move in legalization
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] \
         && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] } {
      if { [$inst getPlacementStatus] eq "PLACED" } {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "LOCKED" && [$inst getMaster] ne "" \
         && ![[$inst getMaster] isBlock] && ![[$inst getMaster] isEndCap] } {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement

  # wires of every net on a changed or moved cell are routed again, and so are those of its
  # neighbours, since the router cannot mend a net that has no guide once it rips it up
  set bin 5000
  set bins [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
      for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
        dict lappend bins $bx,$by $inst
      }
    }
  }
  set halo 1000
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] } {
      lassign [dict get $before $name] master x y
      if { $master eq [[$inst getMaster] getName] && [list $x $y] eq [$inst getLocation] } {
        continue
      }
    }
    set box [$inst getBBox]
    set xl [expr {[$box xMin] - $halo}]
    set yl [expr {[$box yMin] - $halo}]
    set xh [expr {[$box xMax] + $halo}]
    set yh [expr {[$box yMax] + $halo}]
    dict set touched $name $inst
    for {set bx [expr {$xl / $bin}]} {$bx <= $xh / $bin} {incr bx} {
      for {set by [expr {$yl / $bin}]} {$by <= $yh / $bin} {incr by} {
        if { ![dict exists $bins $bx,$by] } {
          continue
        }
        foreach other [dict get $bins $bx,$by] {
          set obox [$other getBBox]
          if { [$obox xMax] >= $xl && [$obox xMin] <= $xh && [$obox yMax] >= $yl && [$obox yMin] <= $yh } {
            dict set touched [$other getName] $other
          }
        }
      }
    }
  }
  set rerouted [dict create]
  dict for {name inst} $touched {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set rerouted [$net getName] $net
      }
    }
  }
  puts "eco: [llength $changed] new or resized cells, [dict size $touched] cells touched, [dict size $rerouted] nets rerouted"
  dict for {name net} $rerouted {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  global_connect

  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/5_4_eco_maze.log -verbose 1
  read_routed_parasitics 5_4_eco_after
  report_slack after
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if { ![design_is_routed] } {
  error "eco: design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc
