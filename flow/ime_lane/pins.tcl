# PIN SIDES
# The receive pins face the PHY at the centre of the south edge. Everything
# else faces the top on the north edge, with clk_core at its centre.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $micron}]

set receive_pins {}
set top_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || $name in {rx_clk clk_core}} {
    continue
  }
  if {[string match rx_* $name]} {
    lappend receive_pins $name
  } else {
    lappend top_pins $name
  }
}

set_io_pin_constraint -pin_names rx_clk -region bottom:[expr {$centre - 0.5}]-[expr {$centre + 0.5}]
set_io_pin_constraint -pin_names $receive_pins -region bottom:[expr {$centre - 16}]-[expr {$centre + 16}]
set_io_pin_constraint -pin_names clk_core -region top:[expr {$centre - 0.5}]-[expr {$centre + 0.5}]
set_io_pin_constraint -pin_names $top_pins -region top:*
