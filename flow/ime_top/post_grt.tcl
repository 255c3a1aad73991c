# REPAIR ON THE GLOBAL ROUTES
# On the routed closure top, long nets of the scoreboard, the release path
# and the scan enables came out up to 60% over the slew limit that repair on
# placement estimates had met, and the request intake lost 240 ps of setup
# between placement and routing. Slew and setup are therefore repaired once
# more here, on the global routes' parasitics (GRT_REPAIR, on by default).
#
# Hold is not: these parasitics hold the spine where the full route put it,
# on M4 and M5, not where spine_route.tcl has it drawn, and a hold pass here
# ran for over an hour without ending (2,263 endpoints, stalled at -30 ps on
# a synchronizer input after 1,917 buffers). Hold is repaired after the tree
# and on the routed top.
if {$::env(GRT_REPAIR)} {
  source $::env(PROJECT_ROOT)/flow/ime_top/port_buffers.tcl
  estimate_parasitics -global_routing
  set freed [free_port_buffers]
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
  hold_port_buffers $freed
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) -skip_last_gasp \
    -max_iterations $::env(CTS_SETUP_ITERATIONS) -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
  check_placement -verbose

  estimate_parasitics -global_routing
  report_tns -digits 1
  report_wns -digits 1
  report_check_types -max_slew -max_capacitance
  utl::info FLW 956 "Global route repair: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations left."
}

# The spine's guides go in last, so that no incremental pass writes over them.
source $::env(PROJECT_ROOT)/flow/ime_top/spine_route.tcl
