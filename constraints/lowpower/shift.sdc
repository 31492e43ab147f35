# diaspore_spmm power-recovery release, scan shift mode, in ps and fF

# Clocks
# The tester runs both clocks at 200 MHz from one source, phase aligned.
create_clock -name core_clk -period 5000 -waveform {0 2500} [get_ports core_clk]
create_clock -name cfg_clk -period 5000 -waveform {0 2500} [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram*}]

# Drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Test mode on
# scan_en is high for the whole shift, so every flop loads SI and every
# clock gate is held open by its test enable.
set_case_analysis 1 [get_ports scan_en]

# Loads
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set cfg_reference [at_mean_arrival cfg_clk]

# core_clk: streamer, reset and scan inputs
set core_inputs [get_ports {nz_data[*] nz_valid fill_data[*] fill_valid res_ready core_rst_n scan_en scan_in[*]}]
set_input_delay {*}$core_reference -max 2000 $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs

# core_clk: streamer and scan outputs
set core_outputs [get_ports {nz_ready fill_ready res_data[*] res_valid scan_out[*]}]
set_output_delay {*}$core_reference -max 2000 $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# cfg_clk: AXI4-Lite and reset inputs
set cfg_inputs [get_ports {axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready axi_araddr[*] axi_arvalid axi_rready cfg_rst_n}]
set_input_delay {*}$cfg_reference -max 2000 $cfg_inputs
set_input_delay {*}$cfg_reference -min 0 $cfg_inputs

# cfg_clk: AXI4-Lite responses and interrupt
set cfg_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid irq}]
set_output_delay {*}$cfg_reference -max 2000 $cfg_outputs
set_output_delay {*}$cfg_reference -min 0 $cfg_outputs
