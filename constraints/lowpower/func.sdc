# diaspore_spmm power-recovery release, functional mode, in ps and fF

# Clocks
# Both clocks come from one source in the chip and are phase aligned at their
# ports (cfg_clk rises on every other core_clk edge), so they are left related
# and every crossing is timed as a single-cycle path of 1000 ps.
create_clock -name core_clk -period 1000 -waveform {0 500} [get_ports core_clk]
create_clock -name cfg_clk -period 2000 -waveform {0 1000} [get_ports cfg_clk]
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

# Test mode off
# scan_en is low in functional use, so every scan flop loads D and every
# clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# Loads
set_load 5 [get_ports {nz_ready fill_ready res_data[*] res_valid}]
set_load 10 [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid irq scan_out[*]}]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set cfg_reference [at_mean_arrival cfg_clk]

# core_clk: streamer inputs
set streamer_inputs [get_ports {nz_data[*] nz_valid fill_data[*] fill_valid res_ready}]
set_input_delay {*}$core_reference -max 400 $streamer_inputs
set_input_delay {*}$core_reference -min 0 $streamer_inputs

# core_clk: streamer outputs
set streamer_outputs [get_ports {nz_ready fill_ready res_data[*] res_valid}]
set_output_delay {*}$core_reference -max 450 $streamer_outputs
set_output_delay {*}$core_reference -min 0 $streamer_outputs

# core_clk: reset
set_input_delay {*}$core_reference -max 400 [get_ports core_rst_n]
set_input_delay {*}$core_reference -min 0 [get_ports core_rst_n]

# core_clk: scan ports
# The chains are idle in functional mode. Their ends still bound a path
# (scan_in to the first SI pin, the last flop to scan_out), so they get half
# a core period, which the tester does not use.
set_input_delay {*}$core_reference -max 500 [get_ports scan_in[*]]
set_input_delay {*}$core_reference -min 0 [get_ports scan_in[*]]
set_output_delay {*}$core_reference -max 500 [get_ports scan_out[*]]
set_output_delay {*}$core_reference -min 0 [get_ports scan_out[*]]

# cfg_clk: AXI4-Lite slave and reset
set axi_inputs [get_ports {axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready axi_araddr[*] axi_arvalid axi_rready cfg_rst_n}]
set_input_delay {*}$cfg_reference -max 1000 $axi_inputs
set_input_delay {*}$cfg_reference -min 0 $axi_inputs

# cfg_clk: AXI4-Lite responses and interrupt
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid irq}]
set_output_delay {*}$cfg_reference -max 1000 $axi_outputs
set_output_delay {*}$cfg_reference -min 0 $axi_outputs
