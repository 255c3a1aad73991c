# ONE CORNER
# Each corner is reported in a session of its own, as sign-off does.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set flavour [dict get {slow SS fast FF} $corner]
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,R,SL}VT_${flavour}_nldm_2*.lib*]] {
  read_liberty $library
}
read_liberty $::env(LANE_VIEWS)/ime_lane_${corner}.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
set ::clock_tree_built [regexp {^[4-6]_} $::env(STAGE)]
read_sdc $::env(PROJECT_ROOT)/constraints/ime_top_$::env(MODE).sdc
source $platform/setRC.tcl

# PARASITICS
# Routed stages are extracted, and the global route is estimated from its
# own routes. Earlier ones are estimated from placement, with the clock
# wires on M5 as in the clock tree stage.
# Timed straight after the extraction, clock nets read less than half the
# capacitance that the same parasitics give once written and read back, so
# they are read back.
if {[regexp {^(5_2|5_3|5_route|6_)} $::env(STAGE)]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $::env(RESULTS_DIR)/$::env(STAGE)_$::env(MODE)_$corner.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
} elseif {[regexp {^5_1} $::env(STAGE)]} {
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# WORST SLACK BY CLOCK
foreach delay {max min} {
  set worst {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set clock [get_property $path endpoint_clock]
    set clock_name [expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}]
    set slack [get_property $path slack]
    if {![dict exists $worst $clock_name] || $slack < [lindex [dict get $worst $clock_name] 0]} {
      dict set worst $clock_name [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  dict for {clock_name entry} $worst {
    puts [format "%s %s %-10s worst slack %8.1f ps at %s" $corner [expr {$delay eq "max" ? "setup" : "hold "}] $clock_name {*}$entry]
  }
}
puts "$corner tns setup [format %.1f [total_negative_slack -max]] hold [format %.1f [total_negative_slack -min]]"
report_check_types -max_slew -max_capacitance -max_fanout -violators

report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 2 -digits 1

# CLOCK TREE
if {$::clock_tree_built && $::env(MODE) eq "func"} {
  set ::env(LANE_LIB) $::env(LANE_VIEWS)/ime_lane_${corner}.lib
  source $::env(PROJECT_ROOT)/flow/ime_top/clock_report.tcl
}
