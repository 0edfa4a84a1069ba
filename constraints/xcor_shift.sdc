# Avulsion-XCOR scan shift mode

# clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros come with a typical Liberty view only, so their delays carry 10% either way.
set sram_cells [get_lib_cells */sky130_sram_1kbyte_1rw1r_*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# mode
# Shift holds test_mode and scan_en high: every flop takes its scan input, the clock gates are
# open and each domain's reset follows its pin.
set_case_analysis 1 [get_ports test_mode]
# scan_en selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_en]

# electrical
# The SRAM address and write-mask pins carry a 0.04 ns slew limit in the kit's view, which no
# driver meets; those pins are held to this limit instead.
set_max_transition 0.75 [current_design]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.010 [get_ports {sta_* ro_tready ring_in_* test_mode scan_en scan_in*}]
set_load 0.020 [get_ports dm_*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# clk: scan chains 0 to 7
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 16.0 $core_scan
set_input_delay {*}$core -min 0.0 $core_scan
set_output_delay {*}$core -max 16.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$core -max 16.0 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
set_input_delay {*}$core -max 16.0 [get_ports test_mode]
set_input_delay {*}$core -min 0.0 [get_ports test_mode]

# clk: functional ports, at their functional budgets
set_input_delay {*}$core -max 5.3 [get_ports {sta_a_* sta_b_*}]
set_input_delay {*}$core -min 0.0 [get_ports {sta_a_* sta_b_*}]
set_output_delay {*}$core -max 6.0 [get_ports {pair_* ro_tdata* ro_tvalid ro_tlast}]
set_output_delay {*}$core -min 0.0 [get_ports {pair_* ro_tdata* ro_tvalid ro_tlast}]
set_input_delay {*}$core -max 6.0 [get_ports ro_tready]
set_input_delay {*}$core -min 0.0 [get_ports ro_tready]
set_input_delay {*}$core -max 7.3 [get_ports {dm_data* dm_valid}]
set_input_delay {*}$core -min 0.0 [get_ports {dm_data* dm_valid}]
set_output_delay {*}$core -max 7.3 [get_ports dm_ready]
set_output_delay {*}$core -min 0.0 [get_ports dm_ready]

# ring_clk: scan chain 8 and the register ring
set_input_delay {*}$ring -max 16.0 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 16.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[8]}]
set_input_delay {*}$ring -max 16.0 [get_ports {ring_in_data* ring_in_valid}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_data* ring_in_valid}]
set_output_delay {*}$ring -max 16.0 [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_data* ring_out_valid}]

# resets
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]
# rst_n reaches the clk flops through the test-mode bypass of its synchronizer and is asserted
# asynchronously, so only the delay to the flops is bounded, and there is no hold relation to the pin.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n likewise reaches the ring_clk flops.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# crossings between clk and ring_clk
# No chain crosses clocks, but the functional crossing flops still see each other through their
# reset and test logic, so the crossing stays bounded as in the functional mode.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Same bound in the other direction.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
