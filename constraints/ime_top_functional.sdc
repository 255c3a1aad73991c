# CLK_CORE
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# CFG_CLK
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# RX0_CLK TO RX7_CLK
# Each lane's data is valid 300 ps either side of each forwarded edge at the
# pins, so both edges are budgeted against the clock at the pin.
for {set lane 0} {$lane < 8} {incr lane} {
  create_clock -name rx${lane}_clk -period 2500 [get_ports rx${lane}_clk]
  set_clock_uncertainty -setup 50 [get_clocks rx${lane}_clk]
  set_clock_uncertainty -hold 8 [get_clocks rx${lane}_clk]

  set receive_data [get_ports "rx${lane}_dq[*] rx${lane}_sb[*]"]
  set_input_delay -clock rx${lane}_clk -max 950 $receive_data
  set_input_delay -clock rx${lane}_clk -min 300 $receive_data
  set_input_delay -clock rx${lane}_clk -clock_fall -max 950 -add_delay $receive_data
  set_input_delay -clock rx${lane}_clk -clock_fall -min 300 -add_delay $receive_data
}

# REQUEST BUS AND AXI
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]

set core_inputs [get_ports {req_valid req_lane[*] req_addr[*] req_id[*] req_slot axi_rready}]
set_input_delay {*}$core_arrival -max 450 $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs

set core_outputs [get_ports {req_ready[*] axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast}]
set_output_delay {*}$core_arrival -max 400 $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

# REGISTER PORT AND INTERRUPT
set cfg_arrival [at_mean_arrival cfg_clk]

set cfg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$cfg_arrival -max 5000 $cfg_inputs
set_input_delay {*}$cfg_arrival -min 0 $cfg_inputs

set cfg_outputs [get_ports {reg_ack reg_rdata[*] irq}]
set_output_delay {*}$cfg_arrival -max 4500 $cfg_outputs
set_output_delay {*}$cfg_arrival -min 0 $cfg_outputs

# RESETS
# The resets are asserted asynchronously. At this level they reach the reset
# synchronizers, the gates that drop req_ready, axi_rvalid and reg_ack, and
# the lanes' rx reset pins, so they get a bound instead of a clocked budget and
# no hold check.
set reset_ports [get_ports {core_rst_n cfg_rst_n rx*_rst_n}]
set_max_delay 800 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# The relayed core reset enters each lane's own reset synchronizers, in
# clk_core and in rx_clk, so it keeps the same bound. Into rx_clk it is a
# crossing and has no hold check. Lane N's core_rst_n pin is driven by
# u_reset_relay_region<N> alone, and the paths are named through the pin,
# because the relay also resets the top's own registers of its region, and the
# flow's scan swap rebuilds the relay registers after this file is read. The
# pin is a leaf where the lane is a block. Where the lane is read as a netlist
# (flat timing) it is a module pin, and the leaf pins that it drives inside the
# lane are named instead, which carry exactly the same paths.
proc lane_reset_pins {lane} {
  set pin [get_pins -quiet $lane/core_rst_n]
  if {$pin eq "" || ![get_property $pin is_hierarchical]} {
    return $pin
  }
  set loads {}
  foreach load [get_pins -quiet -of_objects [get_nets -quiet $lane/core_rst_n]] {
    if {![get_property $load is_hierarchical] && [get_property $load direction] eq "input"
        && [string match $lane/* [get_full_name $load]]} {
      lappend loads $load
    }
  }
  return $loads
}

set lane_core_resets {}
for {set lane 0} {$lane < 8} {incr lane} {
  set relay [get_cells -quiet -hierarchical u_reset_relay_region${lane}*]
  set pins [lane_reset_pins u_lane$lane]
  if {![llength $relay] || ![llength $pins]} {
    error "relay exception: u_reset_relay_region$lane or the core reset of u_lane$lane not found"
  }
  lappend lane_core_resets {*}$pins
}
# The relayed core reset keeps the reset bound into the lanes' synchronizers.
# The lane's views carry no hold arc at its reset pins, so no hold check
# into rx_clk is left to cut.
set_max_delay 800 -ignore_clock_latency -through $lane_core_resets

# req_ready, axi_rvalid and reg_ack drop as their reset is asserted, through a
# gate on the raw reset. A bound to these ports would also take off their
# clocked output budgets, so the assertion path is left to the gate placed at
# the port.
set_false_path -from $reset_ports -to [get_ports {req_ready[*] axi_rvalid reg_ack}]

# KEY LOAD
# The key relay's words (key_relay_cipher_q and key_relay_hash_q, which
# synthesis names after the key_load_cipher and key_load_hash nets that they
# drive) feed only the lanes' key copies, which load them only while
# key_load_valid is 1. The load strobe passes one register more than the
# words, so the words change only in the cycle after the committed key does,
# and never in the cycle before a load: the top-level bench asserts this at
# every clk_core edge (see the specification, Key shadow and commit). Their
# paths into the lanes therefore have two cycles for setup; hold stays at the
# launching edge.
set key_relay [get_cells -quiet {key_load_cipher* key_load_hash*}]
if {[llength $key_relay] != 192} {
  error "key load exception: [llength $key_relay] key relay registers found, 192 expected"
}
set_multicycle_path 2 -setup -from $key_relay
set_multicycle_path 1 -hold -from $key_relay
