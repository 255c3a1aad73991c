# SETTINGS
set corner $::env(CORNER)
set mode $::env(MODE)
set platform $::env(FLOW_HOME)/platforms/asap7
set lanes [expr {[info exists ::env(LANES)] ? $::env(LANES) : {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}}]
set path_count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 10}]

proc stop {message} {
  puts "FLAT TIMING FAIL $::mode $::corner: $message"
  exit 1
}

if {![dict exists {slow SS typical TT fast FF} $corner]} {
  stop "corner '$corner' (slow, typical or fast)"
}
if {$mode ni {func shift}} {
  stop "mode '$mode' (func or shift)"
}
foreach name {TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    stop "$name '[expr {[info exists ::env($name)] ? $::env($name) : ""}]' is not readable"
  }
}

# LIBRARIES
# The lanes are read from their netlist, so their timing views stay out. The
# fast corner also has a later SIMPLE RVT release, which the flow does not
# read, so each file is named by its release.
set flavour [dict get {slow SS typical TT fast FF} $corner]
set libraries {}
foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
  foreach vt {L R SL} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${flavour}_nldm_$release
  }
}
foreach library $libraries {
  if {![file readable $library]} {
    stop "cell library $library is not readable"
  }
  read_liberty $library
}
foreach library [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}] {
  if {![file readable $library]} {
    stop "library $library is not readable"
  }
  read_liberty $library
}

# NETLISTS
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design -no_black_boxes ime_top]} {
  stop "the top does not link"
}
foreach lane $lanes {
  set instance [get_cells -quiet $lane]
  if {$instance eq "" || [get_property $instance ref_name] ne "ime_lane" || [get_property $instance is_hierarchical] != 1} {
    stop "$lane is not a linked ime_lane netlist"
  }
}

# PARASITICS
# Every copy of the lane reads the lane's own SPEF under its instance path.
read_spef $::env(TOP_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(LANE_SPEF)
}

# CONSTRAINTS
# The top's constraints read flat here, after the parasitics, as sign-off
# reads them. Every warning while they are read is a name that does not
# match the flat netlist, and fails the run once the timing is reported.
set ::clock_tree_built 1
set ::env(PROJECT_ROOT) [expr {[info exists ::env(PROJECT_ROOT)] ? $::env(PROJECT_ROOT) : [pwd]}]
sta::redirect_string_begin
set failed [catch {read_sdc $::env(PROJECT_ROOT)/constraints/ime_top_${mode}.sdc} message]
set constraint_warnings [sta::redirect_string_end]
puts $constraint_warnings
if {$failed} {
  stop "the constraints stop: $message"
}
set constraint_warnings [regexp -all -inline -line {^Warning.*$} $constraint_warnings]
puts "constraints read flat with [llength $constraint_warnings] warnings"
set_propagated_clock [all_clocks]

# LANE CROSSINGS
# The top times each lane by its timing view, so its constraints hold none of
# the crossings inside a lane. Read flat, each lane gets its own bounds here,
# the same as at the lane level: rx clock to clk_core and back through the
# two-flop synchronizers, and the FIFO read as a qualified crossing. Shift
# mode runs every register on scan_clk and has no crossing.
if {$mode eq "func" && (![info exists ::env(LANE_CROSSINGS)] || $::env(LANE_CROSSINGS))} {
  foreach lane $lanes {
    set receive_clock [get_clocks rx[string range $lane end end]_clk]
    set core_sync_inputs [get_pins [list \
      $lane/*u_write_pointer_sync*sync_stage1*/D \
      $lane/*u_overflow_sync*sync_stage1*/D \
      $lane/*u_flush_ack_sync*sync_stage1*/D \
      $lane/*u_rx_reset_state_sync*sync_stage1*/D]]
    set receive_sync_inputs [get_pins [list \
      $lane/*u_read_pointer_sync*sync_stage1*/D \
      $lane/*u_flush_sync*sync_stage1*/D]]
    set fifo_storage [get_cells $lane/*u_cdc_fifo*storage*]
    puts [format "%s crossings: %d into clk_core, %d into %s, %d FIFO storage flops" $lane \
      [llength $core_sync_inputs] [llength $receive_sync_inputs] [get_name $receive_clock] [llength $fifo_storage]]
    if {![llength $core_sync_inputs] || ![llength $receive_sync_inputs] || ![llength $fifo_storage]} {
      stop "the crossings of $lane are not found"
    }

    # Gray pointers, overflow flag, flush reply and receive reset state.
    set_max_delay 800 -ignore_clock_latency -from $receive_clock -to $core_sync_inputs
    set_false_path -hold -from $receive_clock -to $core_sync_inputs
    # A FIFO word is read only after the write pointer that covers it has crossed.
    set_max_delay 800 -ignore_clock_latency -from $fifo_storage -to [get_clocks clk_core]
    set_false_path -hold -from $fifo_storage -to [get_clocks clk_core]
    # Gray read pointer and flush request.
    set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_core] -to $receive_sync_inputs
    set_false_path -hold -from [get_clocks clk_core] -to $receive_sync_inputs
  }
}

# ANNOTATION
# A driver without parasitics is allowed only where it drives nothing, as the
# tree's dummy loads and unused tie cells do.
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "."}]
set annotation_report $report_dir/unannotated_${mode}_$corner.txt
report_parasitic_annotation -report_unannotated > $annotation_report
set channel [open $annotation_report]
set unannotated {}
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] ne "" && ![string match Found* $line]} {
    lappend unannotated [string trim $line]
  }
}
close $channel
set floating 0
set driving {}
foreach name $unannotated {
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  if {$pin ne "" && ($net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] <= 1)} {
    incr floating
    continue
  }
  lappend driving $name
}
puts "unannotated drivers: [llength $unannotated], of which $floating drive nothing"
if {[llength $driving]} {
  puts "unannotated drivers with loads: [lrange $driving 0 19]"
  stop "[llength $driving] drivers with loads have no parasitics"
}

puts ""
puts "FLAT TIMING ime_top with [llength $lanes] lane netlists, $mode mode, $corner corner"
puts "top    $::env(TOP_NETLIST), $::env(TOP_SPEF)"
puts "lanes  $::env(LANE_NETLIST), $::env(LANE_SPEF)"
puts ""

# SLACK BY CLOCK
# Each endpoint counts once, at its worst path, under the clock that
# captures it. Bounds without a capture clock count as unclocked.
set negative 0
foreach delay {max min} {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  set endpoints {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {[dict exists $endpoints $endpoint] && [lindex [dict get $endpoints $endpoint] 0] <= $slack} {
      continue
    }
    set clock [get_property $path endpoint_clock]
    dict set endpoints $endpoint [list $slack [expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}]]
  }
  set worst {}
  set total {}
  set count {}
  dict for {endpoint entry} $endpoints {
    lassign $entry slack clock_name
    if {![dict exists $worst $clock_name] || $slack < [lindex [dict get $worst $clock_name] 0]} {
      dict set worst $clock_name [list $slack $endpoint]
    }
    dict incr count $clock_name
    if {$slack < 0} {
      dict set total $clock_name [expr {[dict exists $total $clock_name] ? [dict get $total $clock_name] + $slack : $slack}]
    }
  }
  # Hold misses by level and pin, so that misses at D pins that scan_en
  # deselects in shift mode read apart from those at the scan inputs.
  if {$delay eq "min"} {
    set kinds {}
    dict for {endpoint entry} $endpoints {
      if {[lindex $entry 0] >= 0} {
        continue
      }
      if {[string first / $endpoint] < 0} {
        dict incr kinds "top port"
        continue
      }
      set level [expr {[regexp {^u_lane\d/} $endpoint] ? "lane" : "top"}]
      dict incr kinds "$level [lindex [split $endpoint /] end]"
    }
    foreach kind [lsort [dict keys $kinds]] {
      puts [format "hold misses at %-16s %6d" $kind [dict get $kinds $kind]]
    }
  }
  foreach clock_name [lsort [dict keys $worst]] {
    lassign [dict get $worst $clock_name] slack endpoint
    set tns [expr {[dict exists $total $clock_name] ? [dict get $total $clock_name] : 0.0}]
    puts [format "%-5s %-10s WNS %9.1f ps  TNS %11.1f ps  %6d endpoints, worst at %s" \
      $check $clock_name $slack $tns [dict get $count $clock_name] $endpoint]
    if {$slack < 0} {
      incr negative
    }
  }
}

# CLOCK ARRIVALS
# The same sink arrivals as the clock report's, read here across both levels
# at once, as a check on the report's sum of top arrival and lane share.
proc active_edge {pin} {
  foreach edge [get_timing_edges -from $pin] {
    if {[$edge role] in {"Reg Clk to Q" setup}} {
      return [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  return ""
}

# In shift mode no edge passes the clock gates, whose SE is held at 1, so
# their registers are counted apart.
set arrivals {}
set unreached 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set edge [active_edge $pin]
  if {$edge eq ""} {
    continue
  }
  if {abs([get_property $pin arrival_max_$edge]) > 1e9 || abs([get_property $pin arrival_min_$edge]) > 1e9} {
    incr unreached
    continue
  }
  set inverted [expr {[get_property $pin arrival_max_rise] > [get_property $pin arrival_max_fall]}]
  foreach clock [get_property $pin clocks] {
    set offset [expr {($edge eq "fall") != $inverted ? [get_property $clock period] / 2.0 : 0.0}]
    set late [expr {[get_property $pin arrival_max_$edge] - $offset}]
    set mid [expr {($late + [get_property $pin arrival_min_$edge] - $offset) / 2.0}]
    dict lappend arrivals [get_name $clock] [list $late $mid]
  }
}
puts ""
puts "register clock pins that no clock edge reaches: $unreached"
foreach clock_name [lsort [dict keys $arrivals]] {
  set late_values [lmap entry [dict get $arrivals $clock_name] {lindex $entry 0}]
  set mid_values [lmap entry [dict get $arrivals $clock_name] {lindex $entry 1}]
  puts [format "%-10s %6d register clock pins, insertion %.1f ps late, skew %.1f ps mid" $clock_name \
    [llength $late_values] [tcl::mathfunc::max {*}$late_values] \
    [expr {[tcl::mathfunc::max {*}$mid_values] - [tcl::mathfunc::min {*}$mid_values]}]]
}

# LANE BOUNDARY
# Paths through a lane's data pins, into the lane and out of it. Clock pins
# carry no data path.
set lane_inputs {}
set lane_outputs {}
foreach lane $lanes {
  foreach pin [get_pins $lane/*] {
    if {[string range [get_full_name $pin] [string length $lane/] end] in {clk_core rx_clk scan_clk}} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend lane_inputs $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend lane_outputs $pin
    }
  }
}
foreach {direction pins} [list "into a lane" $lane_inputs "out of a lane" $lane_outputs] {
  foreach delay {max min} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    puts ""
    puts "worst $check paths $direction"
    set rows {}
    foreach path [find_timing_paths -through $pins -path_delay $delay -sort_by_slack \
                    -group_path_count $path_count -endpoint_path_count 1] {
      set clock [get_property $path endpoint_clock]
      lappend rows [list [get_property $path slack] [expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$path_count - 1}]] {
      puts [format "  %9.1f ps  %-10s %s -> %s" {*}$row]
    }
    report_checks -through $pins -path_delay $delay -group_path_count 1 -fields {fanout cap slew} -digits 1
  }
}

if {$negative || [llength $constraint_warnings]} {
  puts "FLAT TIMING FAIL $mode $corner: $negative clocks with negative slack,\
    [llength $constraint_warnings] constraint warnings"
  exit 1
}
puts "FLAT TIMING PASS $mode $corner"
exit 0
