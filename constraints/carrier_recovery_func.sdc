source /opt/signoff/sdc.tcl

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# clock
set clk_period 909
create_clock -name clk_core -period $clk_period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
if {$::clock_tree_built} {
    set_propagated_clock [get_clocks clk_core]
}

# scan_en is held low in the functional mode, so the scan multiplexers pass D and the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has a typical view only, so its own delays carry a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

set outside [at_mean_arrival clk_core]

# input stream
set stream_in [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*]}]
set_input_delay {*}$outside -max 400 $stream_in
set_input_delay {*}$outside -min 0 $stream_in

# output stream
set stream_out [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser[*]}]
set_output_delay {*}$outside -max 360 $stream_out
set_output_delay {*}$outside -min 0 $stream_out

# reset
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan
set scan_ports [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 400 $scan_ports
set_input_delay {*}$outside -min 0 $scan_ports
set_output_delay {*}$outside -max 360 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
