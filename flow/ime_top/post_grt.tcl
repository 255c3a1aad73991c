# REPAIR ON THE GLOBAL ROUTES
# On the routed closure top, long nets of the scoreboard, the release path
# and the scan enables came out up to 60% over the slew limit that repair on
# placement estimates had met, and the request intake lost 240 ps of setup
# between placement and routing. Slew, setup and hold are therefore
# repaired once more here, on the global routes' parasitics.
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

# The flow leaves scan_en free and times it against scan_clk, which both
# sign-off modes hold constant. Its hold checks at the SE pins are false in
# both. On the global routes the repair's worst endpoint stayed at a reset
# relay's SE pin (-139 ps) through 530 iterations, and its total had not
# moved for the last 20 when the stage was stopped, so they are left out of
# this pass, and the pass is bounded. The exception stays in this stage's
# constraints, which the later stages only report with; the ECO rounds and
# sign-off read the modes' own.
set_false_path -hold -from [get_ports scan_en]
repair_hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 3 -max_iterations 300
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance
utl::info FLW 956 "Global route repair: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations left."

# The spine's guides go in last, so that no incremental pass writes over them.
source $::env(PROJECT_ROOT)/flow/ime_top/spine_route.tcl
