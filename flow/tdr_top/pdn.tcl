read_db build/flow/tdr_top/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# The spine and strip rails rise to M7 through stacked vias. No straps run on M3 to M6, which
# are left to the spine's signals.
# M7 straps run over the whole die, M8 and M9 form the mesh that the bumps feed, and M9
# carries the block's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0

# Via arrays from V6 up get a wider cut pitch. pdngen packs them 34 nm apart, while the
# deck wants 45 nm between V6 cuts and more between V8 cuts.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICES
# Each slice's M6 supply pins are joined to the M7 straps that cross it.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells tdr_slice
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

pdngen

# CHECK
# M8 and M9 have no resistance in the platform. They get the extraction rules' values, so
# that the grid can be analysed.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
check_power_grid -net VDD
check_power_grid -net VSS

write_db build/flow/tdr_top/3_pdn.odb
