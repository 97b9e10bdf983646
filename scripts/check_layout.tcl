set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/flow/results/carrier_recovery/base/6_final.odb"}]
if {![file exists $odb]} {
    puts "FAIL layout: $odb not found"
    exit 2
}
read_db $odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failed 0

proc result {name ok figure} {
    puts [format "%-4s %-18s %s" [expr {$ok ? "pass" : "FAIL"}] $name $figure]
    if {!$ok} {
        incr ::failed
    }
}

proc cannot {what} {
    puts "FAIL layout: cannot measure $what"
    exit 2
}

proc um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc percent {part whole} {
    expr {100.0 * $part / $whole}
}

# vt mix
set flavours {L 0 R 0 SL 0}
set left_out {}
set unparsed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if {[$master isBlock]} {
        continue
    }
    if {$type eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]} {
        dict incr left_out "fill and decap"
    } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
        dict incr left_out taps
    } elseif {$type in {CORE_TIEHIGH CORE_TIELOW} || [string match TIE* $name]} {
        dict incr left_out ties
    } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        dict incr flavours $flavour
    } else {
        lappend unparsed $name
    }
}
if {[llength $unparsed]} {
    cannot "the threshold voltage of [llength $unparsed] cells ([lsort -unique $unparsed])"
}
set cells [expr {[dict get $flavours L] + [dict get $flavours R] + [dict get $flavours SL]}]
if {$cells == 0} {
    cannot "the vt mix: no standard cells"
}
puts [format "info %-18s %s" "vt mix" [join [lmap {key count} $left_out { format "%d %s" $count $key }] ", "]]
set slvt [percent [dict get $flavours SL] $cells]
result "vt mix" [expr {$slvt <= 28.0}] [format "SLVT %.2f %% of %d cells (limit 28 %%), LVT %d, RVT %d, SLVT %d" \
    $slvt $cells [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL]]

# utilization, fill and decap left out
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$core_area <= 0 || $macro_area == 0} {
    cannot "utilization: core area $core_area um2, macro area $macro_area um2"
}
set utilization [percent [expr {$cell_area + $macro_area}] $core_area]
result utilization [expr {$utilization <= 70.0}] [format "%.2f %% (limit 70 %%): cells %.0f um2 and macros %.0f um2 over a core of %.0f um2" \
    $utilization $cell_area $macro_area $core_area]

# stream pins over the units that take and give them
proc unit_span {block prefixes} {
    set xs {}
    foreach inst [$block getInsts] {
        foreach prefix $prefixes {
            if {[string match $prefix* [$inst getName]]} {
                set box [$inst getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    if {[llength $xs] < 20} {
        cannot "the x span of $prefixes: [llength $xs] cells"
    }
    set xs [lsort -integer $xs]
    set count [llength $xs]
    list [lindex $xs [expr {$count / 20}]] [lindex $xs [expr {$count * 19 / 20}]]
}

proc pins_over {block pattern span} {
    set outside {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} {
            continue
        }
        incr count
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$x < [lindex $span 0] || $x > [lindex $span 1]} {
            lappend outside [$bterm getName]
        }
    }
    if {$count == 0} {
        cannot "pins $pattern: none found"
    }
    return $outside
}

# the middle 90 % of each unit's cells, so that a few stragglers do not widen it
set input_span [unit_span $block {u_input/ u_input. u_framer/ u_framer.}]
set output_span [unit_span $block {u_streamer/ u_streamer.}]
set outside [pins_over $block s_axis_* $input_span]
result "input pins" [expr {![llength $outside]}] [format "s_axis pins within x %.2f to %.2f um, over the input stage and framer %s" \
    [um [lindex $input_span 0]] [um [lindex $input_span 1]] $outside]
set outside [pins_over $block m_axis_* $output_span]
result "output pins" [expr {![llength $outside]}] [format "m_axis pins within x %.2f to %.2f um, over the streamer %s" \
    [um [lindex $output_span 0]] [um [lindex $output_span 1]] $outside]

# spare groups: cells counted apart, and the farthest standard cell from its nearest group
set spare_limit 30.0
set groups [dict create]
set spare_cells 0
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock] || $type in {CORE_SPACER CORE_WELLTAP} || [string match FILLER* [$master getName]]
        || [string match DECAP* [$master getName]] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[regexp {^(spare_r[0-9]+c[0-9]+)_} [$inst getName] -> group]} {
        dict lappend groups $group [list $x $y]
        incr spare_cells
    } else {
        lappend logic [list $x $y]
    }
}
if {![dict size $groups] || ![llength $logic]} {
    cannot "spare distance: [dict size $groups] spare groups, [llength $logic] other cells"
}
set centres {}
dict for {group points} $groups {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    lappend centres [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}
set farthest 0.0
set farthest_at {}
foreach point $logic {
    lassign $point x y
    set nearest inf
    foreach centre $centres {
        set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
        if {$distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_at $point
    }
}
puts [format "info %-18s %d functional cells (ties and buffers included), %d spare cells in %d groups" \
    "cell count" [llength $logic] $spare_cells [dict size $groups]]
set farthest [um $farthest]
result "spare distance" [expr {$farthest <= $spare_limit}] [format "%.1f um from a cell at (%.2f, %.2f) um to its nearest spare group (limit %.0f um)" \
    $farthest [um [lindex $farthest_at 0]] [um [lindex $farthest_at 1]] $spare_limit]

# wire segments per layer on signal and clock nets; an M1 segment is pin access when it is no
# longer than one row (0.27 um) and lies inside a cell that the net connects to
proc inside_any {x y boxes} {
    foreach box $boxes {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            return 1
        }
    }
    return 0
}

set access_limit [ord::microns_to_dbu 0.27]
set segments {}
set clock_segments {}
set m1_routing {}
set routed 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed
    set cells [lmap iterm [$net getITerms] { [$iterm getInst] getBBox }]
    $decoder begin $wire
    set previous ""
    while {1} {
        set code [$decoder next]
        if {$code == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set previous ""
            continue
        }
        if {$code in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            continue
        }
        if {$code == $odb::dbWireDecoder_RECT} {
            set layer [[$decoder getLayer] getName]
            dict incr segments $layer
            continue
        }
        if {$code != $odb::dbWireDecoder_POINT && $code != $odb::dbWireDecoder_POINT_EXT} {
            continue
        }
        set point [lrange [$decoder getPoint] 0 1]
        if {$previous ne "" && $point ne $previous} {
            set layer [[$decoder getLayer] getName]
            dict incr segments $layer
            if {$type eq "CLOCK"} {
                dict incr clock_segments $layer
            }
            if {$layer eq "M1"} {
                lassign $previous x0 y0
                lassign $point x1 y1
                set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
                if {$length > $access_limit || ![inside_any [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $cells]} {
                    lappend m1_routing [$net getName]
                }
            }
        }
        set previous $point
    }
}
if {$routed == 0 || ![dict size $segments]} {
    cannot "layer use: no routed signal net in $odb"
}
set table {}
foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[dict exists $segments $name]} {
        lappend table "$name [dict get $segments $name]"
    }
}
puts [format "info %-18s %d routed nets; segments by layer: %s" "layer use" $routed [join $table ", "]]
set table {}
foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[dict exists $clock_segments $name]} {
        lappend table "$name [dict get $clock_segments $name]"
    }
}
puts [format "info %-18s %s" "clock layers" [expr {[llength $table] ? [join $table ", "] : "no clock net segments"}]]
set m1_nets [lsort -unique $m1_routing]
result "M1 routing" [expr {![llength $m1_routing]}] \
    "[llength $m1_routing] M1 segments beyond pin access on [llength $m1_nets] nets [lrange $m1_nets 0 4]"

if {$failed} {
    puts "FAIL layout: $failed check(s) failed on $odb"
    exit 1
}
puts "pass layout: $odb"
