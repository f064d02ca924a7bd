foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The design's cells are drawn dark and the spares highlighted, with the
# macros and blockages for orientation.
set resolution [expr { [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]] / 900.0 }]
gui::show "
  gui::fit
  gui::set_display_controls * visible false
  gui::set_display_controls Instances/* visible true
  gui::set_display_controls Instances/Physical/* visible false
  gui::set_display_controls Misc/Instances/Blockages visible true
  select -type Inst -name spare_* -highlight 0
  save_image -resolution $resolution $::env(IMAGE_FILE)
" false
