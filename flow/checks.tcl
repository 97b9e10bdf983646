source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(CHECK_STAGE)
read_db $::env(RESULTS_DIR)/[dict get {floorplan 2_floorplan.odb place 3_place.odb} $stage]
set block [ord::get_db_block]
set failures {}

# macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        lappend failures "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro [$inst getName] leaves the core"
    }
    foreach other [lrange $macros [expr {[lsearch -exact $macros $inst] + 1}] end] {
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
            && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            lappend failures "macros [$inst getName] and [$other getName] overlap"
        }
    }
}

# supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
# before placement only the fixed cells count, since the tie cells still sit off their rows
set mode [expr {$stage eq "floorplan" ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$mode} message]} {
        lappend failures "power grid $net: $message"
    }
}

if {$stage eq "place"} {
    if {[catch {check_placement -verbose} message]} {
        lappend failures "placement: $message"
    }

    # constraints as written, not as the flow rewrote them
    tee -quiet -variable messages [list read_sdc $::env(SDC_FILE)]
    foreach line [split $messages \n] {
        if {[regexp {WARNING|ERROR} $line]} {
            lappend failures "sdc: $line"
        }
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    tee -quiet -variable messages {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
    if {[string trim $messages] ne ""} {
        lappend failures "check_setup: $messages"
    }

    # setup at the slow corner
    set report $::env(REPORTS_DIR)/3_6_timing.rpt
    tee -file $report {report_tns}
    tee -append -file $report {report_wns}
    tee -append -file $report {report_worst_slack -min}
    tee -quiet -append -file $report {report_checks -path_delay max -group_path_count 10 -fields {fanout slew cap} -digits 1}

    # worst paths with their logic depth
    set table [format "%8s %6s  %-60s %s\n" slack depth startpoint endpoint]
    foreach path [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
        set start [get_full_name [get_property $path startpoint]]
        set depth 0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {![get_property $pin is_port] && [get_property $pin direction] eq "output" && [get_full_name $pin] ne $start} {
                incr depth
            }
        }
        append table [format "%8.1f %6d  %-60s %s\n" [get_property $path slack] $depth $start \
            [get_full_name [get_property $path endpoint]]]
    }
    puts -nonewline $table
    set file [open $report a]
    puts -nonewline $file $table
    close $file

    # threshold mix
    set cells 0
    set fast 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![[$inst getMaster] isBlock] && ![string match TAPCELL* $master]} {
            incr cells
            if {[string match *_SL $master]} {
                incr fast
            }
        }
    }
    puts [format "cells %d, SLVT %.1f %%" $cells [expr {100.0 * $fast / $cells}]]
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    error "[llength $failures] check(s) failed at $stage"
}
puts "checks passed at $stage"
