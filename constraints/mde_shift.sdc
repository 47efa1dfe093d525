# Cliffrose-MDE scan shift mode

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan on
# Hold scan_en high so that every scan flop shifts from its scan input and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {core_clk ring_clk}]
set_load 5 [get_ports {ref_* mb_* dec_* scan_*}]
set_load 10 [get_ports cfg_*]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM derates
# The SRAM models have a typical view only, so their own delays take twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# North interface, core_clk
# The functional ports keep their functional budgets while shifting, since the neighbors do not change with the mode.
set north_inputs [get_ports {ref_valid ref_first ref_tag[*] ref_data[*] mb_valid mb_first mb_data[*]}]
set north_outputs [get_ports {ref_ready mb_ready}]
set_input_delay {*}$core_outside -max 377 $north_inputs
set_input_delay {*}$core_outside -min 0 $north_inputs
set_output_delay {*}$core_outside -max 377 $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs

# South interface, core_clk
set south_outputs [get_ports {dec_valid dec_first dec_data[*]}]
set_input_delay {*}$core_outside -max 424 [get_ports dec_ready]
set_input_delay {*}$core_outside -min 0 [get_ports dec_ready]
set_output_delay {*}$core_outside -max 424 $south_outputs
set_output_delay {*}$core_outside -min 0 $south_outputs

# Register ring, ring_clk
set_input_delay {*}$ring_outside -max 5000 [get_ports {cfg_in cfg_shift cfg_update}]
set_input_delay {*}$ring_outside -min 0 [get_ports {cfg_in cfg_shift cfg_update}]
set_output_delay {*}$ring_outside -max 5000 [get_ports cfg_out]
set_output_delay {*}$ring_outside -min 0 [get_ports cfg_out]

# Scan ports
# Chains 0 to 7 run on core_clk and chain 8 on ring_clk, all shifting at 100 MHz. The tester reaches these ports through the top's own scan wiring, so each side takes half of the 10 ns period.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 5000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 5000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max 5000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[8]}]

# Resets
# core_rst_n is asserted asynchronously and released through its own synchronizer, so it has no clock. Bound it to 943 ps, the functional core_clk period.
set_max_delay 943 -ignore_clock_latency -from [get_ports core_rst_n]
# Drop its hold check, because the synchronizer takes care of the release.
set_false_path -hold -from [get_ports core_rst_n]
# ring_rst_n is handled the same way on ring_clk, so it is bounded to one ring_clk period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
# Drop its hold check for the same reason.
set_false_path -hold -from [get_ports ring_rst_n]

# Ring to core crossing
# The holding register (ring_clk) stays stable while its request is high, and core_clk copies it only after the request has passed a two-stage synchronizer, which takes at least two core_clk edges. Bound these paths to 943 ps, one functional core_clk period, so the data settles a cycle before the copy.
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Drop hold on the crossing, because no launch and capture edges are paired.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Core to ring crossing
# The acknowledge returns through a two-stage synchronizer on ring_clk. The same 943 ps bound keeps its latency well inside one ring_clk period of 10 ns.
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Drop hold on the crossing for the same reason as above.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
