# TAP BALANCE ON THE ROUTED TOP
# The spine is balanced at the tree on estimated wires, and the routed taps
# can drift apart. Each tap earlier than the latest at its lane's clk_core
# pin gets delay buffers ahead of it and then the tap size that comes
# nearest, at the slow corner without derates. Nothing else in the clock
# tree changes. The edits are legalized and rerouted the way the ECO stage
# does it, and TAP_STEP report times the result on extracted wires.
set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS_DIR)
set step [expr {[info exists ::env(TAP_STEP)] ? $::env(TAP_STEP) : "balance"}]
set tolerance $::env(CLOCK_BALANCE_TOLERANCE)

proc read_corner {corner flavour} {
  global platform
  foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,R,SL}VT_${flavour}_nldm_2*.lib*]] {
    read_liberty -corner $corner $library
  }
  read_liberty -corner $corner $::env(LANE_VIEWS)/ime_lane_${corner}.lib
}

# The lanes' clk_core pins, each with the tap buffer that drives it.
proc lane_taps {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "ime_lane"} {
      continue
    }
    set driver [[[$inst findITerm clk_core] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 940 "[$inst getName]/clk_core has no driver."
    }
    lappend taps [list [$inst getName] [$driver getInst]]
  }
  return [lsort -index 0 $taps]
}

proc pin_arrival {lane} {
  return [get_property [get_pins $lane/clk_core] arrival_max_rise]
}

# REPORT
# Reports each tap's arrival at its lane pin and its output slew at one
# corner (TAP_CORNER), with the late derate as the clock report reads it,
# and the spread of the pins without derate. The first corner extracts the
# routed database, and the others read its SPEF.
if {$step eq "report"} {
  set corner $::env(TAP_CORNER)
  define_corners $corner
  read_corner $corner [dict get {slow SS typical TT fast FF} $corner]
  read_liberty -corner $corner [expr {$corner eq "fast" ? "$::env(WORK_HOME)/fakeregfile_128x64_fast.lib"
    : "$platform/lib/NLDM/fakeregfile_128x64.lib"}]
  read_db $::env(TAP_DATABASE)
  set spef $results/tap_balance.spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(TAP_DATABASE)]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
  }
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_ROOT)/constraints/ime_top_func.sdc
  set_propagated_clock [all_clocks]

  foreach derate {on off} {
    if {$derate eq "off"} {
      unset_timing_derate
    }
    set arrivals {}
    foreach tap [lane_taps] {
      lassign $tap lane inst
      set arrival [pin_arrival $lane]
      lappend arrivals $arrival
      set input [get_property [get_pins [$inst getName]/A] arrival_max_rise]
      puts [format "TAP %-8s %-7s derate %-3s %-26s %-22s input %6.1f ps, pin %6.1f ps, output slew %5.1f ps" \
        $lane $corner $derate [$inst getName] [[$inst getMaster] getName] $input $arrival \
        [get_property [get_pins [$inst getName]/Y] slew_max_rise]]
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    puts [format "TAPS %-7s derate %-3s: %.1f to %.1f ps, spread %.1f ps" $corner $derate $earliest $latest \
      [expr {$latest - $earliest}]]
  }
  exit
}

# BALANCE
define_corners slow
read_corner slow SS
read_liberty -corner slow $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $results/5_2_route_tap_source.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Placement estimates go in first, so that the nets that the balance creates
# are estimated from placement. The SPEF then replaces them on every net
# that it names. A sign-off SPEF divides its hierarchy with '|'.
estimate_parasitics -placement
set spef $results/5_2_route_tap_source.spef
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/ime_top_func.sdc
set_propagated_clock [all_clocks]
unset_timing_derate
set_case_analysis 0 [get_ports test_mode]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set old_cells {}
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental

# BRANCHES
# Each spine tap drives branch buffers: clock_lane_N to lane N's clk_core
# pin, and clock_registers_N (some behind a delay buffer of the tree stage)
# to a register tree. A branch's window is the spread of its registers'
# arrivals, read as make measure-top reads them (slow corner, derates off,
# the mean of the late and early arrival). A lane's registers are its pin's
# arrival plus the lane's own spread, from the lane's measured figures
# (CLOCK_LANE_FIGURES).
set f [open $::env(CLOCK_LANE_FIGURES)]
set lane_figures [read $f]
close $f
if {[dict get $lane_figures corner] ne "slow"} {
  utl::error FLW 948 "Lane figures of the [dict get $lane_figures corner] corner, not the slow one."
}
set lane_min [dict get $lane_figures core_plain_min]
set lane_max [dict get $lane_figures core_plain_max]

proc mid_arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc branch_registers {driver} {
  set pins {}
  set net [get_nets -quiet -of_objects $driver]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]
        || [string match ICG* [get_property $cell ref_name]]} {
      lappend pins {*}[branch_registers [get_pins -of_objects $cell -filter "direction == output"]]
    } elseif {[get_property $pin is_register_clock]} {
      lappend pins $pin
    }
  }
  return $pins
}

set branches {}
foreach tap [get_cells clock_spine_*] {
  foreach load [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $tap]/Y]] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set name [get_full_name $cell]
    if {[string match clock_spine_* $name]} {
      continue
    }
    # A delay buffer of the tree stage stands ahead of some branch buffers.
    while {![regexp {^clock_(lane|registers)_\d+$} $name]} {
      set next [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"]
      if {[llength $next] != 1} {
        utl::error FLW 949 "Tap load $name leads to no branch buffer."
      }
      set name [get_full_name [get_cells -of_objects $next]]
    }
    if {[string match clock_lane_* $name]} {
      # Through any buffer that an earlier balance put after the branch
      # buffer, to the lane's clk_core pin.
      set lane_pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"]
      while {[llength $lane_pin] == 1 && [get_property [get_cells -of_objects $lane_pin] is_buffer]} {
        set lane_pin [get_pins -of_objects [get_nets -of_objects \
          [get_pins -of_objects [get_cells -of_objects $lane_pin] -filter "direction == output"]] -filter "direction == input"]
      }
      if {[llength $lane_pin] != 1 || [get_property [get_cells -of_objects $lane_pin] ref_name] ne "ime_lane"} {
        utl::error FLW 954 "Branch $name reaches no single lane clock pin."
      }
      dict set branches $name [list lane $lane_pin]
    } else {
      dict set branches $name [list registers [branch_registers [get_pins $name/Y]]]
    }
  }
}
# Two for each lane, and one for each centre branch beside the root and each
# further register buffer of a tap (clock_spine.tcl), whose buffers are
# numbered after the lanes' taps.
set lane_count [llength [lane_taps]]
set centre_count 0
foreach inst [$block getInsts] {
  if {[regexp {^clock_registers_(\d+)$} [$inst getName] -> number] && $number >= $lane_count} {
    incr centre_count
  }
}
set branch_count [expr {2 * $lane_count + $centre_count}]
if {[dict size $branches] != $branch_count} {
  utl::error FLW 950 "[dict size $branches] branch buffers found below the spine, not $branch_count."
}

proc window {branch} {
  lassign [dict get $::branches $branch] kind pins
  if {$kind eq "lane"} {
    set mid [mid_arrival $pins]
    return [list [expr {$mid + $::lane_min}] [expr {$mid + $::lane_max}]]
  }
  set values [lmap pin $pins {mid_arrival $pin}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc report_windows {label} {
  set all_min 1e9
  set all_max -1e9
  foreach branch [lsort -dictionary [dict keys $::branches]] {
    lassign [window $branch] low high
    puts [format "BRANCH %-8s %-20s %6.1f to %6.1f ps" $label $branch $low $high]
    set all_min [expr {min($all_min, $low)}]
    set all_max [expr {max($all_max, $high)}]
  }
  puts [format "BRANCHES %-8s %.1f to %.1f ps, skew %.1f ps" $label $all_min $all_max [expr {$all_max - $all_min}]]
  return [list $all_min $all_max]
}
report_windows before

# SPINE THRESHOLD
# The spine buffers take the SLVT flavour of their cell (CLOCK_SPINE_VT),
# which has the same footprint and pins, so that their wires stay as routed.
# On the spine build this took 35 ps from every sink at the slow corner.
set spine_swapped 0
if {[info exists ::env(CLOCK_SPINE_VT)] && $::env(CLOCK_SPINE_VT) ne ""} {
  foreach tap [get_cells clock_spine_*] {
    set master [get_property $tap ref_name]
    set flavour [regsub {_(L|R|SL)$} $master _$::env(CLOCK_SPINE_VT)]
    if {$flavour ne $master} {
      replace_cell [get_full_name $tap] $flavour
      incr spine_swapped
      # Held as unchanged: it is neither moved nor stripped of its wires.
      set inst [$block findInst [get_full_name $tap]]
      dict set old_cells [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getPlacementStatus]]
    }
  }
}
utl::info FLW 951 "Spine: $spine_swapped buffers given the $::env(CLOCK_SPINE_VT) flavour."
lassign [report_windows spine] all_min target

# DELAY AFTER THE BRANCH BUFFER
# Every branch whose earliest register is more than CLOCK_TRIM_SKEW ps before
# the latest register of all gets one buffer on its branch buffer's output
# net, which is short (the branch buffer stands beside its lane pin or its
# tree's first buffer). The cell comes from CLOCK_TRIM_CELLS, the one that
# brings the branch's earliest register nearest to that bound without taking
# its latest past the latest of all. Branches are not made faster.
set bound [expr {$target - $::env(CLOCK_TRIM_SKEW)}]
set added 0
foreach branch [lsort -dictionary [dict keys $branches]] {
  lassign [window $branch] low high
  if {$low >= $bound} {
    continue
  }
  # The buffer is put in through the database: insert_buffer refuses a
  # session whose parasitics come from a SPEF (EST-0104). Its two short
  # nets keep only their pins' load until the route.
  set inst [$block findInst $branch]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [[lindex $loads 0] getAvgXY] found x y
  # A branch balanced before keeps its buffer, and the new one is named
  # after the count of those already there.
  set name ${branch}_trim
  for {set count 1} {[$block findInst $name] ne "NULL"} {incr count} {
    set name ${branch}_trim_$count
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CLOCK_TRIM_CELLS) 0]] $name]
  set buffer_net [odb::dbNet_create $block ${name}_clock]
  $buffer_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffer_net
  }
  [$buffer findITerm A] connect $output
  [$buffer findITerm Y] connect $buffer_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set best {}
  foreach cell $::env(CLOCK_TRIM_CELLS) {
    replace_cell $name $cell
    lassign [window $branch] new_low new_high
    if {$new_high > $target} {
      continue
    }
    set miss [expr {abs($new_low - $bound)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $cell]
    }
  }
  if {$best eq "" || [lindex $best 0] >= $bound - $low} {
    # Every cell takes the branch past the latest register, or none comes
    # nearer to the bound than the branch without a buffer: the buffer goes,
    # and its loads return to the branch buffer's net.
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffer_net
    utl::info FLW 952 [format "Branch %s: %.1f to %.1f ps kept as it is (bound %.1f ps, latest %.1f ps)." \
      $branch $low $high $bound $target]
    continue
  }
  replace_cell $name [lindex $best 1]
  incr added
  lassign [window $branch] new_low new_high
  utl::info FLW 941 [format "Branch %s: %.1f to %.1f ps now %.1f to %.1f ps against %.1f ps, %s." \
    $branch $low $high $new_low $new_high $bound [lindex $best 1]]
}
report_windows after
set resized $spine_swapped

# LANE SCAN_CLK PINS
# In shift mode a lane's receive registers run on its scan_clk pin, which the
# tree stage delays by a chain of buffers beside the pin (clock_balance.tcl),
# and its core registers on its clk_core pin behind the root mux and the
# spine. The chains are sized on placement estimates before the spine takes
# SLVT: on the spine build's fourth ECO pass, flat timing in shift mode read
# each lane's receive registers 118 to 212 ps after its core registers at SS
# (their means, without derate), and hold missed by up to -275 ps at D pins
# between the two inside the lanes. Each chain therefore loses buffers from
# its lane end, as many as bring the scan_clk pin's arrival plus the lane's
# scan_clk insertion nearest to the clk_core pin's arrival plus its clk_core
# insertion (each the middle of the view's range), in shift mode at SS
# without derates. A chain is never lengthened here. The merged nets lose
# their wires and are routed again. CLOCK_SCAN_TRIM=0 leaves the chains.
source $::env(PROJECT_ROOT)/flow/ime_top/lane_insertion.tcl
set scan_trimmed 0
set scan_nets {}
if {![info exists ::env(CLOCK_SCAN_TRIM)] || $::env(CLOCK_SCAN_TRIM)} {
  lassign [lane_insertion $::env(LANE_VIEWS)/ime_lane_slow.lib scan_clk] scan_min scan_max
  lassign [lane_insertion $::env(LANE_VIEWS)/ime_lane_slow.lib clk_core] core_min core_max
  set scan_mid [expr {($scan_min + $scan_max) / 2.0}]
  set core_mid [expr {($core_min + $core_max) / 2.0}]
  # Shift mode: the root mux passes scan_clk to the spine.
  unset_case_analysis [get_ports scan_clk]
  set_case_analysis 1 [get_ports test_mode]
  create_clock -name scan_trim -period 10000 [get_ports scan_clk]
  set_propagated_clock [get_clocks scan_trim]
  proc scan_gap {lane} {
    set scan [get_property [get_pins $lane/scan_clk] arrival_max_rise]
    set core [get_property [get_pins $lane/clk_core] arrival_max_rise]
    if {$scan eq "" || $core eq ""} {
      utl::error FLW 975 "No shift-mode clock arrival at $lane's clock pins."
    }
    return [expr {$scan + $::scan_mid - $core - $::core_mid}]
  }
  foreach tap [lane_taps] {
    set lane [lindex $tap 0]
    set chain_name [regsub -all {/} $lane _]_scan_clk_delay_
    set gap [scan_gap $lane]
    set start_gap $gap
    set removed 0
    while {$gap > $tolerance} {
      set pin_iterm [[$block findInst $lane] findITerm scan_clk]
      set driver [[$pin_iterm getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match ${chain_name}* [[$driver getInst] getName]]} {
        break
      }
      set inst [$driver getInst]
      set in_net [[$inst findITerm A] getNet]
      set out_net [$driver getNet]
      set delay [expr {[get_property [get_pins [$inst getName]/Y] arrival_max_rise]
        - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
      # A buffer whose removal would leave the lane further from its core
      # registers than it is stays.
      if {$gap - $delay < -$gap} {
        break
      }
      foreach iterm [$out_net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $in_net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
      dict set scan_nets [$in_net getName] $in_net
      incr removed
      set gap [scan_gap $lane]
    }
    incr scan_trimmed $removed
    utl::info FLW 976 [format "Scan clock of %s: receive registers %.1f ps from its core registers, %d chain buffers removed, now %.1f ps." \
      $lane $start_gap $removed $gap]
  }
  delete_clock [get_clocks scan_trim]
  unset_case_analysis [get_ports test_mode]
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_clk]
}

# CLOCK PINS
# A register clock pin whose slew at SS is over CLOCK_PIN_SLEW_STRIP ps
# (the TT limit is 60 ps) gets a buffer of its own beside it, the cell from
# CLOCK_TRIM_CELLS that gives the pin the least slew without clocking it
# later than the latest register of all; where none does, its net only
# loses its wires, so that the router draws it again. On the spine build's
# second routing the one such pin sat at the end of a 90 um detour to a
# register 20 um from its leaf buffer, and a new route took the same detour.
set slow_pin_nets {}
set pin_buffers 0
if {[info exists ::env(CLOCK_PIN_SLEW_STRIP)]} {
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {$slew eq "" || $slew <= $::env(CLOCK_PIN_SLEW_STRIP)} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set name [regsub -all {[^A-Za-z0-9_]} [[$iterm getInst] getName] _]_clock_pin
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CLOCK_TRIM_CELLS) 0]] $name]
    set buffer_net [odb::dbNet_create $block ${name}_net]
    $buffer_net setSigType CLOCK
    $iterm disconnect
    $iterm connect $buffer_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set best {}
    foreach cell $::env(CLOCK_TRIM_CELLS) {
      replace_cell $name $cell
      set arrival [mid_arrival $pin]
      set new_slew [get_property $pin slew_max_rise]
      if {$arrival > $target} {
        continue
      }
      if {$best eq "" || $new_slew < [lindex $best 0]} {
        set best [list $new_slew $cell $arrival]
      }
    }
    if {$best eq ""} {
      $iterm disconnect
      $iterm connect $net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $buffer_net
      dict set slow_pin_nets [$net getName] $net
      utl::info FLW 953 [format "Clock pin %s at %.1f ps of slew: no buffer keeps it within %.1f ps, net %s is routed again." \
        [get_full_name $pin] $slew $target [$net getName]]
      continue
    }
    replace_cell $name [lindex $best 1]
    incr pin_buffers
    utl::info FLW 959 [format "Clock pin %s at %.1f ps of slew: %s beside it, %.1f ps of slew, arrival %.1f ps against %.1f ps." \
      [get_full_name $pin] $slew [lindex $best 1] [lindex $best 0] [lindex $best 2] $target]
  }
}

# PLACEMENT AND WIRES
# Unchanged cells are locked for the legalizer, so that only new and resized
# cells move. Every net of a changed cell, and of any cell within one row
# of it, loses its wires, because a pin beside a new cell can lose the
# access point that its old wire used (DRT-1231).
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
foreach other [$block getInsts] {
  if {[[$other getMaster] getType] ne "CORE"} {
    continue
  }
  set box [$other getBBox]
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
  foreach iterm [$other getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set touched [dict merge $touched $slow_pin_nets $scan_nets]
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 942 "Tap balance: $added branch buffers added, $pin_buffers clock pin buffers, $spine_swapped spine buffers swapped, $scan_trimmed scan clock chain buffers removed, [llength $changed] cells changed, [dict size $touched] nets to route again."
global_route -end_incremental
global_connect

write_guides $results/5_2_route_eco.guide
write_db $results/5_2_route_eco_placed.odb
