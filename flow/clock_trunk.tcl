set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc clock_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL" || $master eq ""} {
        error "no clock cell $name"
    }
    return $master
}

# the weakest buffer whose drive, counted as the x of its name, reaches the load in those units;
# a light branch then keeps about the delay of a full one
set ::drive_sizes {BUFx2 BUFx3 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
proc sized {load} {
    foreach size $::drive_sizes {
        regexp {x([0-9]+)} $size -> strength
        if {$strength >= $load} {
            return ${size}_ASAP7_75t_SL
        }
    }
    return [lindex $::drive_sizes end]_ASAP7_75t_SL
}

# macro outlines, widened by a micron, that no clock buffer may sit on
set ::macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::macro_boxes [list [expr {[$box xMin] - $dbu}] [expr {[$box yMin] - $dbu}] \
            [expr {[$box xMax] + $dbu}] [expr {[$box yMax] + $dbu}]]
    }
}

proc over_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# the nearest point off every macro, searched along the macro edges through x and y
proc off_macros {x y} {
    if {![over_macro $x $y]} {
        return [list $x $y]
    }
    set best {}
    set distance inf
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        foreach point [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
            lassign $point px py
            if {[over_macro $px $py] || $px < $::core_x0 || $px > $::core_x1 || $py < $::core_y0 || $py > $::core_y1} {
                continue
            }
            set d [expr {abs($px - $x) + abs($py - $y)}]
            if {$d < $distance} {
                set distance $d
                set best $point
            }
        }
    }
    return $best
}
set ::core_x0 [$core xMin]
set ::core_y0 [$core yMin]
set ::core_x1 [$core xMax]
set ::core_y1 [$core yMax]

# every buffer of the tree is made here, placed off the macros and given its own clock net
proc clock_buffer {name master x y} {
    set block [ord::get_db_block]
    lassign [off_macros $x $y] x y
    set buffer [odb::dbInst_create $block [clock_master $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc drive {buffer sinks} {
    set net [[$buffer findITerm Y] getNet]
    foreach sink $sinks {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
    }
}

proc mean_point {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
    }
    list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
}

proc pin_point {iterm} {
    set box [[$iterm getInst] getBBox]
    list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# tree cells
set trunk_master BUFx24_ASAP7_75t_SL
set leaf_master BUFx6f_ASAP7_75t_SL
set ram_master BUFx12f_ASAP7_75t_SL
set leaf_size 24
set branch_size 10
set tap_count 16

# the spine runs east and west along the middle of the core, with one tap every sixteenth of the width
set clock_port [$block findBTerm clk_core]
set root_net [$clock_port getNet]
set pitch [expr {($::core_x1 - $::core_x0) / double($tap_count)}]
set spine_y [expr {($::core_y0 + $::core_y1) / 2.0}]
proc column {x} {
    set index [expr {int(($x - $::core_x0) / $::pitch)}]
    expr {min(max($index, 0), $::tap_count - 1)}
}
set ::pitch $pitch
set ::tap_count $tap_count

# sinks of the root net: register clock pins and clock gate copies
set registers {}
set gates {}
foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
        lappend gates [pin_point $iterm]
    } elseif {[$master isSequential]} {
        lappend registers [pin_point $iterm]
    } else {
        error "unexpected clock sink [[$iterm getInst] getName] ([$master getName])"
    }
}

# leaves: free registers in groups of at most 24 within one tap column, each under a buffer at its
# centre that stands level with the clock gate copies
set by_column [dict create]
foreach register $registers {
    dict lappend by_column [column [lindex $register 1]] $register
}
set drivers [dict create]
set leaf 0
dict for {index members} $by_column {
    foreach group [split_groups $members $leaf_size $group_span] {
        set buffer [clock_buffer clkleaf_$leaf $leaf_master {*}[mean_point $group]]
        drive $buffer $group
        dict lappend drivers $index [pin_point [$buffer findITerm A]]
        incr leaf
    }
}
foreach gate $gates {
    dict lappend drivers [column [lindex $gate 1]] $gate
}

# branches: the leaf drivers of each half column in groups, each under a buffer at their centre, and
# one tap for each half column, so that no tap net runs more than a quarter of the core's height
set taps {}
set branch 0
foreach index [lsort -integer [dict keys $drivers]] {
    set halves [dict create]
    foreach item [dict get $drivers $index] {
        dict lappend halves [expr {[lindex $item 2] >= $spine_y ? "north" : "south"}] $item
    }
    dict for {half members} $halves {
        set branches {}
        foreach group [split_groups $members $branch_size] {
            set load [expr {max(3, round(1.2 * [llength $group]))}]
            set buffer [clock_buffer clkbranch_$branch [sized $load] {*}[mean_point $group]]
            drive $buffer $group
            lappend branches [pin_point [$buffer findITerm A]]
            incr branch
        }
        set x [expr {$::core_x0 + ($index + 0.5) * $pitch}]
        set load [expr {max(4, 2 * [llength $branches])}]
        set buffer [clock_buffer clktap_${index}_$half [sized $load] $x [lindex [mean_point $branches] 1]]
        drive $buffer $branches
        lappend taps [list $index [pin_point [$buffer findITerm A]]]
    }
}

# trunk: taps in fours under one buffer, and those buffers in pairs, so every tap sits at the
# same depth and the short runs near the taps cost no stage of their own
set level 0
set span 1
set trunk_nets {}
set nodes $taps
set fanout 4
while {[llength $nodes] > 2} {
    set parents [dict create]
    foreach node $nodes {
        dict lappend parents [expr {[lindex $node 0] / $fanout}] [lindex $node 1]
    }
    set span [expr {$span * $fanout}]
    set nodes {}
    dict for {index children} $parents {
        set x [expr {$::core_x0 + ($index + 0.5) * $pitch * $span}]
        set buffer [clock_buffer clktrunk_${level}_$index $trunk_master $x $spine_y]
        drive $buffer $children
        lappend trunk_nets [[$buffer findITerm Y] getNet]
        lappend nodes [list $index [pin_point [$buffer findITerm A]]]
    }
    set fanout 2
    incr level
}

# a root buffer for each half of the spine sits under the clock pin and drives that half's spine
# buffer (and, below, its SRAM feed). With one root for both halves, the vertical run from the pin to
# the spine carried the load of both and the spine buffers saw a 148 ps slew at SS; two roots put the
# registers about 10 ps earlier (placement estimate with M6 wire), the trim that holds the mean clock
# arrival of revision 2.0 within 10 ps of release 1.0's
if {[llength $nodes] != 2} {
    error "the spine ends in [llength $nodes] buffers, not two"
}
set pin [lindex [$clock_port getBPins] 0]
set pin_box [$pin getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set roots {}
foreach node $nodes offset {-1 1} {
    set root [clock_buffer clkroot_[llength $roots] $trunk_master [expr {$pin_x + $offset * $dbu}] \
        [expr {$::core_y1 - 2 * $dbu}]]
    drive $root [list [lindex $node 1]]
    [$root findITerm A] connect $root_net
    lappend trunk_nets [[$root findITerm Y] getNet]
    lappend roots $root
}

# the trunk nets carry the length, so they are routed at twice the spacing on M6 and M7, at the
# default width. The deck wants each via exactly as wide as its metal and bars widths at even
# multiples of the minimum, so the double-width trunk of route-11 broke V6.M7.AUX.2, M6.W.3 and V6.W.1
# wherever it changed layer; at double width on M5, route-12's router left 186 RECTONLY markers
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set scale [expr {$layer in {M6 M7} ? 2.0 : 1.0}]
    set rule [$tech findLayer $layer]
    lappend widths $layer [expr {[$rule getWidth] / $dbu}]
    lappend spacings $layer [expr {$scale * [$rule getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach net $trunk_nets {
    $net setNonDefaultRule $trunk_rule
}

# each SRAM clock pin gets a buffer of its own beside the pin, fed from one of two SRAM feed buffers
# that the roots drive beside the two spine buffers under them. The macro is then clocked about 100 ps
# (SS) ahead of the registers, which its write path's setup slack of over 450 ps allows, but the skew
# over every clock sink is then above 80 ps. SRAM_CLOCK_DELAY puts that many BUFx2 beside the buffer,
# ahead of it, about 16 ps each at SS, so the macro is clocked later while the registers' tree and
# its roots' load stay as they are. Hung from a tap, 40 ps ahead, the macro took 830 hold buffers on
# its inputs, and hung from the spine buffers themselves, it made the registers 15 ps later on average.
set feeds {}
foreach node $nodes root $roots {
    set spine [[lindex $node 1 0] getInst]
    lassign [$spine getLocation] x y
    set feed [clock_buffer clkramfeed_[llength $feeds] $trunk_master $x [expr {$y + 2 * $dbu}]]
    [$feed findITerm A] connect [[$root findITerm Y] getNet]
    [[$feed findITerm Y] getNet] setNonDefaultRule $trunk_rule
    lappend feeds $feed
}
set ram_delay [expr {[info exists ::env(SRAM_CLOCK_DELAY)] ? $::env(SRAM_CLOCK_DELAY) : 0}]
set delay_master BUFx2_ASAP7_75t_SL
foreach name $::sram_clocks {
    set ram [$block findInst $name]
    set pin [[$ram findITerm clk] getBBox]
    set x [expr {[$ram getOrient] eq "R0" ? [$pin xMin] - 3 * $dbu : [$pin xMax] + $dbu / 2}]
    set y [$pin yMin]
    set source ""
    set distance inf
    foreach feed $feeds {
        lassign [$feed getLocation] fx fy
        set d [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$d < $distance} {
            set distance $d
            set source $feed
        }
    }
    regsub {\.u_ram$} $name {} wrapper
    set buffer [clock_buffer clkram_[string map {. _} $wrapper] $ram_master $x $y]
    [$ram findITerm clk] connect [[$buffer findITerm Y] getNet]
    set input [$buffer findITerm A]
    for {set stage 0} {$stage < $ram_delay} {incr stage} {
        set delay [clock_buffer clkramdelay_[string map {. _} $wrapper]_$stage $delay_master $x $y]
        $input connect [[$delay findITerm Y] getNet]
        set input [$delay findITerm A]
    }
    $input connect [[$source findITerm Y] getNet]
    puts "$name clock from [$source getName]"
}

# each stage's delay is read from the placement estimate, and every cell of a level is resized a step
# at a time toward the level's median, since a gate over few or close registers is otherwise early
proc stage_delay {inst} {
    set master [[$inst getMaster] getName]
    lassign [expr {[string match ICG* $master] ? {CLK GCLK} : {A Y}}] input output
    set total 0.0
    set count 0
    foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    expr {$total / $count - [get_property [get_pins "[$inst getName]/$input"] arrival_max_rise]}
}

# registers below a tree cell, through buffers and clock gates
proc clock_pins_below {inst} {
    set pins {}
    set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
            lappend pins [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]
        } else {
            lappend pins {*}[clock_pins_below $load]
        }
    }
    return $pins
}

proc register_arrival {inst} {
    set total 0.0
    set pins [clock_pins_below $inst]
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    expr {$total / [llength $pins]}
}

proc balance_level {cells tolerance {measure stage_delay}} {
    for {set round 0} {$round < 3} {incr round} {
        set delays [dict create]
        foreach inst $cells {
            dict set delays $inst [$measure $inst]
        }
        set sorted [lsort -real [dict values $delays]]
        set target [lindex $sorted [expr {[llength $sorted] / 2}]]
        set changed 0
        foreach inst $cells {
            set name [[$inst getMaster] getName]
            regexp {^(ICG|BUF)x([0-9]+)} $name -> kind strength
            set sizes [expr {$kind eq "ICG" ? $::gate_sizes : $::buffer_sizes}]
            set step [lsearch -exact $sizes $name]
            set delay [dict get $delays $inst]
            if {$delay < $target - $tolerance && $step > 0} {
                incr step -1
            } elseif {$delay > $target + $tolerance && $step >= 0 && $step < [llength $sizes] - 1} {
                incr step
            } else {
                continue
            }
            $inst swapMaster [clock_master [lindex $sizes $step]]
            incr changed
        }
        puts "balance round $round: [llength $cells] cells, median stage [format %.1f $target] ps, $changed resized"
        if {!$changed} {
            break
        }
    }
}

set ::gate_sizes {ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
set ::buffer_sizes [lmap size $::drive_sizes {string cat $size _ASAP7_75t_SL}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set levels [dict create leaf {} branch {} tap {} trunk_0 {}]
foreach inst [$block getInsts] {
    if {[regexp {^clk(leaf|branch|tap|trunk_0)_} [$inst getName] -> level]} {
        dict lappend levels $level $inst
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        dict lappend levels leaf $inst
    }
}
foreach level {leaf branch tap trunk_0} {
    balance_level [dict get $levels $level] 3
}

# what stage balance leaves, mostly near the ends and in the channels, is taken out at the branches
# and then at the leaf drivers
balance_level [dict get $levels branch] 3 register_arrival
balance_level [dict get $levels leaf] 3 register_arrival

# the tree is complete, so the builder is handed only the SRAM clock nets, which have one sink each
# and which it leaves as they are
set ram_nets [lmap name $::sram_clocks {[[[$block findInst $name] findITerm clk] getNet] getName}]
set ::env(CTS_ARGS) "-clk_nets {$ram_nets}"

puts "clock tree: [llength $taps] taps, $branch branches, $leaf leaf buffers, [llength $gates] clock gate copies"
