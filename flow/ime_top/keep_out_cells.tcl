# CELLS IN THE KEEP-OUT
# Global placement starts every cell at the centre of the core, which is the
# keep-out here, and a cell with weak nets can stay there. The detailed
# placer then finds no site within its reach, so such a cell moves to the
# mean of its connections first, and to the keep-out's edge if that is
# still inside.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set moved 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set bbox [$inst getBBox]
    if {[$bbox xMax] <= [$box xMin] || [$bbox xMin] >= [$box xMax]
        || [$bbox yMax] <= [$box yMin] || [$bbox yMin] >= [$box yMax]} {
      continue
    }
    set x_sum 0
    set y_sum 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [$other getAvgXY] found x y
          if {$found} {
            incr x_sum $x
            incr y_sum $y
            incr count
          }
        }
      }
      foreach bterm [$net getBTerms] {
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        incr x_sum [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        incr y_sum [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        incr count
      }
    }
    if {$count == 0} {
      continue
    }
    set x [expr {$x_sum / $count}]
    set y [expr {$y_sum / $count}]
    if {$x > [$box xMin] && $x < [$box xMax] && $y < [$box yMax]} {
      set to_west [expr {$x - [$box xMin]}]
      set to_east [expr {[$box xMax] - $x}]
      set to_north [expr {[$box yMax] - $y}]
      if {$to_north <= $to_west && $to_north <= $to_east} {
        set y [expr {[$box yMax] + $micron}]
      } elseif {$to_west <= $to_east} {
        set x [expr {[$box xMin] - [$bbox dx] - $micron}]
      } else {
        set x [expr {[$box xMax] + $micron}]
      }
    }
    $inst setLocation $x $y
    incr moved
  }
}
utl::info FLW 904 "Keep-out: $moved cells moved out before detailed placement."

# SUPPLIES
# Repair has added buffers since the grid was built: join their supply pins.
global_connect
