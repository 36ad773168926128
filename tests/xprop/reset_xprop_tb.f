// Options
--timescale 1ns/1ps

// Kit cell models
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

// RTL, package first
rtl/aksu_pkg.sv
rtl/aksu_clock_gate.sv
rtl/aksu_reset_sync.sv
rtl/aksu_sync.sv
rtl/lu_sram_256x64.sv
rtl/luf_sram_256x128.sv
rtl/lu_fma.sv
rtl/lu_candidate.sv
rtl/lu_update.sv
rtl/lu_bank.sv
rtl/luf_recip_digit.sv
rtl/luf_recip.sv
rtl/luf_pivot_select.sv
rtl/luf_crossbar.sv
rtl/luf_load_path.sv
rtl/luf_unload_fifo.sv
rtl/luf_unload_path.sv
rtl/luf_stream_buffers.sv
rtl/luf_sequencer.sv
rtl/luf_regfile.sv
rtl/luf_opnd_pipe.sv
rtl/aksu_luf.sv

// SRAM models
tb/macros/fakeram_256x64.sv
tb/macros/fakeram_256x128.sv

// Testbench
tests/xprop/reset_xprop_tb.sv
