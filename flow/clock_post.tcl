set block [ord::get_db_block]

# each SRAM gets a buffer of its own beside its clock pin, fed from the clock pin of the nearest
# copy of its wrapper's write-data clock gate. The macro is then clocked a gate level ahead of its
# write-data registers, which gives its inputs their 50 ps of hold without delay cells and its
# read path the same time in hand; fed like a register leaf, it was 66 ps short of hold.
foreach name $::sram_clocks {
    set ram [$block findInst $name]
    regsub {\.u_ram$} $name {} wrapper
    set pin [[$ram findITerm clk] getBBox]
    set x [expr {[$ram getOrient] eq "R0" ? [$pin xMin] - 3000 : [$pin xMax] + 500}]
    set y [$pin yMin]
    set source ""
    set distance inf
    foreach inst [$block getInsts] {
        if {![string match $wrapper.u_wdata_gate.u_icg* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set d [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$d < $distance} {
            set distance $d
            set source [[$inst findITerm CLK] getNet]
        }
    }
    if {$source eq ""} {
        error "no write-data clock gate for $name"
    }
    set buffer_name "clkbuf_sram_[string map {. _} $wrapper]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $buffer_name]
    set net [odb::dbNet_create $block ${buffer_name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    [$ram findITerm clk] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "$name clock from [$source getName]"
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
