set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        regexp {(u_(seg|trk)[0-9])[./]u_ram$} [$inst getName] -> wrapper
        dict set rams $wrapper $inst
    }
}
if {[dict size $rams] != 8} {
    error "expected eight fakeram_256x128 instances, found [dict keys $rams]"
}

set ram_width 16.72
set ram_height 84.0
set end_channel $::env(END_CHANNEL_WIDTH)
set channel $::env(CHANNEL_WIDTH)
set centre [expr {$core_right - $core_left - 8 * $ram_width - 2 * $end_channel - 2 * $channel}]
puts [format "channels %.2f and %.2f um, central region %.2f um" $end_channel $channel $centre]
if {$centre < 150} {
    error "central region too narrow"
}

# west to east: gap, wrapper, orientation (R0 puts the pin edge west, MY east)
set order [list \
    $end_channel u_seg0 R0 0 u_seg1 MY \
    $channel u_seg2 R0 0 u_trk0 MY \
    $centre u_trk1 R0 0 u_seg3 MY \
    $channel u_seg4 R0 0 u_seg5 MY]

# y on a multiple of the row and M4 pitches, so the M4 pins meet their tracks
set y [expr {round(($core_bottom + $core_top - $ram_height) / 2 / 2.16) * 2.16}]
set x $core_left
foreach {gap wrapper orient} $order {
    if {$gap > 0} {
        set x [expr {round(($x + $gap) / 0.054) * 0.054}]
    }
    set inst [dict get $rams $wrapper]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set x [expr {$x + $ram_width}]
}

