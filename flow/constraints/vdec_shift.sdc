# vdec scan shift mode

# Core clock
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 1.5 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Register port clock
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]
set_clock_uncertainty -setup 1.5 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# Test ports
# Every flop shifts, every clock gate is open and each domain's reset comes
# straight from its port.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets inactive for the whole shift, since in test
# mode each port drives its domain's reset pins directly and a pulse would
# clear the chains. Their removal checks from the ports therefore do not
# apply in this mode.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports reg_rst_n]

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

# Core domain ports, at 40% of the period
set core_in [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tuser[*] s_axis_tvalid pix_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_out [get_ports {s_axis_tready pix_data[*] pix_valid pix_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 20.0 $core_in
set_input_delay {*}$core_clock -min 0.0 $core_in
set_output_delay {*}$core_clock -max 20.0 $core_out
set_output_delay {*}$core_clock -min 0.0 $core_out

# Register domain ports, at 40% of the period
set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[8]}]
set register_out [get_ports {reg_ack reg_rdata[*] scan_out[8]}]
set_input_delay {*}$register_clock -max 20.0 $register_in
set_input_delay {*}$register_clock -min 0.0 $register_in
set_output_delay {*}$register_clock -max 20.0 $register_out
set_output_delay {*}$register_clock -min 0.0 $register_out

# Test ports, which reach both domains but count from clk
set test_in [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -max 20.0 $test_in
set_input_delay {*}$core_clock -min 0.0 $test_in

# Register crossings
# No chain crosses between the domains, and the functional crossings pass
# the same synchronizers as in the functional mode. We bound them to one
# period of the shift clock.
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
