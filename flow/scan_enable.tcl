# Scan-enable leaf nets, split by location ahead of the tree stage's design repair.
#
# scan_en reaches every scan flip-flop's SE pin and every clock gate's SE pin through the buffers
# that placement repair put on it. Route-13's sign-off found 38 SE pins at 322 to 337 ps against
# the 320 ps limit at SS, all on one net: a BUFx8 with 93 SE loads in a 12 x 11 um patch, whose
# routed wire resistance the placement estimate did not see (188 ps at the driver, 337 at the far
# pins). The repair on the routed database then saw the same estimate and left them.
#
# In route-13's routed, extracted layout at SS, every leaf net of this tree with at most 32 SE
# loads stayed at or under 231 ps at its farthest pin (346 nets, spans up to 70 um), while the nets
# of 55 to 93 loads reached 237 to 337 ps whatever their driver (a BUFx24 with 82 loads: 53 ps at
# its output, 278 at the far pins). The wire's resistance into the load capacitance sets the slew.
#
# scan_en is held constant in the functional mode and timed at 10 ns in shift, so depth on this
# tree costs no slack that matters. Each leaf net is therefore cut into groups of at most
# se_max_loads pins within se_max_span um in x and y, by halving the group along its longer side
# at the median, and each group gets its own buffer at its centre. repair_design then sizes the
# new buffers and their drivers, and detailed placement legalises them. Run by hand on route-13's
# tree-stage database it split 273 of 597 nets into 794 groups; its log line gives each run's figure.

set se_max_loads 32
set se_max_span 20.0
set se_buffer BUFx4f_ASAP7_75t_L

proc se_pin_xy {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    set box [[$iterm getInst] getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# groups of {pin x y} no larger than the limits, split at the median of the longer side
proc se_groups {items max_loads max_span} {
    set xs [lsort -real [lmap item $items {lindex $item 1}]]
    set ys [lsort -real [lmap item $items {lindex $item 2}]]
    set dx [expr {[lindex $xs end] - [lindex $xs 0]}]
    set dy [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $items] <= $max_loads && $dx <= $max_span && $dy <= $max_span} {
        return [list $items]
    }
    set index [expr {$dx >= $dy ? 1 : 2}]
    set sorted [lsort -real -index $index $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [se_groups [lrange $sorted 0 [expr {$half - 1}]] $max_loads $max_span] \
                   [se_groups [lrange $sorted $half end] $max_loads $max_span]]
}

# the nets of the scan_en tree, from the port through buffers and delay cells
set se_port [get_ports scan_en]
if {[llength $se_port] != 1} {
    error "scan_en port not found"
}
set se_nets {}
set se_queue [get_nets scan_en]
set se_leaf_pins 0
while {[llength $se_queue]} {
    set se_queue [lassign $se_queue net]
    lappend se_nets $net
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set ref [get_property [get_cells -of_objects $pin] ref_name]
        if {[regexp {^(BUF|HB)} $ref]} {
            lappend se_queue [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]]
        }
    }
}

set se_inserted 0
set se_split 0
foreach net $se_nets {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set ref [get_property [get_cells -of_objects $pin] ref_name]
        if {[regexp {^(BUF|HB)} $ref]} {
            continue
        }
        if {[get_property $pin lib_pin_name] ne "SE"} {
            error "scan_en tree net [get_full_name $net] reaches [get_full_name $pin]"
        }
        lappend loads [concat [list $pin] [se_pin_xy $pin]]
    }
    incr se_leaf_pins [llength $loads]
    if {![llength $loads]} {
        continue
    }
    set groups [se_groups $loads $se_max_loads $se_max_span]
    if {[llength $groups] < 2} {
        continue
    }
    incr se_split
    foreach group $groups {
        set pins [lmap item $group {lindex $item 0}]
        set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
        insert_buffer -buffer_cell $se_buffer -load_pins $pins -location [list $x $y] \
            -buffer_name se_leaf_$se_inserted -net_name se_leaf_net_$se_inserted
        incr se_inserted
    }
}
if {$se_leaf_pins == 0} {
    error "the scan_en tree reaches no SE pin"
}
puts "scan enable: [llength $se_nets] nets reach $se_leaf_pins SE pins; $se_split nets split into $se_inserted buffered groups of at most $se_max_loads pins and $se_max_span um"
