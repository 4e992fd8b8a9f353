source flow/tdr_slice/liberty.tcl
read_db build/flow/tdr_slice/3_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 follow the rails of every row pair. M5 and M6 straps cross the whole core, over the
# SRAMs too, and the M6 straps are the block's supply pins for the top grid above.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAM supply pins are M4 bars across the macro, joined to the M5 straps that pass over it.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# CHECK
check_power_grid -net VDD
check_power_grid -net VSS

write_db build/flow/tdr_slice/4_pdn.odb
