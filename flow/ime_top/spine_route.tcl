# SPINE ON M6 AND M7
# The global router has one layer range for every clock net that drives no
# register, so the flow's pass routes the spine and the register trees'
# upper nets alike on M4 to M7. Held to M6 and M7 in that pass, the register
# trees overflowed there, and an incremental pass reroutes only nets whose
# pins moved. The spine nets are therefore routed alone in a session of
# their own with the clock range on M6 and M7, and their guides replace the
# flow's, so that the detailed router draws them there.
set step [expr {[info exists ::env(SPINE_STEP)] ? $::env(SPINE_STEP) : "replace"}]

proc spine_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_spine"} {
      lappend nets $net
    }
  }
  return $nets
}

# SPINE ALONE
if {$step eq "route"} {
  read_db $::env(SPINE_DATABASE)
  set block [ord::get_db_block]
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_SPINE_LAYERS)
  set names {}
  foreach net [spine_nets $block] {
    lappend names [$net getName]
  }
  set_nets_to_route $names
  global_route -verbose
  set f [open $::env(SPINE_GUIDES) w]
  foreach net [spine_nets $block] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set via_layer [$guide getViaLayer]
      puts $f [list [$net getName] [[$guide getLayer] getName] \
        [expr {$via_layer eq "NULL" ? "" : [$via_layer getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
  }
  close $f
  exit
}

# GUIDES REPLACED
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set nets [spine_nets $block]
if {[llength $nets] == 0} {
  utl::error FLW 950 "Spine route: no net carries the clock_spine rule."
}
set spine_database $::env(RESULTS_DIR)/5_1_grt_spine_input.odb
set spine_guides $::env(RESULTS_DIR)/5_1_grt_spine.guides
file delete $spine_guides
write_db $spine_database
exec env SPINE_STEP=route SPINE_DATABASE=$spine_database SPINE_GUIDES=$spine_guides \
  [info nameofexecutable] -no_splash -threads [thread_count] -exit [info script] >@ stdout 2>@ stderr
file delete $spine_database

set guides {}
set f [open $spine_guides]
while {[gets $f line] >= 0} {
  dict lappend guides [lindex $line 0] [lrange $line 1 end]
}
close $f

set lowest [[$tech findLayer [lindex [split $::env(CLOCK_SPINE_LAYERS) -] 0]] getRoutingLevel]
set long_guide [expr {20 * [$block getDbUnitsPerMicron]}]
foreach net $nets {
  set name [$net getName]
  if {![dict exists $guides $name]} {
    utl::error FLW 951 "Spine route: no guide for $name."
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach entry [dict get $guides $name] {
    lassign $entry layer_name via_name x0 y0 x1 y1 congested jumper term
    set layer [$tech findLayer $layer_name]
    set via_layer [expr {$via_name eq "" ? "NULL" : [$tech findLayer $via_name]}]
    if {[$layer getRoutingLevel] < $lowest && max($x1 - $x0, $y1 - $y0) > $long_guide} {
      utl::error FLW 952 "Spine route: $name runs [expr {max($x1 - $x0, $y1 - $y0) / [$block getDbUnitsPerMicron]}] um on $layer_name."
    }
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $term
  }
}
utl::info FLW 953 "Spine route: [llength $nets] nets guided on $::env(CLOCK_SPINE_LAYERS)."
