set block [ord::get_db_block]

# leaf buffers of the register tree and the nets that feed them
set ::leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
        set box [$inst getBBox]
        lappend ::leaves [list [[$inst findITerm A] getNet] [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
if {![llength $::leaves]} {
    error "no leaf buffers in the clock tree"
}
proc nearest_feed {x y} {
    set best ""
    set distance inf
    foreach leaf $::leaves {
        lassign $leaf net lx ly
        set d [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $net
        }
    }
    return $best
}

# each SRAM gets a leaf buffer of its own beside its clock pin, fed like the nearest register leaf
foreach name $::sram_clocks {
    set ram [$block findInst $name]
    set pin [[$ram findITerm clk] getBBox]
    set x [expr {[$ram getOrient] eq "R0" ? [$pin xMin] - 3000 : [$pin xMax] + 500}]
    set buffer_name "clkbuf_sram_[string map {. _} $name]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $buffer_name]
    set net [odb::dbNet_create $block ${buffer_name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [nearest_feed $x [$pin yMin]]
    [$buffer findITerm Y] connect $net
    [$ram findITerm clk] connect $net
    $buffer setLocation $x [$pin yMin]
    $buffer setPlacementStatus PLACED
}
detailed_placement
global_connect

# port budgets now count from the built tree's mean arrival
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# scan_en is static in the functional mode and is timed at 10 ns in shift, so repair gets no
# functional setup budget for it to chase
set_input_delay -max 0 [get_ports scan_en] {*}[at_mean_arrival clk_core]
report_clock_min_period
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
