# Clock arrival at the flip-flops on the placement estimate, for judging a change at the top of the
# tree before running it: reads a database with a tree (CLOCK_ODB), the corner's LVT, RVT and SLVT
# libraries (CLOCK_CORNER: SS, TT or FF), and estimates every clock net as if it ran on one layer
# (CLOCK_LAYER, M5 to M7; the trunk runs on M6 and M7). It prints the latest, mean and earliest
# arrival at the flip-flop clock pins and the arrival and slew at the top of the tree, then, with
# CLOCK_TRIM, changes the top in memory and prints them again:
#   split  a root buffer for each half of the spine, each with its half's SRAM feed (the tree of one
#          root, as release 1.0 and route-19 have it, only)
#   spine  one more buffer at the spine's centre under the pin, between the root and the spine
#          buffers (CLOCK_TRIM_CELL, with the SRAM feeds)
#   delay  one more buffer (CLOCK_TRIM_CELL) beside the pin, between clk_core and every root
# The clock is driven as the chip drives it (BUFx4 on clk_core), as the clock report does. Nothing
# is written back.
# Run: CLOCK_ODB=... CLOCK_CORNER=SS CLOCK_LAYER=M6 openroad -no_splash -exit scripts/clock_trim_probe.tcl
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
foreach name {CLOCK_ODB CLOCK_CORNER CLOCK_LAYER} {
    if {![info exists ::env($name)]} {
        puts "FAIL probe: $name not set"
        exit 2
    }
}
read_db $::env(CLOCK_ODB)
set corner $::env(CLOCK_CORNER)
foreach flavour {L R SL} {
    foreach file {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
        SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $file ${flavour}VT $corner]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
source $platform/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_LAYER)
create_clock -name clk_core -period 909 [get_ports clk_core]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk_core]
set_propagated_clock [get_clocks clk_core]

proc measure {tag} {
    estimate_parasitics -placement
    report_wns
    set arrivals {}
    set rams {}
    foreach pin [all_registers -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $master]} {
            continue
        }
        if {$master eq "fakeram_256x128"} {
            lappend rams [get_property $pin arrival_max_rise]
        } else {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    if {![llength $arrivals] || [llength $rams] != 8} {
        puts "FAIL probe: [llength $arrivals] flip-flop and [llength $rams] SRAM clock pins"
        exit 2
    }
    set sorted [lsort -real $arrivals]
    set total 0.0
    foreach arrival $arrivals {
        set total [expr {$total + $arrival}]
    }
    set ram_sorted [lsort -real $rams]
    puts [format "%-8s %s %s flops %d latest %.1f mean %.1f earliest %.1f SRAM %.1f to %.1f ps" $tag \
        $::env(CLOCK_CORNER) $::env(CLOCK_LAYER) [llength $arrivals] [lindex $sorted end] \
        [expr {$total / [llength $arrivals]}] [lindex $sorted 0] [lindex $ram_sorted 0] [lindex $ram_sorted end]]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^clk(root|spine|trunk_1)} [$inst getName]]} {
            foreach term {A Y} {
                set pin [get_pins [$inst getName]/$term]
                puts [format "    %-16s arrival %6.1f slew %6.1f ps" [$inst getName]/$term \
                    [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
            }
        }
    }
}

measure before
if {![info exists ::env(CLOCK_TRIM)]} {
    exit 0
}
set block [ord::get_db_block]
set root [$block findInst clkroot]
if {$::env(CLOCK_TRIM) eq "delay"} {
    set root [$block findInst clkroot_0]
}
if {$root eq "NULL"} {
    puts "FAIL probe: the tree has no single root buffer clkroot"
    exit 2
}
lassign [$root getLocation] root_x root_y
proc new_buffer {name master x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}
proc move_loads {names inst} {
    set net [[$inst findITerm Y] getNet]
    foreach name $names {
        set iterm [[[ord::get_db_block] findInst $name] findITerm A]
        $iterm disconnect
        $iterm connect $net
    }
}
switch $::env(CLOCK_TRIM) {
    split {
        set second [new_buffer clkroot_1 [[$root getMaster] getName] [expr {$root_x + [ord::microns_to_dbu 2.0]}] $root_y]
        [$second findITerm A] connect [[$root findITerm A] getNet]
        move_loads {clktrunk_1_1 clkramfeed_1} $second
    }
    spine {
        set spine_y [lindex [[$block findInst clktrunk_1_0] getLocation] 1]
        set spine [new_buffer clkspine $::env(CLOCK_TRIM_CELL) $root_x $spine_y]
        [$spine findITerm A] connect [[$root findITerm Y] getNet]
        move_loads {clktrunk_1_0 clktrunk_1_1 clkramfeed_0 clkramfeed_1} $spine
    }
    delay {
        set port_net [[$root findITerm A] getNet]
        set trim [new_buffer clkroot_trim $::env(CLOCK_TRIM_CELL) $root_x [expr {$root_y - [ord::microns_to_dbu 1.08]}]]
        set loads {}
        foreach iterm [$port_net getITerms] {
            lappend loads [[$iterm getInst] getName]
        }
        move_loads $loads $trim
        [$trim findITerm A] connect $port_net
    }
    default {
        puts "FAIL probe: unknown CLOCK_TRIM $::env(CLOCK_TRIM)"
        exit 2
    }
}
measure $::env(CLOCK_TRIM)
