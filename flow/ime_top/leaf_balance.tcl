# LEAF BALANCE
# The lane balance matches each tap's mean only, and the leaves of one tap
# spread on either side of it. Every leaf of the register trees
# earlier than the latest tap mean by more than CLOCK_BALANCE_TOLERANCE ps is
# delayed to it at the slow corner, with the same settings as the lane
# balance (test_mode low, derates off). Buffers can only add delay, so leaves
# later than the target stay as built and are listed in the log.
set_propagated_clock [all_clocks]
unset_timing_derate
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement

# The tree builder hangs inverters on some nets as dummy loads, also on
# buffers that drive only buffers otherwise. They are not sinks, because
# delaying such a buffer would delay every leaf below it.
proc register_leaves {driver} {
  set leaves {}
  set sinks {}
  set net [get_nets -quiet -of_objects $driver]
  if {![llength $net]} {
    return {}
  }
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match BUF* $master]} {
      lappend leaves {*}[register_leaves [get_pins -of_objects $cell -filter "direction == output"]]
    } elseif {![string match *INV* $master]} {
      lappend sinks $pin
    }
  }
  if {[llength $sinks]} {
    lappend leaves [list [get_full_name [get_cells -of_objects $driver]] $sinks]
  }
  return $leaves
}

# A chain grows at the leaf's input, so each new buffer goes between the
# last one and the leaf. The names differ from the lane balance's, which can
# have delayed the same buffer when a tap's tree is a single leaf.
proc delay_leaf {inst_name delay_buffer round} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set input [$inst findITerm A]
  lassign [$input getAvgXY] found pin_x pin_y
  set name [regsub -all {/} $inst_name _]_leaf_$round
  insert_buffer -buffer_cell $delay_buffer -net [[$input getNet] getName] \
    -load_pins [list "$inst_name/A"] -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name $name -net_name ${name}_clock
}

# LEAVES AND TARGET
# The balance below walks each tap's first register buffer only.
if {[llength $::tap_register_branches]} {
  utl::error FLW 988 "Leaf balance: taps with more than one register buffer (CLOCK_TAP_SINKS) are not covered."
}
set leaves {}
set tap_registers {}
set target -1e9
foreach branch $::clock_branches {
  set register_buffer [lindex $branch 2]
  set registers {}
  foreach leaf [register_leaves [get_pins "[$register_buffer getName]/Y"]] {
    lappend registers {*}[lindex $leaf 1]
    lappend leaves [list {*}$leaf [$register_buffer getName]]
  }
  dict set tap_registers [$register_buffer getName] $registers
  set target [expr {max($target, [mean_late_arrival $registers])}]
}
set start_arrivals {}
foreach leaf $leaves {
  lappend start_arrivals [mean_late_arrival [lindex $leaf 1]]
}
utl::info FLW 930 [format "Leaf balance: %d leaves, means %.1f to %.1f ps, target %.1f ps." \
  [llength $leaves] [tcl::mathfunc::min {*}$start_arrivals] [tcl::mathfunc::max {*}$start_arrivals] $target]

# DELAY BUFFERS
# One buffer goes ahead of every early leaf to measure its step, and the
# rest follow in rounds, each filling what the measured step asks for, until
# the leaf is within the tolerance or half a step of the target.
set delay_buffer $::env(CLOCK_DELAY_BUFFER)
set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
set counts [lrepeat [llength $leaves] 0]
set steps [lrepeat [llength $leaves] 0.0]
set arrivals $start_arrivals
for {set round 0} {$round < 6} {incr round} {
  set inserted 0
  for {set index 0} {$index < [llength $leaves]} {incr index} {
    set count [lindex $counts $index]
    set step [lindex $steps $index]
    set remaining [expr {$target - [lindex $arrivals $index]}]
    if {$remaining <= ($count ? max($tolerance, $step / 2) : $tolerance)} {
      continue
    }
    set batch [expr {$count == 0 ? 1 : max(1, int(round($remaining / $step)))}]
    for {set buffer 0} {$buffer < $batch} {incr buffer} {
      delay_leaf [lindex $leaves $index 0] $delay_buffer [expr {$count + $buffer}]
    }
    lset counts $index [expr {$count + $batch}]
    incr inserted $batch
  }
  if {!$inserted} {
    break
  }
  estimate_parasitics -placement
  set arrivals {}
  set new_steps {}
  foreach leaf $leaves before $start_arrivals count $counts step $steps {
    set arrival [mean_late_arrival [lindex $leaf 1]]
    lappend arrivals $arrival
    if {$count} {
      lappend new_steps [expr {max(5.0, ($arrival - $before) / $count)}]
    } else {
      lappend new_steps $step
    }
  }
  set steps $new_steps
  utl::info FLW 931 [format "Leaf balance round %d: %d buffers, leaf means %.1f to %.1f ps." \
    $round $inserted [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

set leaf_buffers [tcl::mathop::+ {*}$counts]
set late 0
foreach leaf $leaves arrival $arrivals {
  if {$arrival - $target > $tolerance} {
    utl::info FLW 932 [format "Leaf %s under %s stays late: %.1f ps, %d sinks." \
      [lindex $leaf 0] [lindex $leaf 2] $arrival [llength [lindex $leaf 1]]]
    incr late
  }
}

# LANES TO THE NEW TAP MEANS
# Raising the early leaves raises each tap's mean above its lane's insertion,
# so each lane's branch is delayed after it as in the lane balance. A buffer
# at a lane pin was seen to add about 25 ps, so a lane within half of that
# is left alone, because one buffer would leave it further off.
lassign [lane_insertion $::env(CLOCK_LANE_LIB)] lane_min lane_max
set lane_mean [expr {($lane_min + $lane_max) / 2}]
set lane_buffers 0
foreach branch $::clock_branches {
  lassign $branch x lane_buffer register_buffer lane_pin
  set lane_clock [get_pins "[[$lane_pin getInst] getName]/clk_core"]
  set registers [dict get $tap_registers [$register_buffer getName]]
  set register_arrival [mean_late_arrival $registers]
  set start_arrival [expr {[mean_late_arrival [list $lane_clock]] + $lane_mean}]
  set lane_arrival $start_arrival
  set count 0
  set step 25.0
  for {set round 0} {$round < 6 && $register_arrival - $lane_arrival > max($tolerance, $step / 2)} {incr round} {
    set batch [expr {$count == 0 ? 1 : max(1, int(round(($register_arrival - $lane_arrival) / $step)))}]
    for {set buffer 0} {$buffer < $batch} {incr buffer} {
      delay_leaf [$lane_buffer getName] $delay_buffer $count
      incr count
    }
    estimate_parasitics -placement
    set lane_arrival [expr {[mean_late_arrival [list $lane_clock]] + $lane_mean}]
    set register_arrival [mean_late_arrival $registers]
    set step [expr {max(5.0, ($lane_arrival - $start_arrival) / $count)}]
  }
  incr lane_buffers $count
  utl::info FLW 933 [format "Leaf balance %s: lane %.1f ps, registers %.1f ps, %d buffers." \
    [[$lane_pin getInst] getName] $lane_arrival $register_arrival $count]
}

utl::info FLW 934 "Leaf balance: $leaf_buffers leaf buffers, $lane_buffers lane buffers, $late leaves later than the target."
unset_case_analysis [get_ports test_mode]
