set corner $::env(MODEL_CORNER)
set platform $::env(MODEL_PLATFORM)
read_db $::env(MODEL_ODB)
set_thread_count $::env(MODEL_THREADS)

# the corner's cell libraries, for each threshold voltage that the layout uses
set flavours {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
        dict set flavours $flavour 1
    }
}
foreach flavour [dict keys $flavours] {
    foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
        SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $pattern ${flavour}VT $corner]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# the views' SDC, then the conditions under which the model is written: no derate, no
# uncertainty, no source latency, port delays at the clock edge
set ::clock_tree_built 0
source $::env(MODEL_SDC)
set clock [get_clocks clk_core]
set_propagated_clock $clock
set_clock_latency -source 0 $clock
set_clock_uncertainty 0 $clock
unset_timing_derate
set period [get_property $clock period]
set data_inputs [delete_from_list [all_inputs] [get_ports clk_core]]
set_input_delay 0 -clock $clock $data_inputs
set_output_delay 0 -clock $clock [all_outputs]

# the load goes in ahead of the SPEF, which OpenSTA needs to time it
set_load $::env(MODEL_LOAD_FF) [all_outputs]
read_spef $::env(MODEL_SPEF)
report_wns

puts "period $period"

# setup and hold of each input, from its worst path end
foreach port $data_inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach {check side} {setup max hold min} {
            set worst ""
            foreach path_end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1] {
                if {[$path_end is_output_delay]} {
                    puts "feedthrough $name [get_full_name [[$path_end vertex] pin]]"
                    continue
                }
                set slack [expr {[$path_end slack] * 1e12}]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            if {$worst ne ""} {
                set arc [expr {$check eq "setup" ? $period - $worst : -$worst}]
                puts [format "arc %s %s %s %.3f" $check $name $edge $arc]
            }
        }
    }
}

# clock to each output, the latest arrival of either edge at the port
foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        set latest ""
        foreach path_end [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1] {
            set arrival [expr {[$path_end data_arrival_time] * 1e12}]
            if {$latest eq "" || $arrival > $latest} {
                set latest $arrival
            }
        }
        if {$latest ne ""} {
            puts [format "arc output %s %s %.3f" $name $edge $latest]
        }
    }
}

# clock to each output, the earliest arrival, which the early view carries
foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        set earliest ""
        foreach path_end [find_timing_paths -${edge}_to $port -path_delay min -group_path_count 1] {
            set arrival [expr {[$path_end data_arrival_time] * 1e12}]
            if {$earliest eq "" || $arrival < $earliest} {
                set earliest $arrival
            }
        }
        if {$earliest ne ""} {
            puts [format "arc output_early %s %s %.3f" $name $edge $earliest]
        }
    }
}

# clock arrival at the register and SRAM clock pins, each edge from its own launch time
set rows {}
foreach pin [all_registers -clock_pins] {
    lappend rows [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
        [expr {[get_property $pin arrival_max_fall] - $period / 2}] [expr {[get_property $pin arrival_min_fall] - $period / 2}]]
}
foreach index {0 1 2 3} label {max_rise min_rise max_fall min_fall} {
    set values [lmap row $rows {lindex $row $index}]
    puts [format "sinks %s %d %.3f %.3f" $label [llength $values] [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$values]]
}
