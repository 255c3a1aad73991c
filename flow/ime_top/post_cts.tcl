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
# Global routing repairs nothing here, so slew and capacitance are repaired
# once more on the built tree. The test_mode net to the copies of the clock
# muxes otherwise keeps slews near 1.9 ns.
repair_design -verbose

# The repairer stops with RSZ-0060 at the buffer limit, which is expected
# here, so the stage goes on with what it has inserted.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations \
  -max_buffer_percent $::env(CTS_HOLD_BUFFER_PERCENT) -verbose} message]} {
  utl::warn FLW 919 "Hold repair stopped: $message"
}
detailed_placement
check_placement -verbose

# SUPPLIES
# The tree, the balance and repair have added cells since the grid was built.
global_connect
