foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The spares that the change took are highlighted apart from the spares
# left, over the design's cells.
set used [split [string trim [read [open $::env(USED_SPARES)]]] "\n"]
set left {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if { [string match spare_* $name] && $name ni $used } {
    lappend left $name
  }
}
gui::show "
  gui::set_display_controls * visible false
  gui::set_display_controls Instances/* visible true
  gui::set_display_controls Instances/Physical/* visible false
  foreach name {$left} {
    select -type Inst -name \$name -highlight 4
  }
  foreach name {$used} {
    select -type Inst -name \$name -highlight 0
  }
  save_image -area {$::env(PICTURE_AREA)} -resolution 0.1 $::env(IMAGE_FILE)
" false
