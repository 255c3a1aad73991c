# CFG_CLK TO CLK_CORE
# The access request enters a two-flop synchronizer.
set core_sync_inputs [get_pins -hierarchical *u_core_registers*u_request_sync*sync_stage1*/D]
set_max_delay 800 -ignore_clock_latency -from [get_clocks cfg_clk] -to $core_sync_inputs
set_false_path -hold -from [get_clocks cfg_clk] -to $core_sync_inputs

# Address, write data and the key shadow are held while the request is high
# or a commit is pending, so the core side reads them as a qualified crossing.
# Synthesis names these flops after the module outputs that they drive.
set cfg_held [get_cells -hierarchical {
  *u_register_port*core_write*
  *u_register_port*core_address*
  *u_register_port*key_shadow_*
}]
set_max_delay 800 -ignore_clock_latency -from $cfg_held -to [get_clocks clk_core]
set_false_path -hold -from $cfg_held -to [get_clocks clk_core]

# CLK_CORE TO CFG_CLK
# Acknowledge, ready and the interrupt level enter two-flop synchronizers.
set cfg_sync_inputs [get_pins -hierarchical {
  *u_register_port*u_acknowledge_sync*sync_stage1*/D
  *u_register_port*u_ready_sync*sync_stage1*/D
  *u_register_port*u_irq_sync*sync_stage1*/D
}]
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_core] -to $cfg_sync_inputs
set_false_path -hold -from [get_clocks clk_core] -to $cfg_sync_inputs

# Read data is held while the acknowledge is high, so the register port takes
# it as a qualified crossing. Synthesis names these flops after the module
# outputs that they drive.
set core_held [get_cells -hierarchical *u_core_registers*core_read_data*]
set_max_delay 800 -ignore_clock_latency -from $core_held -to [get_clocks cfg_clk]
set_false_path -hold -from $core_held -to [get_clocks cfg_clk]
