create_clock -name core_clk -period 1000 [get_ports clk]
create_clock -name axil_clk -period 2000 [get_ports axil_clk]
