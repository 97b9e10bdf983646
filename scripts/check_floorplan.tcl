set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failed 0

# FLOORPLAN_LISTED_MISSES names results that fail and are listed as misses in the README (CI only);
# they still print FAIL, and any other failure stops the check
proc result {name ok figure} {
    set listed [expr {[info exists ::env(FLOORPLAN_LISTED_MISSES)] && $name in $::env(FLOORPLAN_LISTED_MISSES)}]
    puts [format "%-4s %-22s %s%s" [expr {$ok ? "pass" : "FAIL"}] $name $figure \
        [expr {!$ok && $listed ? " (listed miss)" : ""}]]
    if {!$ok && !$listed} {
        incr ::failed
    }
}

proc um {value} {
    ord::dbu_to_microns $value
}

proc area {box} {
    expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
set core_area [area $core]

# outline and utilization
set record [open $::env(RESULTS_DIR)/2_0_outline.txt]
foreach line [split [read $record] \n] {
    if {[regexp {^(\w+)=(.*)$} $line -> key value]} {
        dict set outline $key $value
    }
}
close $record
set die_record [lmap value [dict get $outline DIE_AREA] { expr {round($value * 1000)} }]
result outline [expr {$die_record eq [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]}] \
    [format "die %.3f x %.3f um" $width $height]
set aspect [expr {$width / $height}]
result aspect [expr {abs($aspect / $::env(OUTLINE_ASPECT) - 1) < 0.03}] [format "%.3f, long edges north and south" $aspect]
set start [expr {100 * ([dict get $outline OUTLINE_CELL_AREA] + [dict get $outline OUTLINE_MACRO_AREA]) / $core_area}]
result utilization [expr {abs($start - $::env(OUTLINE_UTILIZATION)) <= 0.5}] [format "%.2f %% at the start" $start]
set placed 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        set placed [expr {$placed + [area [$inst getBBox]]}]
    }
}
puts [format "%-4s %-22s %.2f %% after placement, taps and buffers included" info placed [expr {100 * $placed / $core_area}]]

# macro order, orientation and channels
set expected {u_seg0 R0 u_seg1 MY u_seg2 R0 u_trk0 MY u_trk1 R0 u_seg3 MY u_seg4 R0 u_seg5 MY}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend macros [list [[$inst getBBox] xMin] $inst]
    }
}
set found {}
set rams {}
foreach entry [lsort -integer -index 0 $macros] {
    set inst [lindex $entry 1]
    regexp {(u_(seg|trk)[0-9])[./]u_ram$} [$inst getName] -> wrapper
    lappend found $wrapper [$inst getOrient]
    lappend rams $inst
}
result "macro order" [expr {$found eq $expected}] $found

set channel [expr {min($::env(END_CHANNEL_WIDTH), $::env(CHANNEL_WIDTH))}]
set edges [list [$core xMin] {*}[lmap inst $rams { list [[$inst getBBox] xMin] [[$inst getBBox] xMax] }] [$core xMax]]
set edges [concat {*}$edges]
set gaps {}
for {set index 0} {$index < [llength $edges]} {incr index 2} {
    lappend gaps [um [expr {[lindex $edges [expr {$index + 1}]] - [lindex $edges $index]}]]
}
set facing 1
foreach inst $rams position [lrange $gaps 0 end-1] following [lrange $gaps 1 end] {
    set front [expr {[$inst getOrient] eq "R0" ? $position : $following}]
    set back [expr {[$inst getOrient] eq "R0" ? $following : $position}]
    if {$front < $channel || $back != 0} {
        set facing 0
    }
}
result "macros facing" $facing "gaps west to east [lmap gap $gaps { format %.2f $gap }] um"

# keep-outs around the macros
proc near_macro {box rams} {
    set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
    set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
    foreach ram $rams {
        set keep [$ram getBBox]
        if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x
            && [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
            return 1
        }
    }
    return 0
}
set intruders 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [near_macro [$inst getBBox] $rams]} {
        incr intruders
    }
}
foreach row [$block getRows] {
    if {[near_macro [$row getBBox] $rams]} {
        incr intruders
    }
}
result keep-outs [expr {$intruders == 0}] "$intruders cells or rows within [format %.2f $::env(MACRO_ROWS_HALO_X)] um of a macro"

# pin sides and bit opposition
set misplaced {}
set x {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set type [$bterm getSigType]
    if {$type in {POWER GROUND}} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    dict set x $name [expr {([$box xMin] + [$box xMax]) / 2}]
    set side [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : "other"}]
    set want [expr {[$bterm getIoType] eq "OUTPUT" && ![string match scan_out* $name] ? "south" : "north"}]
    if {$side ne $want} {
        lappend misplaced $name
    }
}
result "pin sides" [expr {![llength $misplaced]}] "inputs, clock, reset and scan north, stream outputs south $misplaced"
set opposed 0
for {set bit 0} {$bit < 20} {incr bit} {
    if {[dict get $x s_axis_tdata\[$bit\]] == [dict get $x m_axis_tdata\[$bit\]]} {
        incr opposed
    }
}
result "I/Q opposition" [expr {$opposed == 20}] "$opposed of 20 bits"
set offset [expr {[um [dict get $x clk_core]] - $width / 2}]
result "clock pin" [expr {abs($offset) <= 0.064}] [format "%.3f um from the centre" $offset]

# routing layers
set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set layers_ok [expr {$::env(MAX_ROUTING_LAYER) eq "M7" && [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel] >= 1}]
set high {}
set supply {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} {
                    dict set supply [[$shape getTechLayer] getName] 1
                }
            }
        }
        continue
    }
    if {[llength [$net getSWires]]} {
        lappend high [$net getName]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top} {
                    lappend high [$bterm getName]
                }
            }
        }
    }
}
set pins_ok 1
set pin_layers [dict create]
foreach name {VDD VSS} {
    foreach bpin [[$block findBTerm $name] getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            dict set pin_layers $layer 1
            # the M8 straps reach the side edges for abutment, so pdngen makes their ends pins too
            if {$layer ni {M8 M9}} {
                set pins_ok 0
            }
        }
    }
}
if {![dict exists $pin_layers M9]} {
    set pins_ok 0
}
result "signal layers" [expr {$layers_ok && ![llength $high]}] "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) $high"
result "supply layers" [expr {$pins_ok && [dict exists $supply M8] && [dict exists $supply M9]}] \
    "supply shapes on [lsort [dict keys $supply]], supply pins on [lsort [dict keys $pin_layers]]"

# scan flip-flops
set plain 0
set scan 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
        incr plain
    } elseif {[string match SDF* $master]} {
        incr scan
    }
}
result "scan flip-flops" [expr {$plain == 0 && $scan > 0}] "$scan scan, $plain plain"

# scan chains, traced from each scan_in through buffers and flip-flops to a scan_out
proc scan_reach {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}
set lengths {}
set stitched 0
set chains_ok 1
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {$length <= $scan} {
        set found [scan_reach $net]
        if {[llength $found] != 1} {
            puts "chain $chain: [llength $found] scan loads after $length flip-flops"
            set chains_ok 0
            break
        }
        set found [lindex $found 0]
        if {[string match scan_out* $found]} {
            if {$found ne "scan_out\[$chain\]"} {
                set chains_ok 0
            }
            break
        }
        incr length
        set net [[$found findITerm QN] getNet]
    }
    lappend lengths $length
    incr stitched $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
result "scan chains" [expr {$chains_ok && $stitched == $scan && $longest - $shortest <= 1}] \
    "8 chains of $shortest to $longest, $stitched of $scan flip-flops, each from scan_in to scan_out"

if {$failed} {
    error "$failed floorplan check(s) failed on $odb"
}
