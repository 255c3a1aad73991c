# ROUTED ECO
# A round repairs the hold checks of one mode (ECO_MODE), because the two
# modes' port budgets cannot be read into one session.
set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS_DIR)
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "repair"}]

# DETAILED ROUTING
# The router runs in a session of its own (ECO_STEP route), without the
# timer's corners and parasitics, because it needs most of the memory that a
# top route takes even for a few thousand nets.
if {$step eq "route"} {
  read_db $results/5_2_route_eco_placed.odb
  read_guides $results/5_2_route_eco.guide
  set_routing_layers -signal M2-M7 -clock M4-M7
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
  check_antennas
  write_db $results/5_2_route.odb
  exit
}

# LIBRARIES
define_corners slow fast
foreach {corner flavour} {slow SS fast FF} {
  foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,R,SL}VT_${flavour}_nldm_2*.lib*]] {
    read_liberty -corner $corner $library
  }
  read_liberty -corner $corner $::env(LANE_VIEWS)/ime_lane_${corner}.lib
}

# The register file has a typical view only, which serves both corners. The
# timer skips a library name that it has read already, so the fast corner
# reads the copy that top-synth leaves under another name.
read_liberty -corner slow $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty -corner fast $::env(WORK_HOME)/fakeregfile_128x64_fast.lib

set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "shift"}]
read_db $results/5_2_route_eco_source.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Placement estimates go in first, so that the nets that repair creates or
# splits are estimated from placement. The SPEF then replaces them on every
# net that it names.
estimate_parasitics -placement

# A sign-off SPEF divides its hierarchy with '|', which also finds the clock
# mux clones whose own names hold a '/'.
set spef $results/5_2_route_eco_source.spef
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef -corner slow $spef
read_spef -corner fast $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/ime_top_$mode.sdc
set_dont_use $::env(DONT_USE_CELLS)

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7

# BEFORE
proc report_corners {} {
  foreach corner {slow fast} {
    puts "Worst slack by group, $corner corner"
    report_check_types -scenes $corner -max_delay -min_delay -format slack_only -digits 1
  }
  report_tns -max -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance
  utl::info FLW 926 "Slew violations: [sta::max_slew_violation_count], capacitance violations: [sta::max_capacitance_violation_count]."
}
report_corners

# NEW CELLS AND TOUCHED NETS
# Cells that kept their master are locked for the legalizer, so that only
# new and resized cells move. Nets of new, resized or moved cells then lose
# their detailed wires, so that the router draws them again to the pins as
# they now stand.
proc place_new_cells {block old_cells} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_cells $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $old_cells $name] 0] eq [$inst getMaster]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_cells $name]} {
      $inst setPlacementStatus [lindex [dict get $old_cells $name] 2]
    }
  }
  check_placement -verbose
}

proc release_touched_nets {block old_cells} {
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_cells $name]} {
      lassign [dict get $old_cells $name] master location
      if {$master eq [$inst getMaster] && $location eq [$inst getLocation]} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $touched]
}

set block [ord::get_db_block]
set old_cells {}
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getPlacementStatus]]
}

# SLEW
# The extracted wires leave long scoreboard and release nets over Liberty's
# 320 ps slew, which the estimates before routing did not show. repair_design
# takes them with a 10% margin, and once more with 40%, because it places its
# repeaters by placement estimates, which read these long nets' slews low. A
# second pass at 10% left them untouched.
global_route -start_incremental
repair_design -slew_margin 10 -verbose
place_new_cells $block $old_cells
release_touched_nets $block $old_cells
global_route -end_incremental

# SLEW AGAIN, THEN HOLD
# Hold repair runs without -allow_setup_violations, so that it takes no
# setup slack that an endpoint does not have to spare.
global_route -start_incremental
repair_design -slew_margin 40 -verbose
repair_timing -hold -hold_margin 10 -verbose
place_new_cells $block $old_cells
set touched [release_touched_nets $block $old_cells]
set added [expr {[llength [$block getInsts]] - [dict size $old_cells]}]
utl::info FLW 927 "Top ECO in $mode mode: $added cells added, $touched nets to route again."
global_route -end_incremental
global_connect

# AFTER, ESTIMATED
# The nets to be routed again are timed from placement estimates here, and
# the rest from the SPEF.
report_corners

write_guides $results/5_2_route_eco.guide
write_db $results/5_2_route_eco_placed.odb
