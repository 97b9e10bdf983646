set block [ord::get_db_block]
source flow/padding.tcl

# clock wires are routed on M5 to M7, so the tree is sized with M5's resistance
# and not with the platform's 51 ohm/um estimate
set_wire_rc -clock -layer M5

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# halve a list of {item x y} across its longer side until no part holds more than size items, nor
# more than half of them while it spans more than span database units, nor spans more than twice span
proc split_groups {items size {span inf}} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set extent [expr {max($width, $height)}]
    if {[llength $items] == 1 || ([llength $items] <= $size && $extent <= 2 * $span \
            && ([llength $items] <= $size / 2 || $extent <= $span))} {
        return [list $items]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
        [split_groups [lrange $sorted $half end] $size $span]
}

# every clock gate is cloned so that each copy clocks one group of at most 24 nearby registers from
# the group's centre, and a group of more than 12 is halved again while it spans more than 20 um,
# any group while it spans more than 40 um. In route-13 a copy over ten registers, two of them 70 um
# from the rest, gave those two 59.8 ps of clock slew at TT against the limit of 60.
# A gate over 126 registers along a macro edge was 86 ps slower to its registers than one over 16
# in a row. The copies are SLVT, like the tree's buffers, so that a copy and a leaf buffer of the
# same level stay matched from SS to FF.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set group_span [expr {20 * [$block getDbUnitsPerMicron]}]
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set gclk [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gclk getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [list $iterm {*}[centre [$iterm getInst]]]
        }
    }
    set copy 0
    foreach group [split_groups $sinks 24 $group_span] {
        if {$copy == 0} {
            set clone $gate
            $clone swapMaster $gate_master
        } else {
            set clone [odb::dbInst_create $block $gate_master [$gate getName]_$copy]
            foreach pin {CLK ENA SE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block [$gclk getName]_$copy]
            [$clone findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
        }
        set x 0
        set y 0
        foreach sink $group {
            incr x [lindex $sink 1]
            incr y [lindex $sink 2]
        }
        $clone setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $clone setPlacementStatus PLACED
        incr copy
    }
}

# the SRAM clock pins leave the clock net while the tree is built, because the builder would put
# them on one macro tree with the clock gates; clock_post.tcl hangs each on a buffer of its own
set ::sram_clocks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128"} {
        [$inst findITerm clk] disconnect
        lappend ::sram_clocks [$inst getName]
    }
}
if {[llength $::sram_clocks] != 8} {
    error "expected eight SRAM clock pins, found [llength $::sram_clocks]"
}
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        incr gates
    }
}
puts "clock gates after cloning: $gates, SRAM clock pins detached: [llength $::sram_clocks]"

source flow/clock_trunk.tcl
