source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
# up to four rounds: the first repairs the routed database and routes the whole block again; the
# later ones repair what the routing before them left, on its extraction, and route only the nets
# that they changed
set round $::env(ECO_ROUND)
load_design $::env(ECO_INPUT) 5_1_grt.sdc
set_propagated_clock [all_clocks]

proc report_slack {label} {
  foreach corner $::env(CORNERS) {
    puts [format "eco %s %s setup %.2f ps hold %.2f ps" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  puts [format "eco %s slew %d capacitance %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  foreach term [$net getBTerms] {
    lappend pins [$term getName]
  }
  return [lsort $pins]
}

# parasitics of the routed database, written by eco_extract.tcl or the first round in a session
# of its own
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)
}
report_slack "round $round before"

# repair_design judges slew on its own estimate, and an earlier round's hold repair can leave a delay
# cell as a wire buffer: route-23's third round kept wire49, an HB1xp67 on the 18 fF net from the
# SRAM of u_seg5 to rdata[73] (setup +479 ps, hold +267 ps), at 340 ps of slew at SS. The fourth round
# therefore also gives the driver of every pin over the limit on the extraction a stronger buffer
set slew_steps {HB1xp67 BUFx4f HB2xp67 BUFx4f HB3xp67 BUFx4f HB4xp67 BUFx4f BUFx2 BUFx4f BUFx3 BUFx4f
  BUFx4f BUFx6f BUFx5 BUFx6f BUFx6f BUFx12f BUFx8 BUFx12f}
set slew_drivers [dict create]
if { $round >= 4 } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set slew_report [sta::redirect_string_end]
  foreach line [split $slew_report \n] {
    if { ![regexp {^(\S+)/(\S+)\s.*\(VIOLATED\)$} $line -> inst_name term_name] } {
      continue
    }
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
    if { $inst eq "NULL" } {
      error "eco: no cell $inst_name for a slew violator"
    }
    set net [[$inst findITerm $term_name] getNet]
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        dict set slew_drivers [[$term getInst] getName] [$term getInst]
      }
    }
  }
  puts "eco: [dict size $slew_drivers] drivers of pins over the slew limit: [dict keys $slew_drivers]"
}

# a hold miss is repaired to this margin in ps. The flow's reading equals sign-off's (route-13: FF
# hold +3.383 ps in both), but the stage's own rerouting moves it: in route-13 the repair of slew
# alone took FF hold from +10.0 to +3.4 ps on a scan link between two wrappers. A margin of 15 ps
# (route-14) put 554 hold buffers into the routed layout, which the router could not clear
set hold_margin 5

# after the first round, setup is repaired to 5 ps: route-19's second round took one path at SS from
# +24.7 to -3.8 ps when it rerouted the nets around its slew repairs
set setup_margin [expr {$round == 1 ? 0 : 5}]
set setup_miss [expr {[sta::worst_slack -max] < $setup_margin}]
set hold_miss [expr {[sta::worst_slack -min] < $hold_margin}]
set electrical_miss [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
if { $round >= 4 && $electrical_miss && [dict size $slew_drivers] == 0 \
     && [sta::max_slew_violation_count] > 0 } {
  error "eco: [sta::max_slew_violation_count] slew violators, but none read from the report"
}
set repair [expr {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR)}]

# clock root trim. The chip balances its eight copies to release 1.0's clock arrival, so the mean and
# latest arrival at the flip-flops stay within 10 ps of release 1.0's (own clock report). With a root
# buffer for each half of the spine (cts-7) the routed tree of route-20 clocked them 28 ps earlier
# than route-19's (mean 231.9 ps at SS against release 1.0's 245.8, latest 251.3 against 274.0).
# The first round puts one BUFx24 between clk_core and the roots, beside the pin: +16.9, +13.7 and
# +12.4 ps at SS, TT and FF on the placement estimate (scripts/clock_trim_probe.tcl, CLOCK_TRIM=delay),
# the same for every flip-flop and SRAM, so no path inside the block changes; the port budgets count
# from the mean arrival (at_mean_arrival) and move with it. The clock pin again drives one cell
set trim_master BUFx24_ASAP7_75t_SL
set trim [expr {$round == 1 && $repair}]
if { !$setup_miss && !$hold_miss && !$electrical_miss && !$trim } {
  puts "eco: nothing to repair"
} elseif { !$repair } {
  puts "eco: slack below the margins, repair not asked for (ECO_REPAIR)"
} else {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }

  # the incremental global router removes the wires of every net that the repair so much as
  # tries, so a copy of each wire is kept for nets that come out of the repair unchanged
  set saved [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { [$net isSpecial] || $wire eq "NULL" } {
      continue
    }
    set copy [odb::dbWire_create $block]
    $copy append $wire
    dict set saved [$net getName] [list $copy [net_pins $net]]
  }

  # the first round placed fill, which the second takes out ahead of legalization
  if { $round > 1 } {
    remove_fillers
  }

  global_route -start_incremental
  if { $trim } {
    set port_net [[$block findBTerm clk_core] getNet]
    set roots [$port_net getITerms]
    set names [lsort [lmap term $roots {[$term getInst] getName}]]
    if { $names ne {clkroot_0 clkroot_1} } {
      error "eco: clk_core reaches {$names}, not the two roots"
    }
    lassign [[[lindex $roots 0] getInst] getLocation] root_x root_y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $trim_master] clkroot_trim]
    set trim_net [odb::dbNet_create $block clkroot_trim_net]
    $trim_net setSigType CLOCK
    [$buffer findITerm Y] connect $trim_net
    foreach term $roots {
      $term disconnect
      $term connect $trim_net
    }
    [$buffer findITerm A] connect $port_net
    $buffer setLocation $root_x [expr {$root_y - [ord::microns_to_dbu 1.08]}]
    $buffer setPlacementStatus PLACED
    puts "eco: clock root trim $trim_master between clk_core and [llength $roots] roots"
  }
  # repair_design judges slew on its own global-route estimate, not on the extracted parasitics read
  # above, and that estimate runs low on long scan_en nets: at a margin of 10, route-13 kept 38 SE
  # pins at 322 to 337 ps against the 320 ps limit. A margin of 30 with hold repair below 15 ps
  # changed 735 cells in route-14 and left the reroute at 76 violations
  dict for {name inst} $slew_drivers {
    regexp {^(.*)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> size suffix
    if { ![dict exists $slew_steps $size] } {
      error "eco: $name ($size) drives a pin over the slew limit, and no stronger buffer is listed"
    }
    $inst swapMaster [[ord::get_db] findMaster [dict get $slew_steps $size]_$suffix]
    puts "eco: $name $size sized to [dict get $slew_steps $size] for slew"
  }
  if { $electrical_miss } {
    repair_design -slew_margin 10 -cap_margin 10
  }
  if { $setup_miss } {
    # sizing only, since rebuffering needs global routes that a routed database no longer has
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffering -skip_gate_cloning \
      -skip_buffer_removal
  }
  if { $hold_miss } {
    unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
  }

  source flow/padding.tcl

  # only new and resized cells move in legalization
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] \
         && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] \
         && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock] \
         && ![[$inst getMaster] isEndCap] } {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement

  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if { ![dict exists $before $name] || [dict get $before $name] ne $now } {
      dict set changed $name $inst
    }
  }

  # in the second round the cells next to a changed one (within 1.08 um, four sites or so, and one
  # row) are routed again too: route-14, route-17 and route-18 met DRT-1231 on pins of unchanged
  # cells beside new ones in an incremental reroute
  set rerouted $changed
  if { $round > 1 } {
    set reach [ord::microns_to_dbu 1.08]
    set boxes {}
    dict for {name inst} $changed {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    set neighbours 0
    foreach inst [$block getInsts] {
      if { [dict exists $rerouted [$inst getName]] || [[$inst getMaster] isBlock] } {
        continue
      }
      set box [$inst getBBox]
      foreach near $boxes {
        lassign $near x0 y0 x1 y1
        if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
          dict set rerouted [$inst getName] $inst
          incr neighbours
          break
        }
      }
    }
    puts "eco: $neighbours cells beside the changed ones have their nets routed again"
    # pins that met DRT-1231 in an earlier session of this round (ECO_PINS, one a line): the
    # cells within the same reach of the pin's cell have their nets routed again too
    set pin_cells 0
    if { [file exists $::env(ECO_PINS)] } {
      set stream [open $::env(ECO_PINS)]
      set pins [split [string trim [read $stream]] \n]
      close $stream
      foreach pin $pins {
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if { $inst eq "NULL" } {
          error "eco: no cell for the pin $pin in $::env(ECO_PINS)"
        }
        set box [$inst getBBox]
        foreach other [$block getInsts] {
          set near [$other getBBox]
          if { ![dict exists $rerouted [$other getName]] && ![[$other getMaster] isBlock] \
               && [$near xMax] > [$box xMin] - $reach && [$near xMin] < [$box xMax] + $reach \
               && [$near yMax] > [$box yMin] - $reach && [$near yMin] < [$box yMax] + $reach } {
            dict set rerouted [$other getName] $other
            incr pin_cells
          }
        }
      }
      puts "eco: [llength $pins] pins from earlier sessions ($::env(ECO_PINS)); $pin_cells cells beside them have their nets routed again"
    }
  }

  # nets on changed cells are routed again
  dict for {name inst} $rerouted {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  global_connect

  set restored 0
  dict for {name entry} $saved {
    lassign $entry copy pins
    set net [$block findNet $name]
    set keep [expr {$net ne "NULL" && [$net getWire] eq "NULL" && [net_pins $net] eq $pins}]
    if { $keep } {
      foreach term [$net getITerms] {
        if { [dict exists $rerouted [[$term getInst] getName]] } {
          set keep 0
          break
        }
      }
    }
    if { $keep } {
      $copy attach $net
      incr restored
    } else {
      odb::dbWire_destroy $copy
    }
  }
  set unrouted 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] eq "NULL" \
         && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      incr unrouted
    }
  }
  puts "eco: [dict size $changed] cells changed, $restored wires restored, $unrouted nets to route"

  # the incremental reroute stopped with DRT-1231 on a pin of an unchanged cell beside new ones
  # in route-14, route-17 and route-18 (u_trk0.rdata[38]$_DFF_P_/D, 20 cells changed), and removing
  # the wires of the cell named in the error left 3 violations in route-17. So every signal wire is
  # removed, the block is routed globally again and then in detail from those guides, as the
  # route stage does: the router computes every pin's access with no old wire in place. Both the
  # passes are capped at 20 (the route stage ends at 0 after 6 or 7)
  proc eco_detailed_route {} {
    set ::eco_failure ""
    set report $::env(REPORTS_DIR)/$::env(ECO_REPORT)
    file delete $report
    # the error that detailed_route raises holds only the message's number (route-20: "DRT-1231"),
    # so the router's messages are kept too, and the failure is the message that names the pin
    utl::teeStringBegin
    set status [catch {detailed_route -output_drc $report -droute_end_iter 20 \
                         -output_maze $::env(RESULTS_DIR)/5_4_eco_maze.log -verbose 1} failure]
    set messages [utl::teeStringEnd]
    if { $status } {
      if { ![string match *DRT-1231* $failure] } {
        error $failure
      }
      set named [lsearch -inline -regexp [split $messages \n] {DRT-1231}]
      set ::eco_failure [expr {$named eq "" ? $failure : $named}]
      puts "eco: detailed routing stopped: $::eco_failure"
      return -1
    }
    # the router ends without an error when it gives up, so its report decides
    if { ![file exists $report] } {
      error "eco: the router wrote no report ($report)"
    }
    set stream [open $report]
    set left [regexp -all -line {^violation type} [read $stream]]
    close $stream
    return $left
  }

  set left -1
  if { $round > 1 } {
    # the nets of changed cells and their neighbours only. On DRT-1231 the round stops and is run
    # again from its input in a new session, with the named pin in ECO_PINS. Route-20's second
    # round retried in the same session after the error: every later detailed_route there began with
    # the 56 violations counted when the first one stopped, and passes 4 to 20 took no time and left
    # the 56 (runs/route-20.rst), so no routing follows the error in the session that raised it
    set left [eco_detailed_route]
    if { $left < 0 } {
      if { ![regexp {Pin (\S+) does not have access point} $::eco_failure -> pin] } {
        error "eco: unparsed router failure: $::eco_failure"
      }
      set stream [open $::env(ECO_PINS) a]
      puts $stream $pin
      close $stream
      error "eco: DRT-1231 on $pin, written to $::env(ECO_PINS): the round is run again in a new session"
    }
    set round_antenna 0
    while { $left == 0 && [incr round_antenna] <= 3 && [check_antennas] } {
      repair_antennas
      set left [eco_detailed_route]
    }
  } else {
    set removed 0
    foreach net [$block getNets] {
      if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr removed
      }
    }
    puts "eco: wires of $removed nets removed, global and detailed routing of the whole block again"
    source flow/global_route_pre.tcl
    global_route -congestion_iterations 30 -verbose
    set left [eco_detailed_route]
    # as in the route stage, antenna repair and a reroute, up to three rounds
    set antenna_round 0
    while { $left == 0 && [incr antenna_round] <= 3 && [check_antennas] } {
      repair_antennas
      set left [eco_detailed_route]
    }
    if { $left < 0 } {
      error "eco: DRT-1231 in the full reroute too"
    }
  }
  # route-18's full reroute ended at 3 V5 cut-spacing violations, each on a net of a new repair
  # buffer, that 64 passes did not clear: the nets named in the report lose their wires and are
  # routed again from their guides, up to three times
  set report $::env(REPORTS_DIR)/$::env(ECO_REPORT)
  set pass 0
  while { $left > 0 && [incr pass] <= 3 } {
    set stream [open $report]
    set names [lsort -unique [regexp -all -inline {net:\S+} [read $stream]]]
    close $stream
    file copy -force $report $report.$pass
    set cleared 0
    foreach name $names {
      set net [$block findNet [string range $name 4 end]]
      if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    if { !$cleared } {
      break
    }
    puts "eco: $left violations left; wires of $cleared nets named in the report removed, routing again (pass $pass)"
    set left [eco_detailed_route]
    if { $left < 0 } {
      error "eco: DRT-1231 in the reroute of the nets with violations"
    }
  }
  if { $left } {
    error "eco: detailed routing left $left violations ($report)"
  }
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if { ![design_is_routed] } {
  error "eco: design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/5_route.sdc

# extraction rewrites every wire (odb::orderWires), which the detailed router then reads on the
# wrong layers and which loses the patch metal, so it comes after the database is written
# the next round reads this extraction, so it is written whether or not this round changed anything
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF_OUT)
file delete $::env(DESIGN_NAME).totCap
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF_OUT)
}
report_slack "round $round after"
