# The flow reads a copy of this file from its results folder, and sign-off
# reads it from the project root.
set constraints [expr {[info exists ::env(PROJECT_ROOT)] ? "$::env(PROJECT_ROOT)/constraints" : "constraints"}]

# MODE
# Shift mode: the clock muxes pass scan_clk to every register.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# The receive clocks are held low while the tester shifts.
set_case_analysis 0 [get_ports {rx*_clk}]

source $constraints/ime_top_common.sdc
source $constraints/ime_top_scan.sdc

# OTHER PORTS
# Every register runs on scan_clk here, so the data ports are held to the
# tester's budget on that clock too.
set shift_inputs [get_ports {rx*_dq[*] rx*_sb[*] req_valid req_lane[*] req_addr[*] req_id[*] req_slot
  axi_rready reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$scan_arrival -max 2000 $shift_inputs
set_input_delay {*}$scan_arrival -min 0 $shift_inputs

# RESETS
# The tester changes the resets only between shifts, never while one runs:
# the scan shift simulation shifts with them asserted (entry after a failed
# line, the integration notes' test-mode entry order) and with them released,
# and checks in every shift that they do not change. They are held at one
# value here, released. Either value leaves the chains' paths as they are:
# the registers on the chains take their reset through D, which scan_en
# deselects, and the synchronizers' own flops are on no chain, behind the
# test-mode bypass. Timed as data on scan_clk instead, they read hold and
# removal misses of up to -275 ps at SS in flat timing, at the lanes'
# receive reset synchronizers and at D pins behind them, whose shift clock
# arrives about 370 ps after the mean arrival that the tester's budget is
# taken from; the lanes' views carry no arc for a reset pin.
set_case_analysis 1 [get_ports {core_rst_n cfg_rst_n rx*_rst_n}]

# The receive, request and AXI ready inputs reach only D pins of scan flops,
# here and in the lanes, and scan_en deselects every D pin while the tester
# shifts. The tester holds them low meanwhile, so their checks against
# scan_clk leave this mode. The register port's inputs also reach the key
# shadow, which is not on a chain, so they keep their checks. make
# check-shift-inputs proves the fan-out on the layout.
set_case_analysis 0 [get_ports {rx*_dq[*] rx*_sb[*] req_valid req_lane[*] req_addr[*] req_id[*] req_slot axi_rready}]

# SCAN FLOP DATA PINS IN THE LANES
# With SE at 1 a scan flop's next state is !SI alone, because the cells'
# function, (!D * !SE) + (!D * !SI) + (SE * !SI), reduces to !SI. No D pin is
# sampled in this mode, so where the lanes are read as netlists (flat timing)
# their D pins' checks against scan_clk, between each lane's clk_core and
# rx_clk trees, leave this mode. Where a lane is a block no such pin is seen.
set lane_scan_flops {}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*" *] {
  if {[string match u_lane* [get_full_name $cell]]} {
    lappend lane_scan_flops $cell
  }
}
if {[llength $lane_scan_flops]} {
  set_false_path -to [get_pins -of_objects $lane_scan_flops -filter "lib_pin_name == D"]
}

set shift_outputs [get_ports {req_ready[*] axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast
  reg_ack reg_rdata[*] irq}]
set_output_delay {*}$scan_arrival -max 2000 $shift_outputs
set_output_delay {*}$scan_arrival -min 0 $shift_outputs
