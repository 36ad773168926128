# Aksu-LUF top, scan shift mode for place and route, 1,000 MHz grade

# Times in ps, loads in fF.

# Clocks
# The tester runs both clocks at 10 ns with aligned edges.
create_clock -name core_clk -period 10000 [get_ports clk]
create_clock -name axil_clk -period 10000 [get_ports axil_clk]

# Margins
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Test controls
# scan_en is left free here, unlike in sign-off, because a clock gate whose
# test enable is held high passes no edge in the timer, and the registers
# behind it would then go without hold repair. It is timed as a scan input.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axil_outside [at_mean_arrival axil_clk]

# Scan chains
set_input_delay {*}$core_outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# Functional ports
# The tester holds or ignores these ports during shift, so they have no
# budget in this mode. They are bounded to one shift cycle instead, so that
# they stay timed, hold included.
set functional_in [get_ports {ld_valid ld_data[*] ul_ready opnd_in[*]}]
set functional_out [get_ports {ld_ready ul_valid ul_data[*] opnd_out[*]}]
set axil_in [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*] axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set axil_out [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid axil_rdata[*] axil_rresp[*] axil_irq}]
set_input_delay {*}$core_outside 0 $functional_in
set_output_delay {*}$core_outside 0 $functional_out
set_input_delay {*}$axil_outside 0 $axil_in
set_output_delay {*}$axil_outside 0 $axil_out
set_max_delay 10000 -from [concat $functional_in $axil_in]
set_max_delay 10000 -to [concat $functional_out $axil_out]

# Reset pins
# Both pins are asynchronous and enter two-stage synchronizers, so the path
# to the first stage is bounded to one clock period and has no hold check.
# The input delay of zero only gives the bound an edge to count from. Clock
# latency is left out because the pin has no clock of its own.
set_input_delay -clock core_clk 0 [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay -clock axil_clk 0 [get_ports axil_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports axil_rst_n]
set_false_path -hold -from [get_ports axil_rst_n]
