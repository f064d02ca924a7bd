foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The display settings take effect only inside the viewer, which runs the
# view below and closes.
set resolution [expr { [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]] / 900.0 }]
gui::show "
  gui::fit
  gui::set_display_controls * visible false
  gui::set_display_controls Layers/* visible true
  gui::set_display_controls Instances/* visible true
  gui::set_display_controls Instances/Physical/* visible false
  gui::set_display_controls Misc/Instances/Blockages visible true
  save_image -resolution $resolution $::env(IMAGE_FILE)
" false
