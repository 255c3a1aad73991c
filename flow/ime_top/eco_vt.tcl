# THRESHOLD ECO
# The last setup misses on the routed top are repaired by threshold swaps
# only (the same cell in another threshold keeps its outline and pins), so
# that no cell moves and no wire changes: the routing stays as it is and
# only the fill and the GDS are made again. It reads the routed database
# and the SPEF extracted from it, at the slow corner, in functional mode.
set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS_DIR)

define_corners slow
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,R,SL}VT_SS_nldm_2*.lib*]] {
  read_liberty -corner slow $library
}
read_liberty -corner slow $::env(LANE_VIEWS)/ime_lane_slow.lib
read_liberty -corner slow $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $results/5_2_route.odb
# The repairer wants wire values, though every net here is read from the
# SPEF and no wire is added.
source $platform/setRC.tcl

set spef $::env(ECO_SPEF)
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/ime_top_func.sdc
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
report_worst_slack -max -digits 1
report_tns -max -digits 1

# Port buffers keep their cell.
foreach inst [$block getInsts] {
  if {[string match *port_buffer* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
# The resizer's cell swaps call into the global router, which must hold a
# routing of the design: without one the session crashed (signal 11 in
# GlobalRouter::addDirtyNet). Its routing is not written.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_VT_MARGIN) -repair_tns 100 -match_cell_footprint \
  -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_last_gasp -verbose

# Nothing may have been added, removed or moved.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::error FLW 961 "Threshold ECO added $name."
  }
  lassign [dict get $before $name] master location
  if {$location ne [$inst getLocation]} {
    utl::error FLW 962 "Threshold ECO moved $name."
  }
  if {$master ne [[$inst getMaster] getName]} {
    # -match_cell_footprint alone let BUFx10 become BUFx12f, which is wider;
    # only a threshold swap keeps the cell's outline and pins.
    if {[regsub {_(L|R|SL)$} $master {}] ne [regsub {_(L|R|SL)$} [[$inst getMaster] getName] {}]} {
      utl::error FLW 966 "Threshold ECO changed $name from $master to [[$inst getMaster] getName], not only its threshold."
    }
    incr swapped
    utl::info FLW 963 "$name: $master to [[$inst getMaster] getName]."
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  utl::error FLW 964 "Threshold ECO removed cells."
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
utl::info FLW 965 "Threshold ECO: $swapped cells swapped, none moved."
write_db $results/5_2_route.odb
