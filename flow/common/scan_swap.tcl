# SCAN FLOP SWAP
# odb cannot swap to a master with other pins, so each plain flop is rebuilt
# as the scan flop of the same edge, drive and flavour, under its own name.
# Key material (names containing key_) and the asynchronous reset
# synchronizers (DFFASRHQN) stay plain.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x\d+_ASAP7_75t_\w+)$} $master_name -> edge suffix]} {
    continue
  }
  set name [$inst getName]
  if {[string match *key_* $name]} {
    incr kept
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDF${edge}${suffix}] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 900 "Scan swap: $swapped flops swapped, $kept key flops kept plain."

# CLOCK PATH FLAVOUR
# The clock muxes and clock gates are instantiated as RVT cells in the RTL.
# They sit on the clock path, so they take the LVT twin like the tree.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(ICGx\d+|AO22x\d+)_ASAP7_75t_R$} $master_name -> base]
      && ([string match ICG* $base] || [string match *clock_mux* [$inst getName]])} {
    $inst swapMaster [$db findMaster ${base}_ASAP7_75t_L]
  }
}
