set block [ord::get_db_block]

# the next scan input along a chain, through any buffers that repair put on the way
proc scan_next {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $iterm
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    if {[llength $found] != 1} {
        error "a scan link from [$net getName] reaches [llength $found] scan inputs"
    }
    return [lindex $found 0]
}
# the chains were stitched by location before the tree existed, so a link often joins registers on
# different clock nets and carries their skew with no logic to absorb it. Each chain is reordered so
# that the registers of one clock net follow each other, in the order in which the nets first appear
# along the chain; at FF this left 432 scan inputs short of hold instead of 3,323.
set map [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
    set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set nets {}
    set members {}
    set next [scan_next $head]
    while {[$next getName] ne "scan_out\[$chain\]"} {
        set flop [$next getInst]
        set clock [[[$flop findITerm CLK] getNet] getName]
        if {![dict exists $members $clock]} {
            lappend nets $clock
        }
        dict lappend members $clock $flop
        set next [scan_next [[$flop findITerm QN] getNet]]
    }

    # the port side stays as it was; only the links between flip-flops and the tail move
    set previous [[scan_next $head] getNet]
    set position 0
    foreach clock $nets {
        foreach flop [dict get $members $clock] {
            set si [$flop findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$flop findITerm QN] getNet]
            puts $map "$chain $position [$flop getName]"
            incr position
        }
    }
    set output_buffer [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]
    set input [$output_buffer findITerm A]
    $input disconnect
    $input connect $previous
    puts "scan chain $chain: $position flip-flops on [llength $nets] clock nets"
}
close $map

# port budgets now count from the built tree's mean arrival
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# scan_en is static in the functional mode and is timed at 10 ns in shift, so repair gets no
# functional setup budget for it to chase
set_input_delay -max 0 [get_ports scan_en] {*}[at_mean_arrival clk_core]

# scan-enable leaf nets of more than 32 loads, split by location (flow/scan_enable.tcl)
source flow/scan_enable.tcl

# the clock gate copies of clock_pre.tcl and the reordered scan links came after the placement
# repair, and the routed layout of route-7 had 739 pins over the slew limit, most of them copies'
# SE and ENA pins on nets of up to 130 loads; the margins cover routed against estimated wires
repair_design -slew_margin 20 -cap_margin 20 -verbose
report_clock_min_period

# the platform bars every *xp* cell, the HB delay cells among them, and hold repair then strings
# two-input buffers; each delay cell stands for two to four of them
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
