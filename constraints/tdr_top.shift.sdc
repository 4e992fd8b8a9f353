# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_egress -period 10000 [get_ports clk_egress]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# The top's own registers all run on clk_core, and clk_egress reaches only the slices' egress
# side, so no crossing is timed at this level. Each slice bounds its own crossings.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Shift mode selects the scan inputs, opens every clock gate and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set egress_clock [at_mean_arrival clk_egress]

# CORE PORTS
set core_in [get_ports {ig*_valid ig*_data[*] ig*_last scan_in[0] scan_in[1] scan_in[2]}]
set core_out [get_ports {ig*_ready scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$core_clock -max 4000 $core_in
set_input_delay {*}$core_clock -min 0 $core_in
set_output_delay {*}$core_clock -max 4000 $core_out
set_output_delay {*}$core_clock -min 0 $core_out

# EGRESS PORTS
set egress_in [get_ports {eg*_ready scan_in[3]}]
set egress_out [get_ports {eg*_valid eg*_data[*] eg*_last scan_out[3]}]
set_input_delay {*}$egress_clock -max 4000 $egress_in
set_input_delay {*}$egress_clock -min 0 $egress_in
set_output_delay {*}$egress_clock -max 4000 $egress_out
set_output_delay {*}$egress_clock -min 0 $egress_out

# RESETS
# With the synchronizers bypassed, each reset port drives register resets in both domains
# directly, so it is timed as a synchronous input of each clock.
set resets [get_ports {rst_core_n rst_egress_n}]
set_input_delay {*}$core_clock -max 4000 $resets
set_input_delay {*}$core_clock -min 0 $resets
set_input_delay {*}$egress_clock -max 4000 -add_delay $resets
set_input_delay {*}$egress_clock -min 0 -add_delay $resets

# With the synchronizer bypassed, each reset port reaches the D pins of the top's registers
# through their reset logic. In shift, scan_en selects SI at every scan flop, so D is never
# captured and the hold of these paths is not checked.
set_false_path -hold -from $resets -to [all_registers -data_pins]
