# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid: rails on M1 and M2, straps on M5 to M7, power mesh on M8 and M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M7 at the M6 pitch, so that no M6 strap carries current more than 2.7 um sideways; at 21.6 um
# the M6 run to the next M7 strap held most of the drop. M7 has no other load: global routing put
# under 0.1% of its capacity to use
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch 5.4 -offset 4.528

# the mesh takes no signal tracks, so it is dense: M8 at 1.2 um keeps the 1.0 um spacing of wide metal at this pitch
add_pdn_stripe -grid core -layer M8 -width 1.2 -spacing 1.5 -pitch 5.4 -offset 0.6
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the cut pitches keep the V6, V7 and V8 arrays at the spacing that the DRC deck wants, wider than pdngen's default
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: own M5 straps at 1.2 um tap every M4 supply bar five times across a context macro,
# where the core pitch left one strap and one via per bar
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {0 0 0 0} -default
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.2 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
