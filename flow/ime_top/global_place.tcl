# PORT BUFFERS
# Every port gets one buffer on the nearest free sites beside its pin, and
# each receive port's buffer stands right under the lane pin that it feeds,
# so that a lane's rx clock and data see the same cell and nearly the same
# wire. The flow's buffer_ports is off, because it skips the inputs that the
# constraints hold by case analysis. The buffers are FIRM and dont_touch, so
# that neither the legalizer nor repair moves, resizes or removes them.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
if {$buffer_master eq "NULL"} {
  utl::error FLW 931 "Port buffer cell $::env(PORT_BUFFER_CELL) not found."
}
set buffer_width [$buffer_master getWidth]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [expr {8 * $micron}]

# Free sites
set ::row_segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set ::taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED NONE UNPLACED SUGGESTED}} {
    continue
  }
  set box [$inst getBBox]
  for {set y [expr {[$box yMin] - [$box yMin] % $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend ::taken $y [list [$box xMin] [$box xMax]]
  }
}

# Returns the row orientation if the sites from x_min to x_max in the row at
# y are free, or an empty string.
proc free_sites {y x_min x_max site_width} {
  if {![dict exists $::row_segments $y]} {
    return ""
  }
  set orient ""
  foreach segment [dict get $::row_segments $y] {
    lassign $segment row_min row_max row_orient
    if {$x_min >= $row_min && $x_max <= $row_max && ($x_min - $row_min) % $site_width == 0} {
      set orient $row_orient
    }
  }
  if {$orient eq "" || ![dict exists $::taken $y]} {
    return $orient
  }
  foreach interval [dict get $::taken $y] {
    lassign $interval taken_min taken_max
    if {$x_min < $taken_max && $x_max > $taken_min} {
      return ""
    }
  }
  return $orient
}

# Candidate offsets, nearest first: dx in sites along x, dy in rows along y.
proc offsets {x_from x_to y_from y_to site_width row_height reach} {
  set found {}
  for {set dy $y_from} {$dy <= $y_to} {incr dy} {
    for {set dx $x_from} {$dx <= $x_to} {incr dx} {
      set distance [expr {hypot($dx * $site_width, $dy * $row_height)}]
      if {$distance <= $reach} {
        lappend found [list $distance $dx $dy]
      }
    }
  }
  return [lsort -real -index 0 $found]
}
set sites_in_reach [expr {$reach / $site_width}]
set rows_in_reach [expr {$reach / $row_height}]
set side_offsets [dict create \
  west [offsets 0 $sites_in_reach -$rows_in_reach $rows_in_reach $site_width $row_height $reach] \
  east [offsets -$sites_in_reach 0 -$rows_in_reach $rows_in_reach $site_width $row_height $reach] \
  north [offsets -$sites_in_reach $sites_in_reach -$rows_in_reach 0 $site_width $row_height $reach] \
  south [offsets -$sites_in_reach $sites_in_reach 0 $rows_in_reach $site_width $row_height $reach]]

# Receive buffers: every start site that keeps the lane pin over the cell,
# centred ones first, in every row under the lane, highest first.
set receive_offsets {0}
for {set step 1} {$step <= $buffer_width / $site_width} {incr step} {
  lappend receive_offsets $step -$step
}

proc snap {value origin step} {
  return [expr {$origin + (($value - $origin) / $step) * $step}]
}

set inserted 0
set receive 0
set skipped {}
set port_buffers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] == 0} {
    lappend skipped $name
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # Lane pin fed straight from this port
  set lane_pin ""
  if {[regexp {^rx\d_} $name]} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} {
        set lane_pin $iterm
      }
    }
  }

  set label [string map {[ _ ] {}} $name]
  insert_buffer -buffer_cell [$buffer_master getName] -net [get_nets [$net getName]] \
    -location [list [expr {double($pin_x) / $micron}] [expr {double($pin_y) / $micron}]] \
    -buffer_name port_buffer_$label -net_name port_net_$label

  # The buffer is the port net's only other terminal for an input. For an
  # output, the buffer drives the port, and the driver's other loads go back
  # onto the buffer's input so that they do not see its delay. In a
  # hierarchical netlist the port may move to the new net, so its net is
  # looked up again.
  set net [$bterm getNet]
  set buffer ""
  if {[$bterm getIoType] eq "OUTPUT"} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] getMaster] eq $buffer_master} {
      set buffer [$driver getInst]
    }
  } elseif {[llength [$net getITerms]] == 1 && [[[lindex [$net getITerms] 0] getInst] getMaster] eq $buffer_master} {
    set buffer [[lindex [$net getITerms] 0] getInst]
  }
  if {$buffer eq ""} {
    utl::error FLW 932 "Port $name: no single buffer on its net after insertion."
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    set buffer_input [[$buffer findITerm A] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $buffer_input
      }
    }
  }

  # Place
  set slot ""
  if {$lane_pin ne ""} {
    lassign [$lane_pin getAvgXY] found lane_x lane_y
    set lane_bottom [[[$lane_pin getInst] getBBox] yMin]
    set start [snap [expr {$lane_x - $buffer_width / 2}] [$core xMin] $site_width]
    for {set y [snap [expr {$lane_bottom - $row_height}] [$core yMin] $row_height]} \
        {$y >= [$core yMin] && $slot eq ""} {incr y -$row_height} {
      foreach shift $receive_offsets {
        set x [expr {$start + $shift * $site_width}]
        if {$x > $lane_x || $x + $buffer_width < $lane_x} {
          continue
        }
        set orient [free_sites $y $x [expr {$x + $buffer_width}] $site_width]
        if {$orient ne ""} {
          set slot [list $x $y $orient]
          break
        }
      }
    }
    incr receive
  } else {
    # The side is the die edge that the pin's shape touches: its centre
    # lies inside the die by half the pin's length.
    if {[$pin_box xMin] <= [$die xMin]} {
      set side west
      set x [$core xMin]
    } elseif {[$pin_box xMax] >= [$die xMax]} {
      set side east
      set x [snap [expr {[$core xMax] - $buffer_width}] [$core xMin] $site_width]
    } elseif {[$pin_box yMax] >= [$die yMax]} {
      set side north
      set x [snap [expr {$pin_x - $buffer_width / 2}] [$core xMin] $site_width]
    } else {
      set side south
      set x [snap [expr {$pin_x - $buffer_width / 2}] [$core xMin] $site_width]
    }
    set y [snap [expr {min(max($pin_y - $row_height / 2, [$core yMin]), [$core yMax] - $row_height)}] \
      [$core yMin] $row_height]
    foreach offset [dict get $side_offsets $side] {
      lassign $offset distance dx dy
      set slot_x [expr {$x + $dx * $site_width}]
      set slot_y [expr {$y + $dy * $row_height}]
      set orient [free_sites $slot_y $slot_x [expr {$slot_x + $buffer_width}] $site_width]
      if {$orient ne ""} {
        set slot [list $slot_x $slot_y $orient]
        break
      }
    }
  }
  if {$slot eq ""} {
    utl::error FLW 933 "Port $name: no free site for its buffer within reach of the pin."
  }
  lassign $slot x y orient
  $buffer setOrient $orient
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  lappend port_buffers $buffer
  dict lappend ::taken $y [list $x [expr {$x + $buffer_width}]]
  incr inserted
}
# global_connect skips cells marked dont_touch, so the buffers get their
# supplies first.
global_connect
foreach buffer $port_buffers {
  $buffer setDoNotTouch 1
}
if {[llength $skipped]} {
  utl::warn FLW 934 "Ports without a load or driver, left unbuffered: $skipped"
}
utl::info FLW 905 "Port buffers: $inserted placed beside their pins, $receive of them under lane pins."

# SPOTS RELEASED
# The register spots were held fixed through global placement. Detailed
# placement may now move them onto legal sites.
set released 0
foreach name $::register_spot_members {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 907 "Register spots: $released cells released."
