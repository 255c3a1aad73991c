# ROUTED WIRE ECO
# Draws named nets again by a committed edit list on the routed database
# (5_2_route.odb, before fill), for a last violation that the detailed
# router reports clean and so cannot be asked to mend. scripts/eco_wire.py
# applies the list to the nets' routing as written to DEF, refusing any
# statement to be removed that the routing does not hold, so that a list
# made for one database cannot change another. The edited nets are read
# back from DEF and lose their non-default rule, which their edited wires no
# longer follow (their widths are the default ones).
set results $::env(RESULTS_DIR)
set step $::env(ECO_WIRE_STEP)
read_db $results/5_2_route.odb
set block [ord::get_db_block]

if {$step eq "dump"} {
  write_def $results/5_2_route_wire_source.def
  exit
}

if {$step eq "apply"} {
  set f [open $::env(ECO_WIRE_NETS)]
  set names [split [string trim [read $f]] "\n"]
  close $f
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      utl::error FLW 970 "Wire ECO: net $name is not in the design or has no wires."
    }
    odb::dbWire_destroy [$net getWire]
    $net setNonDefaultRule NULL
  }
  read_def -floorplan_initialize $::env(ECO_WIRE_DEF)
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {[$net getWire] eq "NULL"} {
      utl::error FLW 971 "Wire ECO: net $name has no wires after the edited routing was read."
    }
    utl::info FLW 972 "Wire ECO: net [$net getName] drawn again from the edit list."
  }
  write_db $results/5_2_route.odb
  exit
}
utl::error FLW 973 "Wire ECO: unknown step $step."
