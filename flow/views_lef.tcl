read_db $::env(VIEWS_ODB)

# The routing obstructions on M1 to M5 over the keep-out belong to the
# block's own router. They are taken out of this session before the abstract
# is written, because the SoC routes to its process monitor there.
set block [ord::get_db_block]
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getRoutingLevel] <= 5 && [$obstruction getInstance] == "NULL" } {
    lappend keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}

set units [$block getDbUnitsPerMicron]
set report [open $::env(VIEWS_KEEPOUT) w]
foreach box [lsort -unique $keepout] {
  puts $report [lmap value $box { expr { double($value) / $units } }]
}
close $report

write_abstract_lef $::env(VIEWS_LEF)
