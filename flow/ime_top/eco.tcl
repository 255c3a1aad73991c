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
#
# The router can still stop late with DRT-1231 on a pin whose net kept its
# wires. Each attempt is a fresh session (the router keeps its own copy of
# the design after an error): an attempt that stops so adds the named pins'
# nets to the list in 5_2_route_eco_strip.txt, and the next one strips them
# too and starts again from the placed database.
set strip_list $results/5_2_route_eco_strip.txt
proc stripped_nets {strip_list} {
  if {![file exists $strip_list]} {
    return {}
  }
  set f [open $strip_list]
  set names [split [string trim [read $f]] "\n"]
  close $f
  return $names
}

# SPINE CLEARANCE ROUNDS
# After the route, scripts/spine_clearance.py reads every wire at its drawn
# width against the spine's (which the router reads at the default width).
# The nets that it names go into 5_2_route_eco_clear.txt, lose their wires
# and are drawn again under the clearance rule (eco_clear, below) in a
# session of their own on the routed database (ECO_STEP route_clear), for at
# most ECO_CLEAR_ROUNDS rounds (2 by default). On the sixth pass of the
# spine build such a round held at 2 M6 violations for about 20 iterations,
# so a round stops after ECO_CLEAR_ITERATIONS (20), and one that ends with
# violations writes no database. The stage then goes on with the route
# step's database and a warning, and the nets still named fail sign-off's
# routing check and make spine-clearance.
proc spine_clearance {results round} {
  set report $::env(REPORTS_DIR)/5_2_route_clearance_$round.rpt
  set named $results/5_2_route_clearance_$round.txt
  set failed [catch {exec [info nameofexecutable] -python -exit $::env(PROJECT_ROOT)/scripts/spine_clearance.py \
    --odb $results/5_2_route.odb --report $report --nets $named 2>@1} output]
  puts $output
  if {$failed || ![regexp {SPINE CLEARANCE (\d+) violations on (\d+) nets} $output -> violations nets]} {
    utl::error FLW 967 "The spine clearance check did not run to its end on the routed database."
  }
  set f [open $named]
  set names [split [string trim [read $f]] "\n"]
  close $f
  if {[llength [lsearch -all -inline -not -exact $names {}]] != $nets} {
    utl::error FLW 968 "The spine clearance check named $nets nets but wrote [llength $names]."
  }
  return [lsearch -all -inline -not -exact $names {}]
}
proc spine_clearance_rounds {results} {
  set rounds [expr {[info exists ::env(ECO_CLEAR_ROUNDS)] ? $::env(ECO_CLEAR_ROUNDS) : 2}]
  set clear_list $results/5_2_route_eco_clear.txt
  for {set round 1} {1} {incr round} {
    set names [spine_clearance $results $round]
    if {[llength $names] == 0} {
      utl::info FLW 969 "Spine clearance holds on the routed database after [expr {$round - 1}] clearance rounds."
      return
    }
    if {$round > $rounds} {
      utl::warn FLW 970 "[llength $names] nets still come too near the spine after $rounds clearance rounds: [lrange $names 0 9]"
      return
    }
    set f [open $clear_list a]
    puts $f [join $names "\n"]
    close $f
    set f [open $results/5_2_route_clear_round.txt w]
    puts $f [join $names "\n"]
    close $f
    utl::info FLW 971 "Clearance round $round: [llength $names] nets are drawn again under eco_clear: [lrange $names 0 9]"
    set started [clock seconds]
    if {[catch {exec env ECO_STEP=route_clear [info nameofexecutable] -no_splash -threads [thread_count] \
        -exit [info script] >@ stdout 2>@ stderr} message]} {
      utl::error FLW 972 "Clearance round $round stopped: $message"
    }
    utl::info FLW 973 "Clearance round $round took [expr {([clock seconds] - $started) / 60}] min."
    if {[file exists $results/5_2_route_clear_unfinished.txt]} {
      utl::warn FLW 984 "Clearance round $round ended with routing violations and wrote no database; [llength $names] nets stay too near the spine: [lrange $names 0 9]"
      return
    }
  }
}

# The clearance rounds alone, on a database that a route step has written.
if {$step eq "clearance"} {
  spine_clearance_rounds $results
  exit
}

if {$step eq "route"} {
  file delete $results/5_2_route_eco_clear.txt
  set attempts [expr {[info exists ::env(ECO_ROUTE_ATTEMPTS)] ? $::env(ECO_ROUTE_ATTEMPTS) : 3}]
  file delete $strip_list
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    set listed [llength [stripped_nets $strip_list]]
    utl::info FLW 928 "Routing attempt $attempt with $listed more nets stripped."
    set started [clock seconds]
    set failed [catch {exec env ECO_STEP=route_attempt [info nameofexecutable] -no_splash \
      -threads [thread_count] -exit [info script] >@ stdout 2>@ stderr} message options]
    utl::info FLW 929 "Routing attempt $attempt took [expr {([clock seconds] - $started) / 60}] min."
    if {!$failed} {
      spine_clearance_rounds $results
      exit
    }
    if {[lindex [dict get $options -errorcode] 0] eq "CHILDKILLED"} {
      utl::error FLW 935 "Routing attempt $attempt was killed ([lindex [dict get $options -errorcode] 2]), for example for lack of memory."
    }
    set now [llength [stripped_nets $strip_list]]
    if {$now == $listed} {
      utl::error FLW 930 "Routing attempt $attempt failed without a pin to strip."
    }
  }
  utl::error FLW 931 "Detailed routing still stops on pins without access after $attempts attempts."
}

# A clearance round (route_clear) is an attempt on the routed database that
# strips the nets of 5_2_route_clear_round.txt as well.
if {$step in {route_attempt route_clear}} {
  if {$step eq "route_clear"} {
    read_db $results/5_2_route.odb
  } else {
    read_db $results/5_2_route_eco_placed.odb
  }
  set block [ord::get_db_block]
  set destroyed 0
  if {$step eq "route_clear"} {
    set f [open $results/5_2_route_clear_round.txt]
    foreach name [split [string trim [read $f]] "\n"] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 974 "The clearance round names $name, which the design does not have."
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    close $f
  }
  foreach name [expr {$step eq "route_attempt" ? [stripped_nets $strip_list] : {}}] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  # Nets named in ECO_STRIP_NETS (a file, one name a line) lose their wires
  # too, for example those that a sign-off run's routing check named.
  set listed_nets {}
  if {$step eq "route_attempt" && [info exists ::env(ECO_STRIP_NETS)] && $::env(ECO_STRIP_NETS) ne ""} {
    set f [open $::env(ECO_STRIP_NETS)]
    foreach name [split [string trim [read $f]] "\n"] {
      set name [string trim $name]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        # A bus bit is kept with its brackets escaped.
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
      }
      if {$net eq "NULL"} {
        utl::error FLW 960 "ECO_STRIP_NETS names $name, which the design does not have."
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
      lappend listed_nets $net
    }
    close $f
  }
  # SPACING BESIDE THE SPINE
  # The spine's wires on M6 and M7 are three times the minimum width, and
  # the layers' spacing table asks 72 nm beside a wire that wide. On a
  # database whose spine is already routed, the router reads the spine's
  # wires at the default width: after the second ECO of the spine build,
  # sign-off's routing check found 28 M6 spacing violations between the
  # spine and nets that the ECO route had drawn beside it, which the router
  # had reported clean, and after the fourth one such net sat 64 nm from the
  # spine's true edge, exactly three minimum spacings from the edge of a
  # default-width wire on the spine's centre line. A net that the spine
  # clearance check names after a route of this stage is drawn again under a
  # rule that gives it, on the spine's layers, the spacing that clears the
  # true wire when measured from the default-width one:
  # half the spine's width, plus the table's spacing for that width, less
  # half the default width, rounded up to a multiple of the minimum spacing
  # (4 times on ASAP7's M6 and M7: 48 + 72 - 16 = 104 nm, so 128 nm).
  set tech [ord::get_db_tech]
  set spine_rule [$block findNonDefaultRule clock_spine]
  if {$spine_rule eq "NULL"} {
    utl::error FLW 962 "ECO route: the design has no clock_spine rule."
  }
  # The spine's layers are those on which its rule widens the wire.
  set clearance {}
  foreach layer [$tech getLayers] {
    set layer_rule [$spine_rule getLayerRule $layer]
    if {[$layer getType] ne "ROUTING" || $layer_rule eq "NULL"} {
      continue
    }
    set width [$layer_rule getWidth]
    if {$width > [$layer getWidth]} {
      set need [expr {$width / 2 + [$layer findV55Spacing $width 0] - [$layer getWidth] / 2}]
      dict set clearance [$layer getName] \
        [expr {max(2, int(ceil(double($need) / [$layer getSpacing]))) * [$layer getSpacing]}]
    }
  }
  if {[dict size $clearance] == 0} {
    utl::error FLW 963 "ECO route: the clock_spine rule widens no layer."
  }
  # The rule is a new one (eco_clear): nets that earlier passes drew under
  # eco_spaced keep that rule and its values, since a wider spacing on it
  # made the router read 782 M6 spacing violations on their wires as they
  # stood.
  if {[$block findNonDefaultRule eco_clear] eq "NULL"} {
    create_ndr -name eco_clear -width [join [lmap name [dict keys $clearance] { list $name *1 }]] \
      -spacing [join [lmap name [dict keys $clearance] { list $name *2 }]]
  }
  set rule [$block findNonDefaultRule eco_clear]
  dict for {name spacing} $clearance {
    [$rule getLayerRule [$tech findLayer $name]] setSpacing $spacing
    utl::info FLW 961 "ECO-routed nets keep [expr {$spacing / double([$block getDbUnitsPerMicron])}] um from other wires on $name."
  }
  # SPINE DRAWN AGAIN
  # Since the router reads a routed spine's wires at the default width, the
  # spine's nets lose their wires in every attempt and are drawn again from
  # their guides, as the flow's route draws them, so that the router sees the
  # rule's width beside every net that it draws. A spine without guides
  # keeps its wires. The clearance rule above stays for nets that the check
  # still names.
  set spine_names {}
  foreach net [$block getNets] {
    set ndr [$net getNonDefaultRule]
    if {$ndr ne "NULL" && [$ndr getName] eq "clock_spine"} {
      dict set spine_names [$net getName] $net
    }
  }
  set guided {}
  set f [open $results/5_2_route_eco.guide]
  set previous ""
  while {[gets $f line] >= 0} {
    if {$line eq "(" && [dict exists $spine_names $previous]} {
      dict set guided $previous 1
    }
    set previous $line
  }
  close $f
  if {[dict size $spine_names] == 0 || [dict size $guided] != [dict size $spine_names]} {
    utl::warn FLW 977 "ECO route: [dict size $guided] of [dict size $spine_names] spine nets have guides, so the spine keeps its wires."
  } else {
    dict for {name net} $spine_names {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    utl::info FLW 978 "The [dict size $spine_names] spine nets are drawn again from their guides."
  }

  set unrouted {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted $net
    }
  }
  utl::info FLW 943 "Attempt strips $destroyed listed nets; [llength $unrouted] signal nets are without wires and routed again."
  read_guides $results/5_2_route_eco.guide
  # The rule goes only to the nets that the spine clearance check
  # (scripts/spine_clearance.py) named after an earlier route of this stage,
  # listed in 5_2_route_eco_clear.txt. Given by guides to the 96 nets that
  # came within 2 um of the spine on the fifth pass, it held the router at
  # 40 violations (M6 spacing and shorts) for two hours; given to all of its
  # 1,257 nets, the router read 11,397 violations at 40% of its first
  # iteration. Far from the spine a net needs no spacing beyond the layer's.
  set clear_list $results/5_2_route_eco_clear.txt
  set clear_names {}
  if {[file exists $clear_list]} {
    set f [open $clear_list]
    set clear_names [lsort -unique [split [string trim [read $f]] "\n"]]
    close $f
  }
  set cleared 0
  foreach net [lsort -unique [concat $unrouted $listed_nets]] {
    set ndr [$net getNonDefaultRule]
    if {($ndr eq "NULL" || [$ndr getName] in {eco_spaced eco_spaced_wide eco_clear}) && [$net getName] in $clear_names} {
      assign_ndr -ndr eco_clear -net [$net getName]
      incr cleared
    } elseif {$ndr ne "NULL" && [$ndr getName] in {eco_spaced eco_spaced_wide eco_clear}} {
      # An earlier pass's rule on a net now drawn away from the spine.
      $net setNonDefaultRule NULL
    }
  }
  utl::info FLW 966 "$cleared of the nets to be drawn were named by the spine clearance check and take the clearance rule."
  set_routing_layers -signal M2-M7 -clock M4-M7

  set iterations {}
  if {$step eq "route_clear"} {
    file delete $results/5_2_route_clear_unfinished.txt
    set iterations [list -droute_end_iter [expr {[info exists ::env(ECO_CLEAR_ITERATIONS)] ? $::env(ECO_CLEAR_ITERATIONS) : 20}]]
  }
  set drc_report $::env(REPORTS_DIR)/5_route_eco_drc.rpt
  file delete $drc_report
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1 {*}$iterations} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    # The error itself carries only its number (DRT-1231), so the pins are
    # read from the logged message.
    set f [open $strip_list a]
    set pins {}
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
      if {$pin ni $pins} {
        lappend pins $pin
      }
    }
    foreach pin $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ {}} $pin]]
      }
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        puts $f [[$iterm getNet] getName]
        utl::warn FLW 932 "$pin has no access point: its net [[$iterm getNet] getName] is stripped in the next attempt."
      } else {
        utl::warn FLW 933 "$pin has no access point and no net found for it."
      }
    }
    close $f
    error $message
  }
  if {$step eq "route_clear" && [file exists $drc_report]} {
    set f [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $f]]
    close $f
    if {$violations > 0} {
      set f [open $results/5_2_route_clear_unfinished.txt w]
      puts $f $violations
      close $f
      utl::warn FLW 985 "The clearance round ends with $violations routing violations; the routed database stays as it was."
      exit
    }
  }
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

# A later round of a stage (tap balance, then shift, then func, with one
# detailed route at the end) starts from a database in which the rounds
# before it have stripped nets of their wires. The SPEF's entries for those
# nets describe wires that no longer exist, so they are dropped from a copy
# of it and the nets keep their placement estimates.
set wireless {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend wireless [$net getName]
  }
}
if {[llength $wireless]} {
  set f [open $results/5_2_route_eco_wireless.txt w]
  puts $f [join $wireless "\n"]
  close $f
  puts [exec $::env(PYTHON) $::env(PROJECT_ROOT)/scripts/spef_drop_nets.py --spef $spef \
    --nets $results/5_2_route_eco_wireless.txt --out $results/5_2_route_eco_source_kept.spef]
  set spef $results/5_2_route_eco_source_kept.spef
}
utl::info FLW 947 "ECO source: [llength $wireless] signal nets without wires, timed from placement."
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

proc changed_cells {block old_cells} {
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
  return $changed
}

proc release_touched_nets {block old_cells} {
  set changed [changed_cells $block $old_cells]
  set near {}
  if {$::strip_neighbours} {
    set near [cells_beside $block $changed]
  }

  set touched {}
  foreach inst [concat $changed [dict values $near]] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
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
  utl::info FLW 934 "[llength $changed] cells new, resized or moved, [dict size $near] cells beside them, [dict size $touched] nets stripped."
  return [dict size $touched]
}

# NEIGHBOURS
# A pin that a new or moved cell now stands beside can lose the access point
# its old wire used (DRT-1231 late in the route, on a scan enable pin of an
# untouched register). With ECO_STRIP_NEIGHBOURS=1, every net with a pin on a
# standard cell within one row height of a changed cell is routed again. It
# is off by default, because on the routed top a round of 5,208 changed cells
# then stripped 26,762 nets and its detailed route took as long as a full
# one. The route step strips the nets that DRT-1231 names instead.
set strip_neighbours [expr {[info exists ::env(ECO_STRIP_NEIGHBOURS)] ? $::env(ECO_STRIP_NEIGHBOURS) : 0}]
proc cells_beside {block changed} {
  set halo [[[lindex [$block getRows] 0] getSite] getHeight]
  set bin_size [expr {20 * $halo}]
  set bins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin_size}]} {$x <= [$box xMax] / $bin_size} {incr x} {
      for {set y [expr {[$box yMin] / $bin_size}]} {$y <= [$box yMax] / $bin_size} {incr y} {
        dict lappend bins $x,$y $inst
      }
    }
  }
  set near {}
  foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    for {set x [expr {$x0 / $bin_size}]} {$x <= $x1 / $bin_size} {incr x} {
      for {set y [expr {$y0 / $bin_size}]} {$y <= $y1 / $bin_size} {incr y} {
        if {![dict exists $bins $x,$y]} {
          continue
        }
        foreach other [dict get $bins $x,$y] {
          set other_box [$other getBBox]
          if {[$other_box xMax] >= $x0 && [$other_box xMin] <= $x1
              && [$other_box yMax] >= $y0 && [$other_box yMin] <= $y1} {
            dict set near [$other getName] $other
          }
        }
      }
    }
  }
  return $near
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
# PORT BUFFERS
# The buffer beside each port is dont_touch, and the repairer stops (RSZ-3006,
# RSZ-3009) where it would buffer a net ahead of one. The mark is lifted for
# the repair and put back before the database is written; the buffers keep
# their FIRM places, and any that the repair resized are counted.
set port_buffers {}
foreach inst [$block getInsts] {
  if {[string match *port_buffer* [$inst getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend port_buffers [list $inst [[$inst getMaster] getName]]
  }
}
utl::info FLW 937 "ECO: [llength $port_buffers] port buffers freed for the repair."

global_route -start_incremental

# LONG CLOCK WIRES
# The roots of the scan_clk tree and of the clock mux copies run from their
# port buffers across the die, and the routed spine build read up to 1.3 ns
# of slew on them. They are repaired as the tree stage repairs them (wires
# over ECO_CLOCK_WIRE um, 250 by default, which no spine segment reaches).
repair_clock_nets -max_wire_length [expr {[info exists ::env(ECO_CLOCK_WIRE)] ? $::env(ECO_CLOCK_WIRE) : 250}]

repair_design -slew_margin 10 -verbose
place_new_cells $block $old_cells
release_touched_nets $block $old_cells
global_route -end_incremental

# SLEW AGAIN, THEN HOLD
# The 40% pass is held to the nets with a pin on a cell that the first pass
# added, resized or moved, which are timed from placement estimates, and to
# the nets still over the limit. Every other net is marked dont_touch for it
# and freed after it. Over the whole design, the same pass inserted 1,898
# buffers in the shift round, nearly all on nets that the SPEF put within
# the limit.
proc over_slew_nets {block} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set report [utl::redirectStringEnd]
  set nets {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $report] {
    set pin [string map {\\ {}} $pin]
    set iterm [$block findITerm $pin]
    set net [expr {$iterm ne "NULL" ? [$iterm getNet] : "NULL"}]
    if {$net eq "NULL" && [$block findBTerm $pin] ne "NULL"} {
      set net [[$block findBTerm $pin] getNet]
    }
    if {$net ne "NULL"} {
      dict set nets [$net getName] 1
    }
  }
  if {[sta::max_slew_violation_count] > 0 && [dict size $nets] == 0} {
    utl::error FLW 946 "[sta::max_slew_violation_count] slew violations, but none read from the report."
  }
  return $nets
}

global_route -start_incremental
set repaired_nets [over_slew_nets $block]
utl::info FLW 945 "[dict size $repaired_nets] nets over the slew limit after the first pass."
foreach inst [changed_cells $block $old_cells] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set repaired_nets [$net getName] 1
    }
  }
}
# LANE INPUT PINS
# A lane's view carries no slew limit on its input pins, and its arcs are
# characterized with a sharp edge there, so a slow edge at a lane pin costs
# the lane's own paths unseen. The fourth ECO of the spine build left 638
# lane input pins over 150 ps at SS on extracted wires, up to 1.35 ns, all
# at the far end of long nets along the lane row (a 263 um key broadcast net
# behind a BUFx6f read 909 ps at lane 7's pin), and flat timing read -70.4 ps
# inside lane 7 behind one of them while sign-off's check at the pin passed.
# Each net that gives a lane input pin more than ECO_LANE_PIN_SLEW ps (150 by
# default) at either corner has its wire split at ECO_LANE_PIN_WIRE um (100
# by default) by repair_design, with every other net held, before the
# second slew pass.
set lane_pin_slew [expr {[info exists ::env(ECO_LANE_PIN_SLEW)] ? $::env(ECO_LANE_PIN_SLEW) : 150}]
set lane_pin_wire [expr {[info exists ::env(ECO_LANE_PIN_WIRE)] ? $::env(ECO_LANE_PIN_WIRE) : 100}]
proc slow_lane_pins {limit} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == ime_lane" *] -filter "direction == input"] {
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {$rise ne "" && max($rise, $fall) > $limit} {
      lappend pins [list $pin [expr {max($rise, $fall)}]]
    }
  }
  return $pins
}
set lane_nets {}
set worst_lane_pin 0
foreach entry [slow_lane_pins $lane_pin_slew] {
  lassign $entry pin slew
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
    dict set lane_nets [$net getName] $net
  }
  set worst_lane_pin [expr {max($worst_lane_pin, $slew)}]
}
utl::info FLW 964 [format "%d nets give a lane input pin more than %s ps (worst %.1f ps); their wires are split at %s um." \
  [dict size $lane_nets] $lane_pin_slew $worst_lane_pin $lane_pin_wire]
if {[dict size $lane_nets] > 0} {
  set held_for_lanes {}
  foreach net [$block getNets] {
    if {![$net isDoNotTouch] && ![dict exists $lane_nets [$net getName]]} {
      $net setDoNotTouch 1
      lappend held_for_lanes $net
    }
  }
  repair_design -max_wire_length $lane_pin_wire -verbose
  foreach net $held_for_lanes {
    $net setDoNotTouch 0
  }
  foreach inst [changed_cells $block $old_cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set repaired_nets [$net getName] 1
      }
    }
  }
}

set held_for_slew {}
foreach net [$block getNets] {
  if {![$net isDoNotTouch] && ![dict exists $repaired_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_for_slew $net
  }
}
utl::info FLW 944 "Second slew pass on [dict size $repaired_nets] nets, [llength $held_for_slew] nets held."
# The nets that stay over the limit on extracted wires are long ones, which
# the placement estimates read short: a scan enable net of 78 loads read
# 344 ps at its far pins while its BUFx24 drove 27 ps. Their wires are
# split at ECO_SLEW_WIRE um (150 by default) as well.
repair_design -slew_margin 40 -max_wire_length [expr {[info exists ::env(ECO_SLEW_WIRE)] ? $::env(ECO_SLEW_WIRE) : 150}] -verbose
foreach net $held_for_slew {
  $net setDoNotTouch 0
}

# SPLIT BY HAND
# A net that the repairer leaves over the limit on its extracted wires
# (which it reads as placement estimates) is split here into groups of loads,
# each behind a new buffer (ECO_SPLIT_BUFFER), below. A buffer whose own output is over the limit
# takes a size of at least x6. On the routed spine build the repair left a
# scan enable net of 78 loads at 344 ps on 19 of them.
proc over_slew_pins {} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set report [utl::redirectStringEnd]
  set pins {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $report] {
    lappend pins [string map {\\ {}} $pin]
  }
  if {[sta::max_slew_violation_count] > 0 && [llength $pins] == 0} {
    utl::error FLW 955 "[sta::max_slew_violation_count] slew violations, but none read from the report."
  }
  return [lsort -unique $pins]
}
set split_buffer [expr {[info exists ::env(ECO_SPLIT_BUFFER)] ? $::env(ECO_SPLIT_BUFFER) : "BUFx8_ASAP7_75t_L"}]
set by_net {}
set upsized 0
foreach pin_name [over_slew_pins] {
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  if {[$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} {
    # Clock nets are the tree's, and a net without wires is estimated.
    continue
  }
  if {[$iterm isInputSignal]} {
    dict lappend by_net [$net getName] $iterm
  } elseif {[$iterm isOutputSignal]} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    # Port buffers keep their cell: they stand fixed beside their pins, and a
    # larger one overlaps its neighbour.
    if {![string match *port_buffer* [$inst getName]] && [regexp {^BUFx([0-9]+)[a-z]*_ASAP7_75t_(L|R|SL)$} $master -> size flavour] && $size < 6} {
      replace_cell [$inst getName] BUFx6f_ASAP7_75t_$flavour
      incr upsized
    }
  }
}
# A lane's input pins carry no slew limit in its view, but a slow edge there
# costs the lane's own paths: flat timing of the first ECO on the spine build
# read -107.8 ps inside lane 0 behind a BUFx2 that gave its key pin 404 ps,
# where the view's check at the pin read -17.1 ps. A buffer of less than x6
# that drives a lane input pin at more than ECO_LANE_PIN_SLEW ps (150 by
# default) takes x6 too.
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == ime_lane" *] -filter "direction == input"] {
  set slew [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {$slew eq "" || max($slew, $fall) <= $lane_pin_slew} {
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![string match *port_buffer* [$inst getName]]
      && [regexp {^BUFx([0-9]+)[a-z]*_ASAP7_75t_(L|R|SL)$} $master -> size flavour] && $size < 6} {
    replace_cell [$inst getName] BUFx6f_ASAP7_75t_$flavour
    incr upsized
    utl::info FLW 958 [format "%s at %.1f ps: its driver %s goes from %s to x6." [get_full_name $pin] \
      [expr {max($slew, $fall)}] [$inst getName] $master]
  }
}

# Every load of such a net, not only those over the limit, goes into a
# group of at most ECO_SPLIT_FANOUT (8 by default), taken in order along the
# net's longer side, and each group gets its own buffer at its centre: on
# the first ECO of the spine build, moving only the 12 pins over the limit
# to one buffer left the other 56 loads of that net at 355 ps, since its
# wires run as one long chain of resistive M2 and M3.
set split_fanout [expr {[info exists ::env(ECO_SPLIT_FANOUT)] ? $::env(ECO_SPLIT_FANOUT) : 8}]
set split 0
set split_nets 0
set split_buffers 0
foreach name [dict keys $by_net] {
  set net [$block findNet $name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found px py
      lappend loads [list $px $py $iterm]
    }
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set loads [lsort -integer -index $axis $loads]
  set groups [expr {([llength $loads] + $split_fanout - 1) / $split_fanout}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  incr split_nets
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set x 0
    set y 0
    foreach load $group {
      incr x [lindex $load 0]
      incr y [lindex $load 1]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set buffer_name split_[incr split]_[regsub -all {[^A-Za-z0-9_]} $name _]
    while {[$block findInst $buffer_name] ne "NULL"} {
      set buffer_name split_[incr split]_[regsub -all {[^A-Za-z0-9_]} $name _]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $split_buffer] $buffer_name]
    set buffer_net [odb::dbNet_create $block ${buffer_name}_net]
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $buffer_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr split_buffers
  }
  utl::info FLW 956 "Net $name: [llength $loads] loads in $groups groups, each behind its own buffer."
}
utl::info FLW 957 "Split by hand: $split_nets nets split with $split_buffers buffers, $upsized buffers upsized."

# SETUP
# In the func round, setup is repaired before hold at the slow corner: the
# routed spine build missed by 17 ps on the key broadcast into the lanes,
# whose last buffer (BUFx2) drove a long wire to a lane pin.
if {$mode eq "func"} {
  # The margin (ECO_SETUP_MARGIN, 20 ps by default) stands for the nets that
  # the repair buffers, which it then reads from placement estimates: on the
  # second ECO of the spine build the key broadcast read met there and
  # -45.5 ps once routed.
  set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 20}]
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations 500 -skip_last_gasp -verbose
}

# Hold repair runs without -allow_setup_violations, so that it takes no
# setup slack that an endpoint does not have to spare. It can stop with
# RSZ-3009 where it finds no load to buffer ahead of on a net. That net is
# then held and the repair runs again from where it stopped, at most a few
# times.
for {set attempt 1} {$attempt <= 4} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {repair_timing -hold -hold_margin 10 -verbose} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {![regexp {insert_buffer failed on drvr_pin '([^']+)'} $log -> driver_pin]} {
    error $message
  }
  set held_net [get_nets -of_objects [get_pins $driver_pin]]
  set_dont_touch $held_net
  utl::warn FLW 939 "Hold repair stopped at $driver_pin (attempt $attempt); its net is held and the repair goes on."
  if {$attempt == 4} {
    error "hold repair: stopped four times, last at $driver_pin"
  }
}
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
set resized_ports 0
foreach entry $port_buffers {
  lassign $entry inst master_name
  if {[[$inst getMaster] getName] ne $master_name} {
    incr resized_ports
  }
  $inst setDoNotTouch 1
}
utl::info FLW 938 "ECO: port buffers marked dont_touch again, $resized_ports of them resized."
write_db $results/5_2_route_eco_placed.odb
