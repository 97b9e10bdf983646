# spare cells for metal-only changes: a group on a regular grid over each part of the core that is
# free of macros, with gate inputs tied low, outputs open and the gates dont_touch. The two scan
# flip-flops of a group stay free for the tree builder and join the chains at the next step.
set block [ord::get_db_block]
set db [ord::get_db]
set pitch [ord::microns_to_dbu $::env(SPARE_PITCH)]
set halo [ord::microns_to_dbu [lindex $::env(MACRO_PLACE_HALO) 0]]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# flavour and flip-flop as the functional registers have them
set flops [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [string match SDFH* $name] } {
    dict incr flops $name
  }
}
if { ![dict size $flops] } {
  error "spares: no scan flip-flops in the block"
}
set flop_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $flops] 0]
regexp {_(ASAP7_75t_[A-Z]+)$} $flop_master -> flavour

# the narrowest whole-drive cell of each function
proc narrowest {pattern} {
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [regexp $pattern [$master getName]] \
           && ($best eq "" || [$master getWidth] < [$best getWidth]) } {
        set best $master
      }
    }
  }
  if { $best eq "" } {
    error "spares: no master matches $pattern"
  }
  return $best
}
set content {}
foreach {function count} {INV 2 NAND2 2 NOR2 2 AOI22 1 OAI22 1 XOR2 1} {
  lappend content [string tolower $function] [narrowest "^${function}x\[0-9\]+_$flavour\$"] $count
}
set tie_master ""
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] eq "CORE_TIELOW" && [string match *_$flavour [$master getName]] } {
      set tie_master $master
    }
  }
}
if { $tie_master eq "" } {
  error "spares: no tie-low cell of $flavour"
}
foreach term [$tie_master getMTerms] {
  if { [$term getSigType] eq "SIGNAL" } {
    set tie_pin [$term getName]
  }
}

# columns: the spans of x between the macros and the core edges, each filled evenly
set spans {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend spans [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
  }
}
set covered {}
foreach span [lsort -integer -index 0 $spans] {
  lassign $span low high
  if { [llength $covered] && $low <= [lindex $covered end 1] } {
    lset covered end 1 [expr {max([lindex $covered end 1], $high)}]
  } else {
    lappend covered $span
  }
}
set columns {}
set x [$core xMin]
foreach span [concat $covered [list [list [$core xMax] [$core xMax]]]] {
  set width [expr {[lindex $span 0] - $x}]
  if { $width > 2 * $halo } {
    set count [expr {int(ceil(double($width) / $pitch))}]
    for {set index 0} {$index < $count} {incr index} {
      lappend columns [expr {$x + ($index + 0.5) * $width / $count}]
    }
  }
  set x [expr {max($x, [lindex $span 1])}]
}
set height [$core dy]
set row_count [expr {int(ceil(double($height) / $pitch))}]
set rows {}
for {set index 0} {$index < $row_count} {incr index} {
  lappend rows [expr {[$core yMin] + ($index + 0.5) * $height / $row_count}]
}

# a point inside a placement region moves out past its nearer edge
proc clear_of_regions {block x y} {
  set clearance [ord::microns_to_dbu 2.0]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
        if { $y - [$box yMin] < [$box yMax] - $y } {
          set y [expr {[$box yMin] - $clearance}]
        } else {
          set y [expr {[$box yMax] + $clearance}]
        }
      }
    }
  }
  return $y
}

set scan_enable [[$block findBTerm scan_en] getNet]
set clock [[$block findBTerm clk_core] getNet]
set untouchable {}
set groups 0
set cells 0
set area 0
set stream [open $::env(RESULTS_DIR)/spares.txt w]
for {set row 0} {$row < [llength $rows]} {incr row} {
  for {set column 0} {$column < [llength $columns]} {incr column} {
    set x [lindex $columns $column]
    set y_clear [clear_of_regions $block $x [lindex $rows $row]]
    set name [format "spare_r%dc%02d" $row $column]
    set members {}
    set tie [odb::dbInst_create $block $tie_master ${name}_tie]
    set tie_net [odb::dbNet_create $block ${name}_low]
    [$tie findITerm $tie_pin] connect $tie_net
    lappend members $tie
    foreach {function master count} $content {
      for {set index 0} {$index < $count} {incr index} {
        set gate [odb::dbInst_create $block $master ${name}_${function}_$index]
        foreach term [$gate getITerms] {
          if { [$term isInputSignal] } {
            $term connect $tie_net
          }
        }
        lappend members $gate
        lappend untouchable $gate
      }
    }
    for {set index 0} {$index < 2} {incr index} {
      set flop [odb::dbInst_create $block [$db findMaster $flop_master] ${name}_flop_$index]
      [$flop findITerm D] connect $tie_net
      [$flop findITerm CLK] connect $clock
      [$flop findITerm SE] connect $scan_enable
      set output [odb::dbNet_create $block ${name}_flop_${index}_q]
      [$flop findITerm QN] connect $output
      lappend members $flop
    }
    lappend untouchable $tie $tie_net

    # one row, centred on the grid point; detailed placement makes it legal
    set width 0
    foreach inst $members {
      incr width [[$inst getMaster] getWidth]
    }
    set left [expr {int(round(($x - $width / 2.0 - [$core xMin]) / $site_width)) * $site_width + [$core xMin]}]
    set bottom [expr {int(round(($y_clear - [$core yMin]) / $row_height)) * $row_height + [$core yMin]}]
    foreach inst $members {
      $inst setLocation $left $bottom
      $inst setPlacementStatus PLACED
      incr left [[$inst getMaster] getWidth]
      incr area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    }
    puts $stream [format "%s %.3f %.3f" $name [ord::dbu_to_microns [expr {round($x)}]] \
      [ord::dbu_to_microns $bottom]]
    incr groups
    incr cells [llength $members]
  }
}
close $stream

# supplies first, since a dont_touch cell takes no new connection
global_connect
foreach object $untouchable {
  $object setDoNotTouch 1
}
puts [format "spares: %d groups of %d cells on %d columns and %d rows, %d cells, %.1f um2" \
  $groups [expr {$cells / $groups}] [llength $columns] [llength $rows] $cells \
  [expr {$area / double([$block getDbUnitsPerMicron]) ** 2}]]
