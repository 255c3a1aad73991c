# SCAN FLOPS BY LOCATION
# Flops are taken row band by row band, west to east and back again, and the
# order is cut into equal chains. Falling-edge flops lead their chain: a
# falling-edge flop behind a rising-edge one would take the bit launched in
# the same scan_clk cycle.
set block [ord::get_db_block]
set band_height [expr {5 * [$block getDbUnitsPerMicron]}]
set rising {}
set falling {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match SDF* $master_name]} {
    continue
  }
  lassign [$inst getLocation] x y
  set band [expr {$y / $band_height}]
  set key [expr {$band % 2 ? -$x : $x}]
  if {[string match SDFL* $master_name]} {
    lappend falling [list $band $key $inst]
  } else {
    lappend rising [list $band $key $inst]
  }
}
set rising [lsort -integer -index 0 [lsort -integer -index 1 $rising]]
set falling [lsort -integer -index 0 [lsort -integer -index 1 $falling]]

set chain_count [llength $scan_chain_ports]
set rising_share [expr {int(ceil(double([llength $rising]) / $chain_count))}]
set falling_share [expr {int(ceil(double([llength $falling]) / $chain_count))}]

# STITCHING
# Each flop's QN feeds the next SI, so the chain inverts at every stage.
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [lindex $scan_chain_ports $chain]
  set flops {}
  foreach entry [lrange $falling [expr {$chain * $falling_share}] [expr {($chain + 1) * $falling_share - 1}]] {
    lappend flops [lindex $entry 2]
  }
  foreach entry [lrange $rising [expr {$chain * $rising_share}] [expr {($chain + 1) * $rising_share - 1}]] {
    lappend flops [lindex $entry 2]
  }

  # A chain that ends on a synchronizer's first stage would give that flop a
  # second load (the scan output), so the last such flop changes place with
  # the nearest earlier flop of another kind.
  set last [expr {[llength $flops] - 1}]
  if {[string match *sync_stage1* [[lindex $flops $last] getName]]} {
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
      if {![string match *sync_stage1* [[lindex $flops $index] getName]]} {
        set moved [lindex $flops $index]
        lset flops $index [lindex $flops $last]
        lset flops $last $moved
        break
      }
    }
  }

  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set serial [$scan_in getNet]
  if {$serial eq "NULL"} {
    set serial [odb::dbNet_create $block "scan_in\[$port\]"]
    $scan_in connect $serial
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $serial
    set serial [[$inst findITerm QN] getNet]
  }

  # The RTL ties the scan output low. The tie cell goes, and the port moves
  # to the last flop's output.
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $serial

  puts $report "chain $port: [llength $flops] flops, first [[lindex $flops 0] getName], last [[lindex $flops end] getName]"
}
close $report
utl::info FLW 902 "Scan: $chain_count chains, [llength $falling] falling-edge and [llength $rising] rising-edge flops."
