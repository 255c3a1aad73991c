# REGION BUFFERS
# Buffers that repair and the tree builder add join no group, so the detailed
# placer would push them out of an exclusive region. A new cell that drives
# only members of one group joins that group.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    set members {}
    foreach inst [$group getInsts] {
      dict set members [$inst getName] 1
    }
    set joined 0
    set grown 1
    while {$grown} {
      set grown 0
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isSequential]
            || [$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} {
          continue
        }
        set connected 0
        set outside 0
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
          }
          if {[llength [$net getBTerms]]} {
            set outside 1
          }
          foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
              continue
            }
            if {[dict exists $members [[$load getInst] getName]]} {
              set connected 1
            } else {
              set outside 1
            }
          }
        }
        if {$connected && !$outside} {
          $group addInst $inst
          dict set members [$inst getName] 1
          incr joined
          set grown 1
        }
      }
    }
    utl::info FLW 903 "Region [$region getName]: $joined new cells joined [$group getName]."
  }
}

# SUPPLIES
# Repair has added buffers since the grid was built: join their supply pins.
global_connect
