# REGISTER SPOTS
# Some groups of registers have pins far apart, and global placement leaves
# them where their wire length is least, at one end of their span. Before
# global placement they are put on their spot, with the logic that feeds only
# them, and held there as fixed cells, so that the rest is placed around
# them. This is done in the pass without pins too, because the scan chains are
# stitched by location after it, and a spot taken later would leave chain
# links across the die. After global placement they are released again for
# legalization.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set lane_height [[[ord::get_db] findMaster ime_lane] getHeight]
set lane_bottom [expr {[$core yMin] + round($::env(PORT_BUFFER_ROW) * $micron)}]

set ::register_spot_members {}

proc spot_members {block patterns} {
  set seeds {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend seeds $inst
        break
      }
    }
  }
  return [spot_members_of $seeds]
}

# The seeds and the logic that feeds only them
proc spot_members_of {seeds} {
  set members {}
  foreach inst $seeds {
    dict set members [$inst getName] $inst
  }

  # Logic that feeds only members joins them
  set grown 1
  while {$grown} {
    set grown 0
    foreach inst [dict values $members] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        set candidate [$driver getInst]
        if {[dict exists $members [$candidate getName]] || [[$candidate getMaster] isSequential]} {
          continue
        }
        set inside 1
        foreach output [$candidate getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          if {[llength [[$output getNet] getBTerms]]} {
            set inside 0
          }
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
              set inside 0
            }
          }
        }
        if {$inside} {
          dict set members [$candidate getName] $candidate
          set grown 1
        }
      }
    }
  }
  return [dict values $members]
}

# A spot whose pattern finds fewer registers than the RTL has stops the
# flow, so that a renamed instance cannot leave its registers to the placer.
proc require_registers {name members expected} {
  set registers 0
  foreach inst $members {
    if {[[$inst getMaster] isSequential]} {
      incr registers
    }
  }
  if {$registers < $expected} {
    utl::error FLW 936 "$name: $registers registers found, $expected expected."
  }
}

# Members are spread on a grid of 1 um by two rows from the spot's lower
# left corner, columns wide.
proc move_to_spot {block name members left bottom columns} {
  set micron [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set index 0
  foreach inst $members {
    set x [expr {$left + ($index % $columns) * $micron}]
    set y [expr {$bottom + ($index / $columns) * 2 * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend ::register_spot_members [$inst getName]
    incr index
  }
  utl::info FLW 906 [format "Spot %s: %d cells moved to %d columns at (%.1f, %.1f)." $name \
    [llength $members] $columns [expr {double($left) / $micron}] [expr {double($bottom) / $micron}]]
}

# The key load relay drives every lane, so it stands at the centre of the
# row, just above the keep-out and between lanes 3 and 4: the key words'
# registers and the load strobe's first register (128 + 64 + 2). The strobe's
# second register, one copy a lane, stands beside each lane's pins (below).
set relay_members [spot_members $block {key_load_cipher* key_load_hash* load_relay_valid* load_relay_slot*}]
require_registers "Key load relay" $relay_members 194
set relay_columns 20
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
move_to_spot $block key_relay $relay_members [expr {$centre - $relay_columns * $micron / 2}] \
  [expr {[$core yMin] + 52 * $micron}] $relay_columns

# The west delivery relay halves the 1.2 mm from the delivery stage at the
# east edge to lanes 0 to 3: it stands beside the key relay, left of it. The
# east relay is left to the placer, since its whole span is under 0.7 mm.
set west_relay_members [spot_members $block {u_request_intake/g_relay*0*.relay_*}]
if {[llength $west_relay_members] < 50} {
  utl::error FLW 908 "West delivery relay: [llength $west_relay_members] cells found, 50 registers expected."
}
set west_relay_columns 16
move_to_spot $block west_relay $west_relay_members \
  [expr {$centre - ($relay_columns / 2 + 4 + $west_relay_columns) * $micron}] \
  [expr {[$core yMin] + 52 * $micron}] $west_relay_columns

# The request register and req_ready sit at the east edge, right behind the
# request pins, whose budget leaves little time for wire. The claim register
# behind them is left to the placer, next to the free lists.
set intake_members [spot_members $block {
  u_request_intake/req_ready_q* u_request_intake/request_valid_q* u_request_intake/request_lane_q*
  u_request_intake/request_id_q* u_request_intake/request_slot_q* u_request_intake/request_addr_q*
}]
set intake_columns 8
move_to_spot $block intake $intake_members [expr {[$core xMax] - ($intake_columns + 2) * $micron}] \
  [expr {$lane_bottom + $lane_height + 12 * $micron}] $intake_columns

# RESET AND RESULT RELAYS
# The west and east reset relays and the result relays of each half stand at
# the centre of their half of the lane row, in the band between the lanes and
# the banks' tops, where the wires to all four lanes of the half are shortest.
set lane_spans {}
foreach inst [$block getInsts] {
  if {[regexp {^u_lane(\d)$} [$inst getName] -> lane]} {
    dict set lane_spans $lane [$inst getBBox]
  }
}
if {[dict size $lane_spans] != 8} {
  utl::error FLW 935 "Relay spots: [dict size $lane_spans] lanes found, 8 expected."
}
set band_bottom [expr {$lane_bottom + $lane_height + 12 * $micron}]
foreach {half first last} {west 0 3 east 4 7} {
  set half_centre [expr {([[dict get $lane_spans $first] xMin] + [[dict get $lane_spans $last] xMax]) / 2}]
  set half_centres($half) $half_centre

  set reset_members [spot_members $block [list u_reset_relay_$half/*]]
  require_registers "Reset relay $half" $reset_members 1
  move_to_spot $block reset_relay_$half $reset_members [expr {$half_centre - 2 * $micron}] $band_bottom 4

  # Four lanes' done and result fields: 16 registers a lane
  set result_members [spot_members $block [list u_result_relay_$half/*]]
  require_registers "Result relay $half" $result_members 64
  set result_columns 16
  move_to_spot $block result_relay_$half $result_members [expr {$half_centre - $result_columns * $micron / 2}] \
    [expr {$band_bottom + 4 * $row_height}] $result_columns
}

# CORE RESET SYNCHRONIZER
# The placer put the synchronizer beside the east relay, 970 um from the
# core_rst_n pin at the west edge, and the reset bound missed by 130 ps. It
# stands a quarter of the way from the west relay to the east one, within
# the bound of the pin and a cycle of both relays.
set sync_members [spot_members $block {u_core_reset_sync/*}]
require_registers "Core reset synchronizer" $sync_members 2
move_to_spot $block core_reset_sync $sync_members \
  [expr {$half_centres(west) + ($half_centres(east) - $half_centres(west)) / 4}] $band_bottom 4

# Each region's reset relay stands at its clk_core tap, right above its
# lane's clock pin in the north band, as the spine puts the tap there.
set bank_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set bank_top [expr {max($bank_top, [[$inst getBBox] yMax])}]
  }
}
set tap_y [expr {(($bank_top + [$core yMax]) / 2 / $row_height) * $row_height}]
foreach region {0 1 2 3 4 5 6 7} {
  lassign [[[$block findInst u_lane$region] findITerm clk_core] getAvgXY] found clock_x clock_y
  set region_members [spot_members $block [list u_reset_relay_region$region/*]]
  require_registers "Reset relay of region $region" $region_members 1
  move_to_spot $block reset_relay_region$region $region_members [expr {$clock_x - $micron}] \
    [expr {$tap_y - 2 * $row_height}] 4
}

# KEY LOAD STROBE COPIES
# Each lane's key_load_valid and key_load_slot come from a register copy of
# its own, found from the lane's pins, so that a renamed register cannot
# escape: the pin's driver, through at most two cells of one input (the
# inverter behind a flop with an inverted output only), must be a register.
# Each pair stands in the band right above its lane's key_load_valid pin.
proc single_input_driver {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
    return NULL
  }
  set output [[[lindex $inputs 0] getNet] getFirstOutput]
  if {$output eq "NULL"} {
    return NULL
  }
  return [$output getInst]
}

foreach lane {0 1 2 3 4 5 6 7} {
  set lane_inst [$block findInst u_lane$lane]
  set seeds {}
  foreach pin {key_load_valid key_load_slot} {
    set iterm [$lane_inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      utl::error FLW 982 "Key strobe of lane $lane: u_lane$lane/$pin has no driver."
    }
    set driver [[$net getFirstOutput] getInst]
    set path [list $driver]
    while {![[$driver getMaster] isSequential] && [llength $path] <= 2} {
      set driver [single_input_driver $driver]
      if {$driver eq "NULL"} {
        break
      }
      lappend path $driver
    }
    if {$driver eq "NULL" || ![[$driver getMaster] isSequential]} {
      utl::error FLW 983 "Key strobe of lane $lane: u_lane$lane/$pin is driven by\
        [join [lmap inst $path {$inst getName}] { from }], with no register within two cells\
        of one input."
    }
    lappend seeds {*}$path
  }
  lassign [[$lane_inst findITerm key_load_valid] getAvgXY] found pin_x pin_y
  move_to_spot $block key_strobe_$lane [spot_members_of $seeds] [expr {$pin_x - 2 * $micron}] \
    [expr {[[$lane_inst getBBox] yMax] + 12 * $micron}] 4
}
