# SLOW CORNER
set platform $::env(FLOW_HOME)/platforms/asap7
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,R,SL}VT_SS_nldm_2*.lib*]] {
  read_liberty $library
}
if {[info exists ::env(EXTRA_SLOW_LIBS)]} {
  foreach library $::env(EXTRA_SLOW_LIBS) {
    read_liberty $library
  }
}

read_db $::env(RESULTS_DIR)/$::env(STAGE).odb

# The port budgets follow the tree once it exists.
set ::clock_tree_built [regexp {^[4-6]_} $::env(STAGE)]
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(LEVEL)_$::env(MODE).sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# CONSTRAINT CHECK
check_setup -verbose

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
    puts [format "%s %-10s worst slack %8.1f ps at %s" [expr {$delay eq "max" ? "setup" : "hold "}] $clock_name {*}$entry]
  }
}
report_tns
report_wns

# RECEIVE PIN TO CAPTURE FLOP
# Data delay from each receive pin to its capture flops, as a first look at
# the pin-to-D spread before the tree exists.
set receive_ports [get_ports -quiet {rx*dq* rx*sb*}]
if {$::env(MODE) eq "func" && [llength $receive_ports]} {
  set shortest 1e9
  set longest 0
  foreach path [find_timing_paths -from $receive_ports -path_delay max -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set points [get_property $path points]
    set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set shortest [expr {min($shortest, $delay)}]
    set longest [expr {max($longest, $delay)}]
  }
  puts [format "receive pin to D: %.1f to %.1f ps, spread %.1f ps" $shortest $longest [expr {$longest - $shortest}]]
}

# CLOCK TREE
# Capture spread counts each capture flop's active edge, the falling ones
# half a receive period later.
if {$::clock_tree_built} {
  foreach clock [all_clocks] {
    report_clock_latency -clock $clock
  }
  set capture_pins [get_pins -quiet -hierarchical {*capture_rise*/CLK *capture_fall*/CLK}]
  if {$::env(MODE) eq "func" && [llength $capture_pins]} {
    set half_period [expr {[get_property [get_clocks rx_clk] period] / 2}]
    set earliest 1e9
    set latest -1e9
    foreach pin $capture_pins {
      if {[string match *capture_fall* [get_full_name $pin]]} {
        set arrival [expr {[get_property $pin arrival_max_fall] - $half_period}]
      } else {
        set arrival [get_property $pin arrival_max_rise]
      }
      set earliest [expr {min($earliest, $arrival)}]
      set latest [expr {max($latest, $arrival)}]
    }
    puts [format "capture clock arrival: %.1f to %.1f ps, spread %.1f ps" $earliest $latest [expr {$latest - $earliest}]]
  }
}

# WORST PATHS
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
