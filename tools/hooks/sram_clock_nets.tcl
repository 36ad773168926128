# Hold the SRAM clock nets to M5
set_net_routing -layers M5 [get_nets $::sram_clock_nets]
