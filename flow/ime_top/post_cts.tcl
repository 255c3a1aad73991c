# CLOCK MUX COPIES
# A copy of a clock mux (clone_*) that the builder did not reach drove 221
# cfg_clk registers with no tree (508 ps at their clock pins in shift mode).
# A copy still driving registers directly gets a tree of its own here,
# before the balance.
set mux_copy_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clone*clock_mux/u_mux [$inst getName]]} {
    set copy_net [[$inst findITerm Y] getNet]
    if {[llength [$copy_net getITerms]] > 16} {
      lappend mux_copy_nets [$copy_net getName]
    }
  }
}
if {[llength $mux_copy_nets]} {
  clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
    -root_buf [lindex $::env(CTS_BUF_LIST) end] -no_insertion_delay -clk_nets $mux_copy_nets
  utl::info FLW 925 "Clock mux copies given a tree: $mux_copy_nets."
}

# LONG CLOCK ROOTS
# The builder's own repair of long clock wires is off (clock_spine.tcl), so
# the roots of the scan_clk tree and of the cfg_clk mux copies, which run
# from their port buffers across the die, are repaired here. At 250 um no
# spine segment is touched: on the spine build's tree this buffered four
# nets of the scan_clk and cfg_clk trees and none of the spine's.
repair_clock_nets -max_wire_length 250

source $::env(PROJECT_ROOT)/flow/ime_top/bank_clocks.tcl
source $::env(PROJECT_ROOT)/flow/ime_top/clock_balance.tcl
if {[info exists ::env(CLOCK_LEAF_BALANCE)] && $::env(CLOCK_LEAF_BALANCE)} {
  source $::env(PROJECT_ROOT)/flow/ime_top/leaf_balance.tcl
}

# PORT BUDGETS ON THE BUILT TREE
# The budgets count from the mean clock arrival at the registers, which only
# exists once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME)_flow.sdc
estimate_parasitics -placement

# TIMING REPAIR
# Setup repair is bounded by CTS_SETUP_ITERATIONS, because on the frozen
# netlist it found nothing after about 550 iterations and went on circling for
# another 600. Hold is repaired also on endpoints that miss setup, with
# buffers up to CTS_HOLD_BUFFER_PERCENT of the cells: past about 3,400
# buffers, 5,800 more took hold TNS only from -9.2 to -6.7 ns.
if {$::env(CTS_REPAIR_SETUP)} {
  repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) -skip_last_gasp \
    -max_iterations $::env(CTS_SETUP_ITERATIONS) -verbose
}
# Slew and capacitance are repaired once more on the built tree. The
# test_mode net to the copies of the clock muxes otherwise keeps slews near
# 1.9 ns.
source $::env(PROJECT_ROOT)/flow/ime_top/port_buffers.tcl
set freed [free_port_buffers]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
hold_port_buffers $freed

# HOLD
# The repair may give up setup where an endpoint misses both.
repair_hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations \
  -max_buffer_percent $::env(CTS_HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose

# SUPPLIES
# The tree, the balance and repair have added cells since the grid was built.
# global_connect skips cells marked dont_touch, which the port buffers are,
# so they are freed for it and marked again.
set held_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held_cells $inst
  }
}
global_connect
foreach inst $held_cells {
  $inst setDoNotTouch 1
}
