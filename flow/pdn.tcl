add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS

# rails on M1 and M2, straps on M5, M8 and M9; M6 and M7 stay free for the long buses. Every M2 rail
# crossing an M5 strap takes a via stack through M3 and M4 beside the pins, so M5 keeps a wide pitch
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3

# the M9 pitch divides the outline width, so eight abutted copies keep one strap pitch, and the M8
# straps run to both side edges so that they join across the seam
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.72 -pitch 8.64 -offset 0.36 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.72 -pitch 8.64 -offset 0.36

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# wider cut pitches than pdngen's own, which break the deck's V6 and V8 spacing
# the stack's M6 and M7 pads take the array's height, and the deck allows M6 at most 0.64 um across
# its direction (M6.W.2); eight rows give pads of 0.578 um, and the M7 pad of the lower via then
# encloses the upper cuts by 11 nm at both ends (V7.M7.EN.1), which 20 and 21 rows did not
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# the M5 straps cross the SRAMs' M4 supply pins
define_pdn_grid -name sram -voltage_domains Core -macro -cells fakeram_256x128 -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}
