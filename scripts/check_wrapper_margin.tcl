set results build/flow/results/carrier_recovery/base
set odb [expr {[info exists ::env(WRAPPER_ODB)] ? $::env(WRAPPER_ODB) : "$results/6_final.odb"}]
set spef [expr {[info exists ::env(WRAPPER_SPEF)] ? $::env(WRAPPER_SPEF) : "$results/6_final.spef"}]
set sdc [expr {[info exists ::env(WRAPPER_SDC)] ? $::env(WRAPPER_SDC) : "constraints/carrier_recovery_func.sdc"}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set planned_read 316.0

proc cannot {what} {
    puts "FAIL wrapper: $what"
    exit 2
}

foreach path [list $odb $spef $sdc] {
    if {![file exists $path]} {
        cannot "$path not found"
    }
}
read_db $odb

# SS cell libraries for each threshold voltage in use, and the macro's typical-only view
set flavours {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
        dict set flavours $flavour 1
    }
}
foreach flavour [dict keys $flavours] {
    foreach file {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
        SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        set library $platform/lib/NLDM/asap7sc7p5t_[format $file ${flavour}VT SS]
        if {![file exists $library]} {
            cannot "$library not found"
        }
        read_liberty $library
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc

# pin arrivals need a full timing update first
report_wns

# worst read path of each wrapper, from the macro clock through rd_out into the read data register
set rams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"
        && [regexp {^(u_(seg|trk)[0-9])[./]u_ram$} [$inst getName] -> wrapper]} {
        dict set rams $wrapper [$inst getName]
    }
}
if {[dict size $rams] != 8} {
    cannot "[dict size $rams] of the eight u_seg*/u_trk* wrapper macros found"
}

puts [format "%-8s %10s %10s %10s  %s" wrapper "slack ps" "read ps" "margin ps" endpoint]
set negative {}
foreach wrapper [lsort [dict keys $rams]] {
    set ram [dict get $rams $wrapper]
    set clock_pin [get_pins $ram/clk]
    set read_pins [get_pins $ram/rd_out*]
    if {[llength $clock_pin] != 1 || [llength $read_pins] != 128} {
        cannot "pins of $ram: [llength $clock_pin] clock, [llength $read_pins] rd_out"
    }
    # the clock arrival first, because a later query frees the path that find_timing_paths returns
    set launch [get_property $clock_pin arrival_max_rise]
    set ends [find_timing_paths -from $clock_pin -through $read_pins -path_delay max -group_path_count 1]
    if {[llength $ends] != 1} {
        cannot "no read path from $ram"
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set read ""
    foreach point [get_property $end points] {
        if {[string match $ram/rd_out* [get_full_name [get_property $point pin]]]} {
            set read [expr {[get_property $point arrival] - $launch}]
            break
        }
    }
    if {$read eq "" || $slack eq "" || $slack eq "INF"} {
        cannot "read delay or slack of $ram"
    }

    # a slower macro eats the slack one for one
    set margin [expr {$slack + $read - $planned_read}]
    puts [format "%-8s %10.1f %10.1f %10.1f  %s" $wrapper $slack $read $margin [get_full_name [get_property $end endpoint]]]
    if {$margin < 0} {
        lappend negative $wrapper
    }
}
puts "margin = setup slack + (read delay - $planned_read ps), at SS with the 10 % macro derate in the read delay;"
puts "an estimate, because the macro's timing view is typical only"
if {[llength $negative]} {
    puts "FAIL wrapper: negative margin against the planned $planned_read ps read in $negative"
    exit 1
}
puts "pass wrapper: every read path keeps its margin against the planned $planned_read ps read"
