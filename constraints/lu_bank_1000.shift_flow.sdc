# lu_bank scan shift mode, layout flow, 1,000 MHz grade

# Core clock, slowed for shift
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM Liberty has a single typical view for every corner, so its
# instances take twice the derate of the kit's cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Leave scan_en free here. A clock gate whose test enable is held at 1
# passes no edge in the timer, so the registers behind it would go
# untimed and unrepaired. Sign-off holds scan_en at 1.
set_case_analysis 1 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Functional ports keep their budgets of the functional mode, counted from
# the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Reset and command from the sequencer
set_input_delay {*}$outside -max 750 [get_ports {rst_n cmd_*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n cmd_*}]

# Crossbar in and pivot broadcast
set_input_delay {*}$outside -max 750 [get_ports {xin_* piv_*}]
set_input_delay {*}$outside -min 0 [get_ports {xin_* piv_*}]

# Crossbar out, pivot candidate and status
set_output_delay {*}$outside -max 750 [get_ports {xout_* cand_* sts_*}]
set_output_delay {*}$outside -min 0 [get_ports {xout_* cand_* sts_*}]

# Scan chains and enable, with the tester's budget of 4.0 ns each way
set_input_delay {*}$outside -max 4000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
