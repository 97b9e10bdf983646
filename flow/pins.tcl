# slot 0 is the centre of the edge, and slots lie 1.92 um apart on M7 tracks
proc place_at {pin slot edge} {
    set die [[ord::get_db_block] getDieArea]
    set x [expr {[ord::dbu_to_microns [$die xMax]] / 2 + 1.92 * $slot}]
    set x [expr {0.016 + 0.064 * round(($x - 0.016) / 0.064)}]
    set y [expr {$edge eq "north" ? [ord::dbu_to_microns [$die yMax]] : 0}]
    place_pin -pin_name $pin -layer M7 -location [list $x $y] -pin_size {0.032 0.256} -force_to_die_boundary
}

place_at clk_core 0 north

# input stream west of the clock, the output stream below it with each I/Q bit opposite its input bit
for {set bit 0} {$bit < 20} {incr bit} {
    place_at s_axis_tdata\[$bit\] [expr {-1 - $bit}] north
    place_at m_axis_tdata\[$bit\] [expr {-1 - $bit}] south
}
place_at s_axis_tvalid -21 north
place_at m_axis_tvalid -21 south
for {set bit 0} {$bit < 9} {incr bit} {
    place_at s_axis_tuser\[$bit\] [expr {-22 - $bit}] north
}
for {set bit 0} {$bit < 11} {incr bit} {
    place_at m_axis_tuser\[$bit\] [expr {-22 - $bit}] south
}

# reset and scan east of the clock
place_at rst_n 1 north
place_at scan_en 2 north
for {set chain 0} {$chain < 8} {incr chain} {
    place_at scan_in\[$chain\] [expr {3 + 2 * $chain}] north
    place_at scan_out\[$chain\] [expr {4 + 2 * $chain}] north
}
