# ROUTED ECO
# The flow repairs hold on its own constraints, whose ports count from the
# clk_core tree and whose resets carry no hold check. In shift mode the tester
# drives every port, resets included, against the mean scan_clk arrival,
# which the receive registers pull earlier. A round repairs slew and then the
# hold and removal checks of one mode (ECO_MODE, shift by default) on the
# routed database, with its extracted parasitics, at both corners. The modes
# take separate rounds, because their port budgets cannot be read into one
# session.
set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS_DIR)
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "repair"}]

# DETAILED ROUTING
# The repair session writes the placed database (5_2_route_eco_placed.odb)
# and its guides; the router then runs in sessions of its own, because it
# keeps its own copy of the design after an error. An attempt that stops
# with DRT-1231 (a pin without an access point) lists the pin's net and the
# nets of every cell within one row of the pin's cell in
# 5_2_route_eco_strip.txt, and the next attempt strips those too and starts
# again from the placed database: a rebuild of the lane stopped so on the
# scan enable pin of a FIFO storage flop whose net the slew repair had split,
# while its neighbours' wires stood. At most ECO_ROUTE_ATTEMPTS (4) attempts.
set strip_list $results/5_2_route_eco_strip.txt
proc listed_count {strip_list} {
  if {![file exists $strip_list]} {
    return 0
  }
  set f [open $strip_list]
  set names [split [string trim [read $f]] "\n"]
  close $f
  return [llength $names]
}
if {$step eq "route"} {
  set attempts [expr {[info exists ::env(ECO_ROUTE_ATTEMPTS)] ? $::env(ECO_ROUTE_ATTEMPTS) : 4}]
  file delete $strip_list
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    set listed [listed_count $strip_list]
    utl::info FLW 906 "Routing attempt $attempt with $listed listed nets stripped."
    set failed [catch {exec env ECO_STEP=route_attempt [info nameofexecutable] -no_splash \
      -threads [thread_count] -exit [info script] >@ stdout 2>@ stderr} message]
    if {!$failed} {
      exit
    }
    set now [listed_count $strip_list]
    if {$now == $listed} {
      utl::error FLW 907 "Routing attempt $attempt failed without a pin to strip."
    }
  }
  utl::error FLW 908 "Detailed routing still stops on pins without access after $attempts attempts."
}

if {$step eq "route_attempt"} {
  read_db $results/5_2_route_eco_placed.odb
  set block [ord::get_db_block]
  if {[file exists $strip_list]} {
    set f [open $strip_list]
    foreach name [split [string trim [read $f]] "\n"] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    close $f
  }
  read_guides $results/5_2_route_eco.guide
  set_routing_layers -signal M2-M6 -clock M4-M6
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    set halo [[[lindex [$block getRows] 0] getSite] getHeight]
    set f [open $strip_list a]
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ {}} $pin]]
      }
      if {$iterm eq "NULL"} {
        utl::warn FLW 909 "$pin has no access point and is not found."
        continue
      }
      set box [[$iterm getInst] getBBox]
      set x0 [expr {[$box xMin] - $halo}]
      set y0 [expr {[$box yMin] - $halo}]
      set x1 [expr {[$box xMax] + $halo}]
      set y1 [expr {[$box yMax] + $halo}]
      set names {}
      foreach inst [$block getInsts] {
        set other [$inst getBBox]
        if {[[$inst getMaster] getType] eq "CORE" && [$other xMax] >= $x0 && [$other xMin] <= $x1
            && [$other yMax] >= $y0 && [$other yMin] <= $y1} {
          foreach other_iterm [$inst getITerms] {
            set net [$other_iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
              dict set names [$net getName] 1
            }
          }
        }
      }
      puts $f [join [dict keys $names] "\n"]
      utl::warn FLW 910 "$pin has no access point: [dict size $names] nets of its cell and its neighbours are stripped in the next attempt."
    }
    close $f
    error $message
  }
  check_antennas
  write_db $results/5_2_route.odb
  exit
}

define_corners slow fast
foreach {corner flavour} {slow SS fast FF} {
  foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,R,SL}VT_${flavour}_nldm_2*.lib*]] {
    read_liberty -corner $corner $library
  }
}

set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "shift"}]
read_db $results/5_2_route_eco_source.odb
source $::env(PROJECT_ROOT)/flow/ime_lane/parasitics.tcl
read_spef -corner slow $results/5_2_route_eco_source.spef
read_spef -corner fast $results/5_2_route_eco_source.spef
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/ime_lane_$mode.sdc
set_dont_use $::env(DONT_USE_CELLS)

# CLOCK GATES IN SHIFT
# OpenSTA passes no clock edge through a clock gate whose SE it holds at 1,
# so with scan_en held the keystream store's registers go untimed here, while
# sign-off times them: after the shift round of a clean-checkout rebuild,
# sign-off read -0.2 ps of hold at FF on a chain link launched behind such a
# gate. The shift round therefore leaves scan_en free, as the flow's
# constraints do, and times the D and SI paths together, with scan_clk
# through every gate.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

set_global_routing_layer_adjustment M2-M6 0.25
set_routing_layers -signal M2-M6 -clock M4-M6

# REPAIR
# Extracted wires leave some high-fanout nets (scan_en in the receive region,
# a select net in the key copies) over Liberty's 320 ps slew, which the
# estimates before routing did not show. repair_design takes them first, with
# a 10% margin.
set block [ord::get_db_block]
set old_cells {}
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental
repair_design -slew_margin 10 -verbose
repair_timing -hold -hold_margin 5 -verbose

# Cells that kept their master are locked for the legalizer, so that only
# new and resized cells move.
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

# TOUCHED NETS
# Nets of new, resized or moved cells, and of every cell within one row of
# one, lose their detailed wires, so that the router draws them again to the
# pins as they now stand. A pin beside a new cell can lose the access point
# that its old wire used: a rebuild of the lane stopped with DRT-1231 on the
# scan enable pin of a FIFO storage flop whose net had kept its wires.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_cells $name]} {
    lassign [dict get $old_cells $name] master location
    if {$master eq [$inst getMaster] && $location eq [$inst getLocation]} {
      continue
    }
  }
  lappend changed $inst
}
set halo [[[lindex [$block getRows] 0] getSite] getHeight]
set areas {}
foreach inst $changed {
  set box [$inst getBBox]
  lappend areas [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set touched {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set near 0
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      set near 1
      break
    }
  }
  if {!$near} {
    continue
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
utl::info FLW 905 "Hold ECO in $mode mode: [llength $changed] cells new, resized or moved, [dict size $touched] nets to route again."
global_route -end_incremental
global_connect
write_guides $results/5_2_route_eco.guide
write_db $results/5_2_route_eco_placed.odb
