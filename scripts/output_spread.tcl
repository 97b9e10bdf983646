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


# clock to each output at both ends of the delay range: the Liberty view carries the late arrival
# alone, so a chip-level hold check on an output is optimistic by the difference
set worst 0
set worst_port ""
foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        set late ""
        set early ""
        foreach path_end [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1] {
            set late [expr {[$path_end data_arrival_time] * 1e12}]
        }
        foreach path_end [find_timing_paths -${edge}_to $port -path_delay min -group_path_count 1] {
            set early [expr {[$path_end data_arrival_time] * 1e12}]
        }
        if {$late eq "" || $early eq ""} {
            continue
        }
        set spread [expr {$late - $early}]
        puts [format "spread %s %s late %.3f early %.3f spread %.3f" $name $edge $late $early $spread]
        if {$spread > $worst} {
            set worst $spread
            set worst_port "$name $edge"
        }
    }
}
puts [format "worst spread %s %.3f ps at %s" $corner $worst $worst_port]
