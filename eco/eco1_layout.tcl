source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design eco1_start.odb eco1_start.sdc

set db [ord::get_db]
set block [ord::get_db_block]

# registers by their RTL bit name, without the cell type that synthesis appends
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { [regexp {^(u_estimator\.freq_prev\[\d+\]|u_table\.read_addr\[\d+\]|u_table\.queue_data\[\d\]\[\d+\])\$} $name match bit] } {
    dict set registers $bit $inst
  }
}

proc register {bit} {
  if { ![dict exists $::registers $bit] } {
    error "eco1: register $bit not found"
  }
  return [dict get $::registers $bit]
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if { [$term isOutputSignal] } {
      return [$term getNet]
    }
  }
  error "eco1: [$inst getName] drives no net"
}

proc driver {net} {
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      return [$term getInst]
    }
  }
  error "eco1: net [$net getName] has no driver"
}

# the flops have only QN, so the new logic reads every register inverted
for {set i 0} {$i < 20} {incr i} {
  set freq_n($i) [output_net [register "u_estimator.freq_prev\[$i\]"]]
}
for {set i 0} {$i < 5} {incr i} {
  set addr_n($i) [output_net [register "u_table.read_addr\[$i\]"]]
}

# the read value of bit i is the one net that reaches the data gate of all five queue entries
for {set i 0} {$i < 12} {incr i} {
  set uses [dict create]
  for {set entry 0} {$entry < 5} {incr entry} {
    set gate [driver [[[register "u_table.queue_data\[$entry\]\[$i\]"] findITerm D] getNet]]
    foreach term [$gate getITerms] {
      if { [$term isInputSignal] } {
        dict lappend uses [[$term getNet] getName] [$gate getName]
      }
    }
  }
  set found {}
  dict for {name gates} $uses {
    if { [llength [lsort -unique $gates]] == 5 } {
      lappend found $name
    }
  }
  if { [llength $found] != 1 } {
    error "eco1: read value of bit $i not found (candidates: $found)"
  }
  set read_value($i) [$block findNet [lindex $found 0]]
  set loads [expr {[llength [$read_value($i) getITerms]] - 1}]
  if { $loads != 5 || [llength [$read_value($i) getBTerms]] } {
    error "eco1: read value of bit $i ([$read_value($i) getName]) has $loads loads, not the five queue entries"
  }
}

# anchors for the new cells
proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

set freq_insts {}
for {set i 0} {$i < 20} {incr i} {
  lappend freq_insts [register "u_estimator.freq_prev\[$i\]"]
}
set addr_insts {}
for {set i 0} {$i < 5} {incr i} {
  lappend addr_insts [register "u_table.read_addr\[$i\]"]
}
set freq_centre [centre $freq_insts]
set addr_centre [centre $addr_insts]
set value_drivers {}
for {set i 0} {$i < 12} {incr i} {
  lappend value_drivers [driver $read_value($i)]
}
set reply_centre [centre $value_drivers]

# filler and decap cells by row, for placing new cells in their sites
set fill_rows [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    lassign [$inst getLocation] x y
    dict lappend fill_rows $y [list $x [[$inst getMaster] getWidth] $inst]
  }
}
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set removed_fill {}
set new_cells {}
set fill_count 0

proc add_fill {x y width flavour} {
  foreach master_name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    set master [$::db findMaster "${master_name}_ASAP7_75t_$flavour"]
    set master_width [$master getWidth]
    while { $width >= $master_width } {
      set inst [odb::dbInst_create $::block $master "eco1_fill_[incr ::fill_count]"]
      $inst setOrient [dict get $::row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict lappend ::fill_rows $y [list $x $master_width $inst]
      set x [expr {$x + $master_width}]
      set width [expr {$width - $master_width}]
    }
  }
}

# a new cell goes where abutting fillers and decaps leave room for it near its anchor, starting at
# the edge of one of them. Only the ones under it are removed, and what they leave beyond its edge
# is filled again with the same Vt. Width left over counts twice its length against the distance.
proc place_in_fill {inst anchor} {
  lassign $anchor target_x target_y
  set width [[$inst getMaster] getWidth]
  set want_x [expr {$target_x - $width / 2}]
  set best {}
  dict for {y cells} $::fill_rows {
    set dy [expr {abs($y + $::row_height / 2 - $target_y)}]
    if { $dy > 40 * $::row_height } {
      continue
    }
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set first 0} {$first < $count} {incr first} {
      set start [lindex $cells $first 0]
      set end $start
      for {set last $first} {$last < $count && $end < $start + $width} {incr last} {
        lassign [lindex $cells $last] x w
        if { $x != $end } {
          break
        }
        set end [expr {$x + $w}]
      }
      if { $end < $start + $width } {
        continue
      }
      set cost [expr {abs($start - $want_x) + $dy + 2 * ($end - $start - $width)}]
      if { $best eq "" || $cost < [lindex $best 0] } {
        set best [list $cost $start $y]
      }
    }
  }
  if { $best eq "" } {
    error "eco1: no filler run for [$inst getName]"
  }
  lassign $best cost x y
  set keep {}
  set right [expr {$x + $width}]
  set right_flavour L
  foreach cell [dict get $::fill_rows $y] {
    lassign $cell fill_x fill_width fill
    if { $fill_x < $x + $width && $fill_x + $fill_width > $x } {
      if { $fill_x + $fill_width > $right } {
        set right [expr {$fill_x + $fill_width}]
        set right_flavour [lindex [split [[$fill getMaster] getName] _] end]
      }
      lappend ::removed_fill [$fill getName]
      odb::dbInst_destroy $fill
    } else {
      lappend keep $cell
    }
  }
  dict set ::fill_rows $y $keep
  $inst setOrient [dict get $::row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  add_fill [expr {$x + $width}] $y [expr {$right - $x - $width}] $right_flavour
}

global_route -start_incremental

# one new cell, its output net and its inputs; a name of an existing net joins that net
proc cell {name master inputs anchor} {
  set inst [odb::dbInst_create $::block [$::db findMaster ${master}_ASAP7_75t_L] eco1_$name]
  if { $inst eq "NULL" } {
    error "eco1: cell $name not created"
  }
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set out [odb::dbNet_create $::block eco1_${name}_y]
  [$inst findITerm Y] connect $out
  place_in_fill $inst $anchor
  lappend ::new_cells $inst
  return $out
}

# address 30 decode: read_addr is 11110 when addr_miss is low
set addr_high [cell addr_high OR4x1 [list A $addr_n(4) B $addr_n(3) C $addr_n(2) D $addr_n(1)] $addr_centre]
set addr_low [cell addr_low INVx1 [list A $addr_n(0)] $addr_centre]
set addr_miss [cell addr_miss OR2x2 [list A $addr_high B $addr_low] $addr_centre]
set addr_hit [cell addr_hit INVx1 [list A $addr_miss] $addr_centre]

# saturation: the frequency fits 12 bits when bits 18 to 11 equal the sign. The sign flop already
# drives the estimator's own logic, so its ten new loads hang on a buffer
set sign_n [cell sign BUFx2 [list A $freq_n(19)] $freq_centre]
for {set i 11} {$i < 19} {incr i} {
  set sign_differs($i) [cell sign_differs_$i XOR2x1 [list A $freq_n($i) B $sign_n] $freq_centre]
}
set over_low [cell over_low OR4x1 [list A $sign_differs(11) B $sign_differs(12) C $sign_differs(13) D $sign_differs(14)] $freq_centre]
set over_high [cell over_high OR4x1 [list A $sign_differs(15) B $sign_differs(16) C $sign_differs(17) D $sign_differs(18)] $freq_centre]
set over [cell over OR2x2 [list A $over_low B $over_high] $freq_centre]

# freq_pass is low for address 30 within range; freq_clamp is high for address 30 above the range
# the two drive the eleven bit gates at the estimator and the eleven reply gates at the table
set freq_pass [cell freq_pass OR2x2 [list A $addr_miss B $over] $freq_centre]
set freq_clamp [cell freq_clamp AND3x4 [list A $addr_hit B $over C $sign_n] $reply_centre]

# reply bits: the released read value, or FREQ at address 30. The reply gate ends the table's select
# to queue path, the slowest in release 1.0's table, and drives five queue entries, and each bit gate
# drives about 100 um of wire from the estimator to the table, so both are the x2 size
for {set i 0} {$i < 12} {incr i} {
  if { $i < 11 } {
    set freq_bit [cell freq_bit_$i NOR2x2 [list A $freq_pass B $freq_n($i)] $freq_centre]
    set inputs [list A $read_value($i) B $freq_clamp C $freq_bit]
    set master OR3x2
  } else {
    set freq_bit [cell freq_bit_$i NOR2x2 [list A $addr_miss B $sign_n] $freq_centre]
    set inputs [list A $read_value($i) B $freq_bit]
    set master OR2x2
  }
  set loads {}
  foreach term [$read_value($i) getITerms] {
    if { [$term isInputSignal] } {
      lappend loads $term
    }
  }
  set reply [cell reply_bit_$i $master $inputs [centre [list [driver $read_value($i)]]]]
  foreach term $loads {
    $term disconnect
    $term connect $reply
  }
}

global_connect

# nets whose pins changed lose their wires and are routed again with the new ones
set touched {}
foreach inst $new_cells {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      lappend touched $net
    }
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco1: [llength $new_cells] cells added, [llength $removed_fill] fillers removed, $fill_count fillers added, [llength $touched] nets to route"
set stream [open $::env(REPORTS_DIR)/eco1_removed_fill.txt w]
puts $stream [join [lsort $removed_fill] \n]
close $stream

check_placement -verbose
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/eco1_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco1_maze.log -verbose 1

set report $::env(REPORTS_DIR)/eco1_drc.rpt
if { ![file exists $report] } {
  error "eco1: the router wrote no report ($report)"
}
set stream [open $report]
set left [regexp -all -line {^violation type} [read $stream]]
close $stream
if { $left } {
  error "eco1: detailed routing left $left violations ($report)"
}

check_placement
if { ![design_is_routed] } {
  error "eco1: design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/eco1_start.sdc $::env(RESULTS_DIR)/5_route.sdc
