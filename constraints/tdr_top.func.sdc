# CLOCKS
create_clock -name clk_core -period 1176 [get_ports clk_core]
create_clock -name clk_egress -period 1000 [get_ports clk_egress]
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
# Functional mode holds the scan muxes on D and the clock gates on their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set egress_clock [at_mean_arrival clk_egress]

# INGRESS
set ingress_in [get_ports {ig*_valid ig*_data[*] ig*_last}]
set_input_delay {*}$core_clock -max 470 $ingress_in
set_input_delay {*}$core_clock -min 0 $ingress_in
set_output_delay {*}$core_clock -max 470 [get_ports {ig*_ready}]
set_output_delay {*}$core_clock -min 0 [get_ports {ig*_ready}]

# EGRESS
set egress_out [get_ports {eg*_valid eg*_data[*] eg*_last}]
set_input_delay {*}$egress_clock -max 450 [get_ports {eg*_ready}]
set_input_delay {*}$egress_clock -min 0 [get_ports {eg*_ready}]
set_output_delay {*}$egress_clock -max 450 $egress_out
set_output_delay {*}$egress_clock -min 0 $egress_out

# SCAN PORTS
set core_chains_in [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set core_chains_out [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$core_clock -max 470 $core_chains_in
set_input_delay {*}$core_clock -min 0 $core_chains_in
set_output_delay {*}$core_clock -max 470 $core_chains_out
set_output_delay {*}$core_clock -min 0 $core_chains_out
set_input_delay {*}$egress_clock -max 470 [get_ports {scan_in[3]}]
set_input_delay {*}$egress_clock -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$egress_clock -max 470 [get_ports {scan_out[3]}]
set_output_delay {*}$egress_clock -min 0 [get_ports {scan_out[3]}]

# RESETS
# Both resets are asynchronous and enter the first stage of a reset synchronizer in the top and
# in every slice. A reset edge must reach all of them within one egress period. The bound runs
# from the port to the slice's own first stage, since the slice view carries its inside part.
# No hold check, since the synchronizer takes either edge.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_egress_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_egress_n}]
