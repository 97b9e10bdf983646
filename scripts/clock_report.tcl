set results build/flow/results/carrier_recovery/base
set odb [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "$results/6_final.odb"}]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "$results/6_final.spef"}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set insertion_limit 350.0
set skew_limit 80.0

# the chip balances its eight copies to the arrival of release 1.0 (route-15), so the mean and
# latest arrival at the flip-flops stay within this many ps of it
set arrival_limit 10.0
set release_arrival {SS {245.8 274.0} TT {200.0 224.7} FF {176.3 200.0}}

# one openroad session for each corner, so that each loads its own Liberty alone
if {![info exists ::env(CLOCK_CORNER)]} {
    set rows {}
    foreach {corner name} {WC SS TC TT BC FF} {
        set status [catch {exec env CLOCK_CORNER=$corner openroad -no_splash -exit [info script] 2>@1} output]
        set row [lsearch -inline -regexp [split $output \n] {^row }]
        if {$status || $row eq ""} {
            puts $output
            puts "FAIL clock: no figures at $name"
            exit 2
        }
        lappend rows [lrange $row 1 end]
    }

    puts [format "%-7s %6s %10s %10s %10s %11s %14s %10s" corner flops "max ps" "mean ps" "min ps" "flop skew" "SRAM ps" "skew ps"]
    set misses {}
    set shifts {}
    foreach row $rows {
        lassign $row name sinks latest mean earliest ram_early ram_late
        set flop_skew [expr {$latest - $earliest}]
        set insertion [expr {max($latest, $ram_late)}]
        set skew [expr {$insertion - min($earliest, $ram_early)}]
        puts [format "%-7s %6d %10.1f %10.1f %10.1f %11.1f %6.1f to %5.1f %10.1f" $name $sinks $latest $mean $earliest \
            $flop_skew $ram_early $ram_late $skew]
        if {$insertion > $insertion_limit} {
            lappend misses "insertion delay [format %.1f $insertion] ps at $name"
        }
        if {$skew > $skew_limit} {
            lappend misses "skew [format %.1f $skew] ps at $name"
        }
        lassign [dict get $release_arrival $name] release_mean release_latest
        lappend shifts [format "%s mean %+.1f, max %+.1f" $name [expr {$mean - $release_mean}] [expr {$latest - $release_latest}]]
        if {abs($mean - $release_mean) > $arrival_limit} {
            lappend misses "mean arrival [format %.1f $mean] ps at $name against release 1.0's $release_mean"
        }
        if {abs($latest - $release_latest) > $arrival_limit} {
            lappend misses "latest arrival [format %.1f $latest] ps at $name against release 1.0's $release_latest"
        }
    }
    puts "against release 1.0, ps: [join $shifts {; }]"
    puts "limits: insertion delay $insertion_limit ps and skew $skew_limit ps over every clock sink (flip-flop and\
        SRAM clock pins), mean and latest flip-flop arrival within $arrival_limit ps of release 1.0's; propagated\
        clocks, no derate"
    if {[llength $misses]} {
        puts "miss: [join $misses {, }]"
        if {[info exists ::env(CHECK)] && $::env(CHECK) eq "strict"} {
            exit 1
        }
    } else {
        puts "clock tree within every limit at SS, TT and FF"
    }
    exit 0
}

set corner $::env(CLOCK_CORNER)
set name [dict get {WC SS TC TT BC FF} $corner]
# CLOCK_SPEF=placement times an unrouted tree on the placement estimate, clock wires on M5
set paths [expr {$spef eq "placement" ? [list $odb] : [list $odb $spef]}]
foreach path $paths {
    if {![file exists $path]} {
        puts "FAIL clock: $path not found"
        exit 2
    }
}
read_db $odb

# the corner's cell libraries, for each threshold voltage that the layout uses
set flavours {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
        dict set flavours $flavour 1
    }
}
foreach flavour [dict keys $flavours] {
    foreach file {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
        SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        set library $platform/lib/NLDM/asap7sc7p5t_[format $file ${flavour}VT $name]
        if {![file exists $library]} {
            puts "FAIL clock: $library not found"
            exit 2
        }
        read_liberty $library
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
if {$spef eq "placement"} {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} else {
    read_spef $spef
}

# the clock as the chip drives it, with the tree's own delays
create_clock -name clk_core -period 909 [get_ports clk_core]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk_core]
set_propagated_clock [get_clocks clk_core]

# pin arrivals need a full timing update first
report_wns

# sinks are the flip-flop and SRAM clock pins; the clock gates are not
set arrivals {}
set ram_arrivals {}
set flops 0
set rams 0
foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master]} {
        continue
    }
    if {$master eq "fakeram_256x128"} {
        incr rams
    } else {
        incr flops
    }
    if {$master eq "fakeram_256x128"} {
        lappend ram_arrivals [get_property $pin arrival_max_rise]
    } else {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
}
if {$flops == 0 || $rams != 8} {
    puts "FAIL clock: $flops flip-flop and $rams SRAM clock pins found at $name"
    exit 2
}
set sorted [lsort -real $arrivals]
set total 0.0
foreach arrival $arrivals {
    set total [expr {$total + $arrival}]
}
set mean [expr {$total / [llength $arrivals]}]
puts "$name: $flops flip-flop and $rams SRAM clock pins"
set ram_sorted [lsort -real $ram_arrivals]
puts [format "row %s %d %.2f %.2f %.2f %.2f %.2f" $name [llength $arrivals] [lindex $sorted end] $mean [lindex $sorted 0] \
    [lindex $ram_sorted 0] [lindex $ram_sorted end]]
