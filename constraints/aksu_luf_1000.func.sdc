# Aksu-LUF top, functional mode, 1,000 MHz grade

# Times in ps, loads in fF.

# Core clock
create_clock -name core_clk -period 1000 [get_ports clk]

# AXI4-Lite clock
# axil_clk is clk divided by two outside the tile with its rising edges
# aligned to clk, so the two clocks are related and every path between them
# is timed as an ordinary synchronous path.
create_clock -name axil_clk -period 2000 [get_ports axil_clk]

# Margins
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The stream buffer SRAMs have one typical view for every corner, so they
# take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Test controls
# Both are tied low by the tile in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axil_outside [at_mean_arrival axil_clk]

# Panel streams
set stream_in [get_ports {ld_valid ld_data[*] ul_ready}]
set stream_out [get_ports {ld_ready ul_valid ul_data[*]}]
set_input_delay {*}$core_outside -max 400.5 $stream_in
set_input_delay {*}$core_outside -min 0 $stream_in
set_output_delay {*}$core_outside -max 400.5 $stream_out
set_output_delay {*}$core_outside -min 0 $stream_out

# Operand bus
set_input_delay {*}$core_outside -max 549 [get_ports {opnd_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {opnd_in[*]}]
set_output_delay {*}$core_outside -max 450 [get_ports {opnd_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {opnd_out[*]}]

# AXI4-Lite
set axil_in [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*] axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set axil_out [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid axil_rdata[*] axil_rresp[*] axil_irq}]
set_input_delay {*}$axil_outside -max 999 $axil_in
set_input_delay {*}$axil_outside -min 0 $axil_in
set_output_delay {*}$axil_outside -max 999 $axil_out
set_output_delay {*}$axil_outside -min 0 $axil_out

# Reset pins
# Both pins are asynchronous and enter two-stage synchronizers, so the path
# to the first stage is bounded to one period of its own clock and has no
# hold check. The input delay of zero only gives the bound an edge to count
# from. Clock latency is left out because the pin has no clock of its own.
set_input_delay -clock core_clk 0 [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay -clock axil_clk 0 [get_ports axil_rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports axil_rst_n]
set_false_path -hold -from [get_ports axil_rst_n]

# Scan data
# The tester drives and reads these ports only in shift mode, where their
# budgets apply. Here they are bounded to one cycle instead, so that they
# stay timed, hold included, without a budget of their own.
set_input_delay {*}$core_outside 0 [get_ports {scan_in[*]}]
set_max_delay 1000 -from [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside 0 [get_ports {scan_out[*]}]
set_max_delay 1000 -to [get_ports {scan_out[*]}]
