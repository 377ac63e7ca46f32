# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
# Rails and M5 straps feed the strips' cells. M6 and M7 straps are sparse, so that the bank buses keep
# their tracks, and the M8 and M9 mesh, above the signal layers, carries the supply from the bumps.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# The offset puts an M6 pair on the first rows above the tracker and above the north banks. The rows
# along the tracker's north edge hold the top's densest logic, and with their first pair 12.5 um up
# they read 4.1% of drop against 2.8% with a pair on them (csp_top-ir-1).
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.65 -extend_to_boundary
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 -offset 2.7 -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 5.4 -offset 2.7 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 5.4 -offset 2.7 -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default vias from M6 upward stand closer than the deck allows, so their cuts are spread
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions
# Bank supply pins are M5 straps, met by the top's M6 straps; the tracker's are M6 straps, met by M7.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells csp_bank -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid banks -layers {M5 M6}
define_pdn_grid -name tracker -voltage_domains CORE -macro -cells csp_tracker -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid tracker -layers {M6 M7} -cut_pitch 0.078
