// Checker binds

bind luf_crossbar luf_crossbar_checks u_checks (.*);

bind luf_sequencer luf_sequencer_checks #(.EDGE_BROADCAST(EDGE_BROADCAST)) u_checks (.*);

bind luf_stream_buffers luf_stream_buffers_checks u_checks (
  .clk(clk),
  .rst_n(rst_n),
  .take_write({g_buffer[1].take_write, g_buffer[0].take_write}),
  .take_read({g_buffer[1].take_read, g_buffer[0].take_read})
);

bind luf_unload_fifo luf_unload_fifo_checks #(.DEPTH(DEPTH)) u_checks (.*);

bind luf_unload_path luf_unload_path_checks u_checks (.*);

bind lu_bank lu_bank_checks u_checks (
  .clk(clk),
  .rst_n_q(rst_n_q),
  .update_read_hit({g_macro[7].update_read_hit, g_macro[6].update_read_hit, g_macro[5].update_read_hit, g_macro[4].update_read_hit,
                    g_macro[3].update_read_hit, g_macro[2].update_read_hit, g_macro[1].update_read_hit, g_macro[0].update_read_hit}),
  .update_write_hit({g_macro[7].update_write_hit, g_macro[6].update_write_hit, g_macro[5].update_write_hit, g_macro[4].update_write_hit,
                     g_macro[3].update_write_hit, g_macro[2].update_write_hit, g_macro[1].update_write_hit, g_macro[0].update_write_hit}),
  .primary_hit({g_macro[7].primary_hit, g_macro[6].primary_hit, g_macro[5].primary_hit, g_macro[4].primary_hit,
                g_macro[3].primary_hit, g_macro[2].primary_hit, g_macro[1].primary_hit, g_macro[0].primary_hit}),
  .secondary_hit({g_macro[7].secondary_hit, g_macro[6].secondary_hit, g_macro[5].secondary_hit, g_macro[4].secondary_hit,
                  g_macro[3].secondary_hit, g_macro[2].secondary_hit, g_macro[1].secondary_hit, g_macro[0].secondary_hit}),
  .write_hit({g_macro[7].write_hit, g_macro[6].write_hit, g_macro[5].write_hit, g_macro[4].write_hit,
              g_macro[3].write_hit, g_macro[2].write_hit, g_macro[1].write_hit, g_macro[0].write_hit})
);

bind lu_update lu_update_checks u_checks (.*);
