source $::env(FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set keepout_ury [lindex [keepout_box] 3]

# ports by edge
set west {}
set east {}
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  switch -glob -- $name {
    clk - rst_n - s_axis_* { lappend west $name }
    m_axis_* { lappend east $name }
    ring_* - scan_* { lappend north $name }
    default { utl::error FLW 910 "port $name has no edge in the pin plan" }
  }
}
set west [lsort -dictionary $west]
set east [lsort -dictionary $east]

# spacing of neighbouring pins
set pitch [dbu 0.96]

# west edge: clk in the middle, the pixel input around it
set middle [expr { ([$die yMin] + [$die yMax]) / 2 }]
place_pin -pin_name clk -layer M4 -location [list [microns [$die xMin]] [microns $middle]] \
  -force_to_die_boundary
set others [lsearch -all -inline -not -exact $west clk]
set half [expr { [llength $others] / 2 }]
set index 0
foreach name $others {
  if { $index < $half } {
    set y [expr { $middle + ($index + 1) * $pitch }]
  } else {
    set y [expr { $middle - ($index - $half + 1) * $pitch }]
  }
  place_pin -pin_name $name -layer M4 -location [list [microns [$die xMin]] [microns $y]] \
    -force_to_die_boundary
  incr index
}

# east edge: the pixel output, centred on the stretch above the keep-out
set centre [expr { ($keepout_ury + [$core yMax]) / 2 }]
set start [expr { $centre + ([llength $east] - 1) * $pitch / 2 }]
set index 0
foreach name $east {
  set y [expr { $start - $index * $pitch }]
  place_pin -pin_name $name -layer M4 -location [list [microns [$die xMax]] [microns $y]] \
    -force_to_die_boundary
  incr index
}

# The north pins are placed with the macro row, above its gaps
# (north_pins.tcl).
