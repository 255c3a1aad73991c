# RX_CLK TO CLK_CORE
# Gray write pointer, overflow flag, flush reply and the receive reset state
# enter two-flop synchronizers. The bound keeps the pointer bits within one
# core period of each other.
set core_sync_inputs [get_pins -hierarchical {
  *u_write_pointer_sync*sync_stage1*/D
  *u_overflow_sync*sync_stage1*/D
  *u_flush_ack_sync*sync_stage1*/D
  *u_rx_reset_state_sync*sync_stage1*/D
}]
set_max_delay 800 -ignore_clock_latency -from [get_clocks rx_clk] -to $core_sync_inputs
set_false_path -hold -from [get_clocks rx_clk] -to $core_sync_inputs

# FIFO storage is read only after the write pointer that covers the word has
# crossed, so the read mux into clk_core is a qualified crossing.
set fifo_storage [get_cells -hierarchical *u_cdc_fifo*storage*]
set_max_delay 800 -ignore_clock_latency -from $fifo_storage -to [get_clocks clk_core]
set_false_path -hold -from $fifo_storage -to [get_clocks clk_core]

# CLK_CORE TO RX_CLK
# Gray read pointer and the flush request enter two-flop synchronizers.
set receive_sync_inputs [get_pins -hierarchical {
  *u_read_pointer_sync*sync_stage1*/D
  *u_flush_sync*sync_stage1*/D
}]
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_core] -to $receive_sync_inputs
set_false_path -hold -from [get_clocks clk_core] -to $receive_sync_inputs
