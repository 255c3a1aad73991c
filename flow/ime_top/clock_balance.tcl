# LANE BALANCE
# The taps are first brought to the latest lane pin arrival, by buffers
# ahead of the earlier taps. Each register branch is then brought to its own
# lane's pin arrival plus the lanes' mean insertion (read from their slow
# view), by buffers ahead of its register buffer. Both stop within half a
# buffer, or at CLOCK_BALANCE_TOLERANCE ps. A register branch later than its
# lane is left as built and shows in the log, because delaying a tap would
# part the lanes again. test_mode is held low and the derates are off
# meanwhile, so that scan_clk and OCV do not count, and the constraints are
# read again afterwards.
#
# SPINE ESTIMATE
# The tree stage estimates clock wires on M5 (clock_spine.tcl), but the
# spine is routed on CLOCK_SPINE_LAYERS at three times the minimum width:
# on M5 a 195 um spine segment reads about five times the resistance that
# it has routed. The taps are therefore compared with clock wires estimated
# on the spine's lower layer at a third of its resistance per micron (the
# platform's layer values, from its SET_RC_TCL file). On a copy of run 6's
# placed top with taps 3 and 4 split over several register buffers
# (CLOCK_TAP_SINKS), the M5 estimate read those two taps 30 to 40 ps late
# for their extra load, and the balance delayed the other six; on the global
# routes lanes 3 and 4 then came 32 ps before the rest. Each register
# branch is compared with its own lane's pin under the M5 estimate, where
# the spine up to the tap is common to both and drops out.
proc spine_wire_rc {} {
  set layer [lindex [split $::env(CLOCK_SPINE_LAYERS) -] 0]
  set f [open $::env(SET_RC_TCL)]
  set text [read $f]
  close $f
  if {![regexp "set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)" $text -> resistance capacitance]} {
    utl::error FLW 989 "Clock balance: no resistance and capacitance for $layer in $::env(SET_RC_TCL)."
  }
  return [list [expr {$resistance / 3.0}] $capacitance]
}
lassign [spine_wire_rc] spine_resistance spine_capacitance
source $::env(PROJECT_ROOT)/flow/ime_top/lane_insertion.tcl
set lane_library $::env(CLOCK_LANE_LIB)
lassign [lane_insertion $lane_library] lane_min lane_max
set lane_mean [expr {($lane_min + $lane_max) / 2}]

set_propagated_clock [all_clocks]
unset_timing_derate
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement

proc branch_sinks {driver} {
  set found {}
  set net [get_nets -quiet -of_objects $driver]
  if {![llength $net]} {
    return {}
  }
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match BUF* [get_property $cell ref_name]]} {
      lappend found {*}[branch_sinks [get_pins -of_objects $cell -filter "direction == output"]]
    } else {
      lappend found $pin
    }
  }
  return $found
}

proc mean_late_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc delay_ahead {inst delay_buffer round} {
  set input [$inst findITerm A]
  lassign [$input getAvgXY] found pin_x pin_y
  set name [$inst getName]_delay_$round
  insert_buffer -buffer_cell $delay_buffer -net [[$input getNet] getName] \
    -load_pins [list "[$inst getName]/A"] -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name $name -net_name ${name}_clock
}

# One buffer is put in first to measure a step, then the rest in one go.
# FIRST numbers the new buffers after those of an earlier call.
proc delay_branch {inst pins gap delay_buffer {first 0}} {
  set start [mean_late_arrival $pins]
  delay_ahead $inst $delay_buffer $first
  estimate_parasitics -placement
  set step [expr {[mean_late_arrival $pins] - $start}]
  set count [expr {max(1, int(round($gap / $step)))}]
  for {set round 1} {$round < $count} {incr round} {
    delay_ahead $inst $delay_buffer [expr {$first + $round}]
  }
  estimate_parasitics -placement
  return $count
}

# TAPS
set delay_buffer $::env(CLOCK_DELAY_BUFFER)
set added 0
set_wire_rc -clock -resistance $spine_resistance -capacitance $spine_capacitance
estimate_parasitics -placement
set pin_arrivals {}
foreach branch $::clock_branches {
  lappend pin_arrivals [mean_late_arrival [get_pins "[[[lindex $branch 3] getInst] getName]/clk_core"]]
}
set latest [tcl::mathfunc::max {*}$pin_arrivals]
# A tap within half a delay buffer (about 25 ps) of the latest is left as
# it is, because one buffer would put it further off the other side.
foreach branch $::clock_branches arrival $pin_arrivals {
  if {$latest - $arrival > max($::env(CLOCK_BALANCE_TOLERANCE), 12.5)} {
    set lane_clock [get_pins "[[[lindex $branch 3] getInst] getName]/clk_core"]
    incr added [delay_branch [lindex $branch 1] [list $lane_clock] [expr {$latest - $arrival}] $delay_buffer]
  }
}

utl::info FLW 990 [format "Clock balance: taps on the spine estimate (%.4f kohm/um, %.4f fF/um), lane pins %s ps." \
  $spine_resistance $spine_capacitance [join [lmap branch $::clock_branches {format %.1f \
  [mean_late_arrival [get_pins "[[[lindex $branch 3] getInst] getName]/clk_core"]]}] ", "]]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# REGISTERS TO THEIR LANE
set total 0.0
foreach branch $::clock_branches {
  set total [expr {$total + [mean_late_arrival [get_pins "[[[lindex $branch 3] getInst] getName]/clk_core"]]}]
}
# The centre branch (clock_spine.tcl) hangs on the root and takes the mean.
set lane_arrival [expr {$total / [llength $::clock_branches] + $lane_mean}]
# Every register buffer of a tap (clock_spine.tcl) is brought there alike.
set register_branches [lmap branch $::clock_branches {lrange $branch 2 3}]
foreach branch $::tap_register_branches {
  lappend register_branches [lrange $branch 1 2]
}
foreach branch $register_branches {
  lassign $branch register_buffer lane_pin
  set lane_clock [get_pins "[[$lane_pin getInst] getName]/clk_core"]
  set registers [branch_sinks [get_pins "[$register_buffer getName]/Y"]]
  set register_arrival [mean_late_arrival $registers]
  set own_arrival [expr {[mean_late_arrival [list $lane_clock]] + $lane_mean}]
  if {$own_arrival - $register_arrival > max($::env(CLOCK_BALANCE_TOLERANCE), 12.5)} {
    incr added [delay_branch $register_buffer $registers [expr {$own_arrival - $register_arrival}] $delay_buffer]
    set register_arrival [mean_late_arrival $registers]
  }
  utl::info FLW 915 [format "Clock balance %s %s: pin %.1f ps, tap slew %.1f ps, lane's registers %.1f ps, registers %.1f ps, %d sinks." \
    [[$lane_pin getInst] getName] [$register_buffer getName] [mean_late_arrival [list $lane_clock]] [get_property $lane_clock slew_max_rise] \
    $own_arrival $register_arrival [llength $registers]]
}
# A centre branch (clock_spine.tcl) is brought to the same mean.
foreach branch $::centre_branches {
  set register_buffer [lindex $branch 1]
  set registers [branch_sinks [get_pins "[$register_buffer getName]/Y"]]
  set register_arrival [mean_late_arrival $registers]
  set start_arrival $register_arrival
  # The first buffer, on the root's net, takes more delay than the rest of
  # the chain, so the chain falls short of the gap measured by it (37 ps of
  # 284 ps at the tree of make signoff run 6) and is lengthened again, at
  # most three times.
  set chain 0
  for {set round 0} {$round < 3 && $lane_arrival - $register_arrival > max($::env(CLOCK_BALANCE_TOLERANCE), 12.5)} {incr round} {
    incr chain [delay_branch $register_buffer $registers [expr {$lane_arrival - $register_arrival}] $delay_buffer $chain]
    set register_arrival [mean_late_arrival $registers]
  }
  incr added $chain
  utl::info FLW 986 [format "Clock balance %s: lanes' mean %.1f ps, registers %.1f ps before, %.1f ps now, %d sinks, %d delay buffers." \
    [$register_buffer getName] $lane_arrival $start_arrival $register_arrival [llength $registers] $chain]
}

# CFG_CLK TREE IN SHIFT MODE
# The top's chains run through cfg_clk and clk_core registers alike, and in
# shift mode both trees hang off scan_clk behind their muxes. The cfg_clk
# tree is short and the clk_core spine long, so every cfg_clk register is
# delayed to the clk_core registers' mean in shift mode. cfg_clk is
# asynchronous in functional mode, where the added latency costs nothing.
set cfg_registers {}
foreach pin [all_registers -clock cfg_clk -clock_pins] {
  if {[get_property $pin arrival_max_rise] ni {INF -INF}} {
    lappend cfg_registers $pin
  }
}
set core_registers {}
foreach branch $::clock_branches {
  lappend core_registers {*}[branch_sinks [get_pins "[[lindex $branch 2] getName]/Y"]]
}
foreach branch [concat $::centre_branches $::tap_register_branches] {
  lappend core_registers {*}[branch_sinks [get_pins "[[lindex $branch 1] getName]/Y"]]
}
set_case_analysis 1 [get_ports test_mode]
set cfg_muxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_cfg_clock_mux/u_mux [$inst getName]]} {
    lappend cfg_muxes $inst
  }
}

# CFG_CLK MUX COPIES
# The flow's inverter repair ahead of the tree builder copies the cfg_clk mux
# next to a far group of its registers, and each copy has its own wires from
# the clock ports. The copy by the port then clocks its registers ahead of
# the others, and their read data misses hold against the port budget, which
# counts from the mean. Each copy is delayed ahead of its clock input, A1 for
# cfg_clk and B1 for scan_clk, to the latest copy in that mode, so one mode's
# balance does not move the other.
proc delay_input {inst pin_name delay_buffer round} {
  set input [$inst findITerm $pin_name]
  lassign [$input getAvgXY] found pin_x pin_y
  set name [regsub -all {/} [$inst getName] _]_${pin_name}_delay_$round
  insert_buffer -buffer_cell $delay_buffer -net [[$input getNet] getName] \
    -load_pins [list "[$inst getName]/$pin_name"] -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name $name -net_name ${name}_clock
}
foreach {select pin_name} {0 A1 1 B1} {
  set_case_analysis $select [get_ports test_mode]
  estimate_parasitics -placement
  set copy_arrivals {}
  foreach mux $cfg_muxes {
    dict set copy_arrivals [$mux getName] [mean_late_arrival [branch_sinks [get_pins "[$mux getName]/Y"]]]
  }
  set latest [tcl::mathfunc::max {*}[dict values $copy_arrivals]]
  foreach mux $cfg_muxes {
    set registers [branch_sinks [get_pins "[$mux getName]/Y"]]
    set start_arrival [dict get $copy_arrivals [$mux getName]]
    set copy_arrival $start_arrival
    set count 0
    set step 25.0
    for {set round 0} {$round < 12 && $latest - $copy_arrival > max($::env(CLOCK_BALANCE_TOLERANCE), $step / 2)} {incr round} {
      set batch [expr {max(1, int(($latest - $copy_arrival) / $step * 2 / 3))}]
      for {set buffer 0} {$buffer < $batch} {incr buffer} {
        delay_input $mux $pin_name $delay_buffer $count
        incr count
      }
      estimate_parasitics -placement
      set copy_arrival [mean_late_arrival $registers]
      set step [expr {($copy_arrival - $start_arrival) / $count}]
    }
    incr added $count
    utl::info FLW 924 [format "Clock balance of %s at %s: %d registers %.1f ps, latest copy %.1f ps, %d buffers." \
      [$mux getName] $pin_name [llength $registers] $copy_arrival $latest $count]
  }
}

# CFG_CLK REGISTERS TO THE CLK_CORE MEAN
proc delay_after {inst delay_buffer round} {
  set output [$inst findITerm Y]
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  lassign [$output getAvgXY] found pin_x pin_y
  set name [regsub -all {/} [$inst getName] _]_delay_$round
  insert_buffer -buffer_cell $delay_buffer -net [[$output getNet] getName] -load_pins $loads \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] -buffer_name $name -net_name ${name}_clock
}
# The delay per buffer is measured as it goes, and each round puts in two
# thirds of what the remaining difference asks for.
set cfg_arrival [mean_late_arrival $cfg_registers]
set core_arrival [mean_late_arrival $core_registers]
set start_arrival $cfg_arrival
set count 0
set step 25.0
for {set round 0} {$round < 12 && $core_arrival - $cfg_arrival > max($::env(CLOCK_BALANCE_TOLERANCE), $step / 2)} {incr round} {
  set batch [expr {max(1, int(($core_arrival - $cfg_arrival) / $step * 2 / 3))}]
  for {set buffer 0} {$buffer < $batch} {incr buffer} {
    foreach mux $cfg_muxes {
      delay_after $mux $delay_buffer $count
    }
    incr count
  }
  estimate_parasitics -placement
  set cfg_arrival [mean_late_arrival $cfg_registers]
  set step [expr {($cfg_arrival - $start_arrival) / $count}]
}
incr added [expr {$count * [llength $cfg_muxes]}]
utl::info FLW 917 [format "Clock balance in shift mode: cfg_clk registers %.1f ps, clk_core registers %.1f ps, %d cfg_clk muxes." \
  $cfg_arrival $core_arrival [llength $cfg_muxes]]

# LANE SCAN_CLK PINS
# In shift mode the lanes' registers run on their own scan_clk pins, fed
# straight from the port, while the top's run behind the mux and the spine.
# Each lane's scan_clk pin is delayed to the same mean, so that the paths
# between the lanes and the top hold in shift mode without repair.
lassign [lane_insertion $lane_library scan_clk] scan_min scan_max
set scan_mean [expr {($scan_min + $scan_max) / 2}]
proc delay_pin {pin_name delay_buffer round} {
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  set name [regsub -all {/} $pin_name _]_delay_$round
  set inst [[ord::get_db_block] findInst [get_name [get_cells -of_objects $pin]]]
  lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found pin_x pin_y
  insert_buffer -buffer_cell $delay_buffer -net [get_name $net] -load_pins [list $pin_name] \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name $name -net_name ${name}_clock
}
foreach branch $::clock_branches {
  set lane [[[lindex $branch 3] getInst] getName]
  set pin_name $lane/scan_clk
  set start_arrival [mean_late_arrival [get_pins $pin_name]]
  set lane_arrival $start_arrival
  set count 0
  set step 25.0
  for {set round 0} {$round < 12 && $core_arrival - $lane_arrival - $scan_mean > max($::env(CLOCK_BALANCE_TOLERANCE), $step / 2)} {incr round} {
    set batch [expr {max(1, int(($core_arrival - $lane_arrival - $scan_mean) / $step * 2 / 3))}]
    for {set buffer 0} {$buffer < $batch} {incr buffer} {
      delay_pin $pin_name $delay_buffer $count
      incr count
    }
    estimate_parasitics -placement
    set lane_arrival [mean_late_arrival [get_pins $pin_name]]
    set step [expr {($lane_arrival - $start_arrival) / $count}]
  }
  incr added $count
  utl::info FLW 918 [format "Clock balance in shift mode: %s registers %.1f ps, %d buffers." \
    $lane [expr {$lane_arrival + $scan_mean}] $count]
}

utl::info FLW 916 "Clock balance: $added delay buffers."
unset_case_analysis [get_ports test_mode]
