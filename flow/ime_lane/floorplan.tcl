source $::env(PROJECT_ROOT)/flow/common/scan_swap.tcl

# RECEIVE REGION
# The rx_clk domain (capture flops and the FIFO write side) gets an exclusive
# region at the centre of the south edge, right behind the receive pins, so
# that its clock tree and the pin-to-flop wires stay short.
set block [ord::get_db_block]
set receive_clock_mux [[lindex [[[$block findBTerm rx_clk] getNet] getITerms] 0] getInst]
set receive_clock [[$receive_clock_mux findITerm Y] getNet]

set members {}
foreach iterm [$receive_clock getITerms] {
  set inst [$iterm getInst]
  if {[$inst getMaster] ne [$receive_clock_mux getMaster] && [[$inst getMaster] isSequential]} {
    dict set members [$inst getName] $inst
  }
}
set receive_flops [dict size $members]

# Logic that feeds only members joins them, so the write-side next-state
# logic lands in the region and the read mux stays outside.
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

set member_area 0
foreach inst [dict values $members] {
  set master [$inst getMaster]
  set member_area [expr {$member_area + [$master getWidth] * [$master getHeight]}]
}

# The region is three times as wide as it is high, filled to 55%.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set region_area [expr {$member_area / 0.55}]
set region_height [expr {int(ceil(sqrt($region_area / 3.0) / $row_height)) * $row_height}]
set region_width [expr {int(ceil($region_area / $region_height / $site_width)) * $site_width}]
set centre [expr {($site_width * int(([$core xMin] + [$core xMax]) / 2 / $site_width))}]
set region_left [expr {$centre - $site_width * int($region_width / 2 / $site_width)}]
set region_bottom [$core yMin]

set region [odb::dbRegion_create $block receive_region]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $region_left $region_bottom \
  [expr {$region_left + $region_width}] [expr {$region_bottom + $region_height}]
set group [odb::dbGroup_create $region receive_group]
foreach inst [dict values $members] {
  $group addInst $inst
}

set micron [$block getDbUnitsPerMicron]
utl::info FLW 901 [format "Receive region: %d flops, %d cells, %.1f um2, %.2f x %.2f um at x %.2f." \
  $receive_flops [dict size $members] [expr {double($member_area) / $micron / $micron}] \
  [expr {double($region_width) / $micron}] [expr {double($region_height) / $micron}] \
  [expr {double($region_left) / $micron}]]
