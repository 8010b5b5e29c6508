add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell rails
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps at a third of the macro pitch (9.792 um, near the platform's own 11.88 um), phased so
# that every row segment beside a macro starts with a strap pair; the 18 nm rails drop too much
# over a longer open end. Each strap's M2-M5 via stacks block M3 and M4 tracks, so denser straps
# drew routing markers (runs/run4_route.rst)
set core [[ord::get_db_block] getCoreArea]
set macro_width [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_256x128] getWidth]]
set pitch [expr {$::env(FLOORPLAN_MACRO_PITCH) / 3}]
set channel [expr {$::env(FLOORPLAN_MACRO_X) + $macro_width + $::env(FLOORPLAN_MACRO_HALO)}]
set offset [expr {fmod($channel + 0.3 - [ord::dbu_to_microns [$core xMin]], $pitch)}]
set offset [expr {round($offset / 0.048) * 0.048}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset $offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 carries signals too, so its straps stand at twice the M6 pitch
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7

# main mesh on the two power layers
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.7

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# generated V6 arrays put cuts 34 nm apart where the rule deck wants 45 nm, and V8 arrays at the
# default pitch fail the sign-off wire check, so both connections get a cut pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# row buffers: their M4 supply bars meet M5 straps of their own, which stay clear of the pin
# edge, and the core straps run up to the macro edge
define_pdn_grid -name buffers -macro -cells fakeram_256x128 -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid buffers -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.0
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}
