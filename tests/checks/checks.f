// Checkers, then their binds
tests/checks/luf_crossbar_checks.sv
tests/checks/luf_sequencer_checks.sv
tests/checks/luf_stream_buffers_checks.sv
tests/checks/luf_unload_fifo_checks.sv
tests/checks/luf_unload_path_checks.sv
tests/checks/lu_bank_checks.sv
tests/checks/lu_update_checks.sv
tests/checks/binds.sv
