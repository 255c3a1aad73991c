# Usage: openroad -gui -no_splash -exit with ODB, LEFS (space separated), IMAGE and WIDTH_PX in the environment
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_db $::env(ODB)

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
save_image -resolution [expr {$width / $::env(WIDTH_PX)}] $::env(IMAGE)
