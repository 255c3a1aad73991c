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
#
# The installed global router can stop inside these repairs with GRT-0183
# (heap underflow in its 3D maze, a fault fixed upstream after this
# release; see the reports "GRT: heap underflow during 3D maze routing" and
# "Underflow error after antenna repair"). A retry in the same session fails
# on GRT-0171, since the router's state is then broken. A stop therefore
# ends this session: the cells that the repair had placed are legalized,
# the database is written as 5_1_grt_repair_stopped.odb with the message in
# 5_1_grt_repair_stopped.txt, and make top-grt routes that database again in
# a session of its own without the repair (top.mk). Slew and setup left
# over are repaired on the routed top by the routed ECO stage.
proc grt_repair_stopped {message} {
  utl::warn FLW 979 "The repair on the global routes stopped: $message"
  detailed_placement
  check_placement -verbose
  write_db $::env(RESULTS_DIR)/5_1_grt_repair_stopped.odb
  set f [open $::env(RESULTS_DIR)/5_1_grt_repair_stopped.txt w]
  puts $f $message
  close $f
  utl::info FLW 980 "Database written as 5_1_grt_repair_stopped.odb; this session ends without 5_1_grt.odb."
  exit 1
}

if {$::env(GRT_REPAIR)} {
  source $::env(PROJECT_ROOT)/flow/ime_top/port_buffers.tcl
  estimate_parasitics -global_routing
  set freed [free_port_buffers]
  set stopped [catch {
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
  } message]
  hold_port_buffers $freed
  if {$stopped} {
    grt_repair_stopped $message
  }
  if {[catch {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) -skip_last_gasp \
      -max_iterations $::env(CTS_SETUP_ITERATIONS) -verbose
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
  } message]} {
    grt_repair_stopped $message
  }
  check_placement -verbose

  estimate_parasitics -global_routing
  report_tns -digits 1
  report_wns -digits 1
  report_check_types -max_slew -max_capacitance
  utl::info FLW 956 "Global route repair: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations left."
} else {
  # Without the repair (GRT_REPAIR=0, or the second session after a stop),
  # the figures on the global routes are reported as they stand.
  report_tns -digits 1
  report_wns -digits 1
  utl::info FLW 981 "No repair on the global routes: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations on their parasitics."
}

# The spine's guides go in last, so that no incremental pass writes over them.
source $::env(PROJECT_ROOT)/flow/ime_top/spine_route.tcl
