# Writes the Verilog netlist of a database, for the project's own netlist checks.
# Usage: openroad -exit -no_init scripts/write_netlist.tcl, with NETLIST_ODB and NETLIST_V set.
read_db $env(NETLIST_ODB)
write_verilog $env(NETLIST_V)
