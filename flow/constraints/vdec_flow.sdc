# vdec flow constraints: the functional ones with scan_en left free, so that
# placement and repair also see the shift paths

# Core clock
create_clock -name clk -period 12.5 [get_ports clk]
set_clock_uncertainty -setup 0.375 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Register port clock
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 1.2 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take 10%
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Transition limit
# The SRAMs' address and mask pins carry a Liberty limit of 0.04 ns, which is
# only the edge of tables whose values do not change with slew. We hold every
# net, and those pins with it, to half of the cells' own 1.5 ns instead.
set_max_transition 0.75 [current_design]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# Bitstream
set stream_in [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tuser[*] s_axis_tvalid}]
set_input_delay {*}$core_clock -max 5.0 $stream_in
set_input_delay {*}$core_clock -min 0.0 $stream_in
set_output_delay {*}$core_clock -max 5.0 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports s_axis_tready]

# Pixels
set pixel_out [get_ports {pix_data[*] pix_valid pix_last}]
set_input_delay {*}$core_clock -max 6.25 [get_ports pix_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports pix_ready]
set_output_delay {*}$core_clock -max 6.25 $pixel_out
set_output_delay {*}$core_clock -min 0.0 $pixel_out

# Registers
set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_clock -max 18.0 $register_in
set_input_delay {*}$register_clock -min 0.0 $register_in
set_output_delay {*}$register_clock -max 18.0 $register_out
set_output_delay {*}$register_clock -min 0.0 $register_out

# Scan and test mode, at 40% of the period of each chain's clock. scan_en
# and test_mode reach both domains but count from clk, so their paths into
# the register domain fall under the crossing bound below.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 5.0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]
set_input_delay {*}$core_clock -max 5.0 $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max 5.0 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$register_clock -max 16.0 [get_ports {scan_in[8]}]
set_input_delay {*}$register_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$register_clock -max 16.0 [get_ports {scan_out[8]}]
set_output_delay {*}$register_clock -min 0.0 [get_ports {scan_out[8]}]
set_input_delay {*}$core_clock -max 5.0 [get_ports test_mode]
set_input_delay {*}$core_clock -min 0.0 [get_ports test_mode]

# test_mode is held at 0, as in the functional mode, because the bypass paths
# that it selects lead from the reset ports straight to the flops, and only
# the shift mode times them, at 20 MHz. Left free, it reached the unit clock
# gates through the reset bypass 5 ns after the mean clock arrival.
set_case_analysis 0 [get_ports test_mode]

# scan_en changes only between shift and capture, at the tester's pace, and
# both sign-off modes hold it constant, so no timed cycle launches from it.
# Counted from the mean clock arrival it would meet the clock gates' test
# pins, which the tree reaches 3 to 5 ns earlier, so its setup is left out.
# Hold stays, so that the shift paths that it selects are repaired.
set_false_path -setup -from [get_ports scan_en]

# Resets
# Assertion is asynchronous and release goes through each domain's own
# synchronizer, so the ports keep only a bound of one period of their clock.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Register crossings
# req_level and ack_level pass two-stage synchronizers, and the held fields
# and rdata_hold are stable for at least two cycles of the receiving clock
# before they are sampled. We bound every crossing to one core period.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
