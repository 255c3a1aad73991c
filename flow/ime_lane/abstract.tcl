# ONE CORNER
# Each view is written in a session of its own: with several corners loaded,
# write_timing_model gives every view the slow clock-to-output.
set platform $::env(FLOW_HOME)/platforms/asap7
set flavour [dict get {slow SS typical TT fast FF} $::env(VIEW_CORNER)]
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,R,SL}VT_${flavour}_nldm_2*.lib*]] {
  read_liberty $library
}

read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
source $::env(PROJECT_ROOT)/flow/ime_lane/parasitics.tcl

# A routed source has its extracted SPEF, read ahead of the constraints so
# that the port budgets see the routed tree.
set spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
if {[file exists $spef]} {
  read_spef $spef
}
set ::clock_tree_built [regexp {^[4-6]_} $::env(VIEW_SOURCE)]
read_sdc $::env(PROJECT_ROOT)/constraints/ime_lane_flow.sdc
if {![file exists $spef]} {
  estimate_parasitics -placement
}

# VIEWS
# The views come from the flow constraints, which time clk_core, rx_clk and
# scan_clk together, so that one view serves both modes of the top.
set_clock_latency -source 0 [all_clocks]

# The clk_core pin sees the edge of the top's tap buffer beside it, as
# measured on the top's spine at global route (ps). A driving cell would be
# counted into every arc of the view instead.
set_input_transition [dict get {slow 18 typical 13 fast 11} $::env(VIEW_CORNER)] [get_ports clk_core]
set view $::env(VIEW_DIR)/ime_lane_$::env(VIEW_CORNER).lib
write_timing_model -library_name ime_lane_$::env(VIEW_CORNER) $view

# INPUT EDGE LIMIT
# The view's arcs are scalars, characterized with a sharp edge at each input
# pin, so a slower edge there costs the lane's first cells delay that the
# view does not show: on the top's fourth ECO pass, a 909 ps edge at a key pin
# of lane 7 left flat timing at -70.4 ps inside the lane where the view's
# check at the pin passed. Each input pin therefore carries the
# specification's limit on the edge at a lane input pin (VIEW_INPUT_SLEW ps,
# 150 by default) as its max_transition, so that the top's repair and
# sign-off hold the edge to the range in which the view stands. The same
# figure goes into every corner's view: the limit is the specification's at
# SS, and at the faster corners the same edge costs the lane's cells less.
set input_slew [expr {[info exists ::env(VIEW_INPUT_SLEW)] ? $::env(VIEW_INPUT_SLEW) : 150}]
set f [open $view]
set text [read $f]
close $f
set inputs [regsub -all {(\n(\s*)direction : input;)} $text "\\1\n\\2max_transition : $input_slew;" text]
set pins [regexp -all {\n\s*pin\(} $text]
if {$inputs == 0 || [regexp -all {direction : input;} $text] != $inputs} {
  error "view $view: the input edge limit went onto $inputs pins"
}
set f [open $view w]
puts -nonewline $f $text
close $f
puts "view $view: max_transition $input_slew ps on $inputs of $pins pins"
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/ime_lane.lef
}
