# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_egress -period 10000 [get_ports clk_egress]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM Liberty is a typical view only, so its arcs carry 10% instead of 5% and its setup
# checks are stretched by 10% as well.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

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
set core_in [get_ports {ig_valid ig_data[*] ig_last cq_ready gr_valid gr_grant gr_last gr_rank[*]
                        gr_slot[*] gr_token[*] gr_batch[*] xs_gnt_valid xs_gnt_mask[*] xd_valid
                        xd_data[*] xd_side[*] xd_last scan_in[0] scan_in[1] scan_in[2]}]
set core_out [get_ports {ig_ready cq_valid cq_kind[*] cq_data[*] cq_last xs_req[*] xs_valid
                         xs_data[*] xs_side[*] xs_last xd_credit xd_credit_batch[*] scan_out[0]
                         scan_out[1] scan_out[2]}]
set_input_delay {*}$core_clock -max 4000 $core_in
set_input_delay {*}$core_clock -min 0 $core_in
set_output_delay {*}$core_clock -max 4000 $core_out
set_output_delay {*}$core_clock -min 0 $core_out

# EGRESS PORTS
set egress_in [get_ports {eg_ready scan_in[3]}]
set egress_out [get_ports {eg_valid eg_data[*] eg_last scan_out[3]}]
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

# The first stage of each reset synchronizer takes the port on D. In shift, scan_en selects SI
# at every scan flop, so D is never captured and its hold is not checked there.
set_false_path -hold -from $resets -to [get_pins {u_reset_core.stage1*/D u_reset_core_eg.stage1*/D
                                                  u_reset_egress.stage1*/D}]

# SLICE POSITION
# slice_id is tied at the top and never changes, so a bound of one core period without a hold
# check is enough.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {slice_id[*]}]
set_false_path -hold -from [get_ports {slice_id[*]}]

# CLOCK CROSSINGS
# No chain mixes the two domains, so functional crossings carry nothing while shifting. One
# shift period bounds them, port delays included, and hold is not checked because the two
# tester clocks have no fixed phase.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_egress]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_egress] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_egress]
set_false_path -hold -from [get_clocks clk_egress] -to [get_clocks clk_core]
