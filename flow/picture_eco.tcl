foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The cells that the ECO added are highlighted over the cells and the lower
# routing layers of the area around them.
gui::show "
  gui::set_display_controls * visible false
  gui::set_display_controls Instances/* visible true
  gui::set_display_controls Instances/Physical/* visible false
  gui::set_display_controls Layers/M2 visible true
  gui::set_display_controls Layers/M3 visible true
  select -type Inst -name pass_through* -highlight 0
  save_image -area {$::env(PICTURE_AREA)} -resolution 0.02 $::env(IMAGE_FILE)
" false
