# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, between M1 and M2. The
# tree is routed from M4 up, so it is estimated on M5 (19 ohm/um) instead.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set ::spine_buffer [[ord::get_db] findMaster $::env(CLOCK_SPINE_BUFFER)]
set ::tap_buffer [[ord::get_db] findMaster $::env(CLOCK_TAP_BUFFER)]
set ::spine_segment [expr {$::env(CLOCK_SPINE_SEGMENT) * $micron}]

proc clock_net_of {inst_name} {
  foreach iterm [[[ord::get_db_block] findInst $inst_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  utl::error FLW 910 "No output net on $inst_name."
}

set core_clock [clock_net_of u_core_clock_mux/u_mux]
set cfg_clock [clock_net_of u_cfg_clock_mux/u_mux]

# BANK CLOCK PINS
# The tree builder would put the register files on the lanes' macro tree,
# clocked well before their own read and write registers. Their clock pins
# come off the net here and get a buffer of their own in the register tree
# once the tree is built.
set ::bank_clock_pins {}
foreach iterm [$core_clock getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "fakeregfile_128x64"} {
    lappend ::bank_clock_pins $iterm
  }
}
foreach iterm $::bank_clock_pins {
  $iterm disconnect
}

# SPINE ROW AND LANE PINS
# The trunk runs east to west halfway between the banks' top edge and the
# core's, and each lane's tap stands in the first row above its clock pin.
set bank_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set bank_top [expr {max($bank_top, [[$inst getBBox] yMax])}]
  }
}
set ::spine_y [expr {(($bank_top + [$core yMax]) / 2 / $row_height) * $row_height}]

set lane_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ime_lane"} {
    set pin [$inst findITerm clk_core]
    lassign [$pin getAvgXY] found x y
    set tap_y [expr {([[$inst getBBox] yMax] + $row_height - 1) / $row_height * $row_height}]
    lappend lane_pins [list $x $pin $tap_y]
  }
}
set lane_pins [lsort -integer -index 0 $lane_pins]

proc new_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# SPINE
# A balanced binary tree over the taps: each node sits at the mean position
# of the taps below it, and every edge is cut into equal segments of at most
# CLOCK_SPINE_SEGMENT um, so that every tap sees the same wire and buffers.
# The last edge of each branch runs along the trunk to the lane's column and
# drops to the tap, with the tap's register buffer at the corner.
set ::spine_count 0
set ::spine_nets {}
set ::clock_branches {}
proc spine_branch {driver_net from_x taps} {
  set to_x 0
  foreach tap $taps {
    incr to_x [lindex $tap 0]
  }
  set to_x [expr {$to_x / [llength $taps]}]
  set length [expr {abs($to_x - $from_x)}]
  if {[llength $taps] == 1} {
    lassign [lindex $taps 0] x lane_pin tap_y
    incr length [expr {$::spine_y - $tap_y}]
  }
  set segments [expr {max(1, int(ceil($length / double($::spine_segment))))}]
  set last [expr {[llength $taps] == 1 ? $segments - 1 : $segments}]
  for {set step 1} {$step <= $last} {incr step} {
    set position [expr {$from_x + ($to_x - $from_x) * $step / $segments}]
    set inst [new_buffer clock_spine_[incr ::spine_count] $::spine_buffer $position $::spine_y]
    [$inst findITerm A] connect $driver_net
    lappend ::spine_nets $driver_net
    set driver_net [[$inst findITerm Y] getNet]
  }
  if {[llength $taps] > 1} {
    set half [expr {[llength $taps] / 2}]
    spine_branch $driver_net $to_x [lrange $taps 0 [expr {$half - 1}]]
    spine_branch $driver_net $to_x [lrange $taps $half end]
    return
  }

  # TAP AND REGISTER BUFFER
  set tap [llength $::clock_branches]
  set lane_buffer [new_buffer clock_lane_$tap $::tap_buffer $x $tap_y]
  [$lane_buffer findITerm A] connect $driver_net
  $lane_pin connect [[$lane_buffer findITerm Y] getNet]
  set register_buffer [new_buffer clock_registers_$tap $::spine_buffer $x $::spine_y]
  [$register_buffer findITerm A] connect $driver_net
  lappend ::spine_nets $driver_net
  lappend ::clock_branches [list $x $lane_buffer $register_buffer $lane_pin]
}

set sinks {}
foreach iterm [$core_clock getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend sinks $iterm
  }
}
foreach iterm $sinks {
  $iterm disconnect
}

set root [new_buffer clock_spine_root $::spine_buffer $centre $::spine_y]
[$root findITerm A] connect $core_clock
lappend ::spine_nets $core_clock
set half [expr {[llength $lane_pins] / 2}]
spine_branch [[$root findITerm Y] getNet] $centre [lrange $lane_pins 0 [expr {$half - 1}]]
spine_branch [[$root findITerm Y] getNet] $centre [lrange $lane_pins $half end]

# CENTRE BRANCH
# Most of the top's registers stand in the column above the keep-out, between
# lanes 3 and 4, under the spine's root: hung on the nearest tap by x, taps 3
# and 4 took 2,937 and 3,730 sinks and the other six 101 to 1,081 (tree stage
# of make signoff run 6), their trees were six buffers deep against three to
# five (the branch buffer counted), and they reached their registers 38 to 41 ps after the lanes' mean,
# where the balance can only add delay. With CLOCK_CENTRE_BRANCH = 1 a
# register buffer beside the root, driven by the root's output, takes the
# sinks nearer to the die's centre than to any tap, so that their deep tree
# starts well ahead of the taps (363.6 ps to its registers against the
# lanes' mean of 647.6 ps on run 6's placed top); the lane balance then
# delays it to the lanes' mean like every other register branch.
set ::centre_branches {}
if {[info exists ::env(CLOCK_CENTRE_BRANCH)] && $::env(CLOCK_CENTRE_BRANCH)} {
  set centre_y [expr {$::spine_y - $row_height}]
  set centre_buffer [new_buffer clock_registers_[llength $::clock_branches] $::spine_buffer $centre $centre_y]
  [$centre_buffer findITerm A] connect [[$root findITerm Y] getNet]
  lappend ::centre_branches [list $centre $centre_buffer]
}

# REGISTERS TO THEIR NEAREST TAP
set tap_sinks {}
foreach iterm $sinks {
  if {[[[$iterm getInst] getMaster] getName] eq "ime_lane"} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set nearest {}
  # Each candidate: its x and its register buffer.
  set candidates [lmap branch $::clock_branches {list [lindex $branch 0] [lindex $branch 2]}]
  foreach candidate [concat $candidates $::centre_branches] {
    lassign $candidate branch_x register_buffer
    set distance [expr {abs($branch_x - $x)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $register_buffer]
    }
  }
  dict lappend tap_sinks [[lindex $nearest 1] getName] [list $x $y $iterm]
}

# REGISTER BUFFERS BY LOAD
# Taps 3 and 4 stand beside the column above the keep-out, where most of the
# top's registers are: hung on one register buffer each they took 2,937 and
# 3,730 sinks against 101 to 1,081 at the other taps (tree stage of make
# signoff run 6), their trees were six buffers deep against three to five,
# and on the global routes their registers came 35 to 40 ps (medians) after
# those of a five-deep tree and up to 619.4 ps at a far leaf. A tap with more
# than CLOCK_TAP_SINKS sinks therefore gets as many register buffers as that
# count asks for, all on the tap's own spine net beside the first, so that
# they see the same spine wires and buffers as the tap's lane, and its sinks
# are cut into as many compact groups of equal size by repeated cuts across
# the wider side of their box. Each group gets its own tree from the tree
# builder and its own delay to the lanes' mean. The extra buffers are
# numbered after the lanes' taps and any centre branch.
proc split_groups {items count} {
  if {$count <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set first [expr {$count / 2}]
  set cut [expr {int(round([llength $sorted] * double($first) / $count))}]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_groups [lrange $sorted $cut end] [expr {$count - $first}]]]
}
set tap_sink_limit [expr {[info exists ::env(CLOCK_TAP_SINKS)] && $::env(CLOCK_TAP_SINKS) > 0 ? $::env(CLOCK_TAP_SINKS) : 0}]
set ::tap_register_branches {}
set next_number [expr {[llength $::clock_branches] + [llength $::centre_branches]}]
foreach branch $::clock_branches {
  lassign $branch x lane_buffer register_buffer lane_pin
  set members [expr {[dict exists $tap_sinks [$register_buffer getName]] ? [dict get $tap_sinks [$register_buffer getName]] : {}}]
  set count [expr {$tap_sink_limit > 0 ? max(1, int(ceil([llength $members] / double($tap_sink_limit)))) : 1}]
  set groups [split_groups $members $count]
  set tap_net [[$register_buffer findITerm A] getNet]
  set width [[$register_buffer getMaster] getWidth]
  lassign [$register_buffer getLocation] buffer_x buffer_y
  for {set group 0} {$group < [llength $groups]} {incr group} {
    if {$group == 0} {
      set buffer $register_buffer
    } else {
      # Beside the first, alternately east and west.
      set offset [expr {(($group + 1) / 2) * $width * ($group % 2 ? 1 : -1)}]
      set buffer [new_buffer clock_registers_$next_number $::spine_buffer \
        [expr {$buffer_x + $width / 2 + $offset}] $buffer_y]
      incr next_number
      [$buffer findITerm A] connect $tap_net
      lappend ::tap_register_branches [list $x $buffer $lane_pin]
    }
    foreach member [lindex $groups $group] {
      [lindex $member 2] connect [[$buffer findITerm Y] getNet]
    }
  }
  if {[llength $groups] > 1} {
    utl::info FLW 987 "Clock spine [[$lane_pin getInst] getName]: [llength $members] sinks on [llength $groups] register buffers."
  }
}
foreach branch $::centre_branches {
  set register_buffer [lindex $branch 1]
  if {[dict exists $tap_sinks [$register_buffer getName]]} {
    foreach member [dict get $tap_sinks [$register_buffer getName]] {
      [lindex $member 2] connect [[$register_buffer findITerm Y] getNet]
    }
  }
}

# SPINE WIRES
# The spine nets take three times the width and twice the spacing on M6 and
# M7. The deck forbids an even multiple of the minimum width across either
# layer's direction (M6.W.3, M7.W.3), which the double width broke at the
# root's jogs. spine_route.tcl routes them on these layers after the first
# global route.
set spine_layers [string map {- :} $::env(CLOCK_SPINE_LAYERS)]
create_ndr -name clock_spine -width "$spine_layers *3" -spacing "$spine_layers *2"
foreach net [lsort -unique $::spine_nets] {
  assign_ndr -ndr clock_spine -net [$net getName]
}

# SUPPLIES
global_connect

# TREE BUILDER
# Only the register nets and the other clocks' nets are listed, so the spine
# and the lane branches are kept as built. The lanes' own insertion is left
# out here and balanced afterwards: with it, the builder found no clock path
# to most registers behind the spine (CTS-0179) and padded them with 344
# delay buffers.
# scan_clk leaves its port buffer for the muxes and the lanes' pins, so the
# net behind the buffer is the one that needs a tree.
set scan_clock [[$block findBTerm scan_clk] getNet]
foreach iterm [$scan_clock getITerms] {
  if {[string match port_buffer* [[$iterm getInst] getName]]} {
    set scan_clock [[[$iterm getInst] findITerm Y] getNet]
  }
}
set clock_nets [list [$cfg_clock getName] [$scan_clock getName]]
foreach branch $::clock_branches {
  lappend clock_nets [[[[lindex $branch 2] findITerm Y] getNet] getName]
}
foreach branch [concat $::centre_branches $::tap_register_branches] {
  lappend clock_nets [[[[lindex $branch 1] findITerm Y] getNet] getName]
}
# The builder's repair of long clock wires is left out: on the estimated M5
# wire it cut each 195 um spine segment into two or three, which doubled the
# spine's stages. post_cts.tcl repairs the other long clock roots.
set ::env(CTS_ARGS) [list -sink_clustering_enable \
  -buf_list $::env(CTS_BUF_LIST) -root_buf [lindex $::env(CTS_BUF_LIST) end] \
  -no_insertion_delay -clk_nets $clock_nets]
utl::info FLW 911 "Clock spine: [expr {$::spine_count + 1}] buffers, [llength $::clock_branches] taps, [llength $::centre_branches] centre branches, [llength $::tap_register_branches] extra register buffers, [llength $::bank_clock_pins] bank clock pins held back."
