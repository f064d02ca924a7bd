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

# north edge
# The chains of the first clock in SCAN_CHAINS take its registers in strips
# of the core from west to east, each strip with its scan_in and scan_out
# pins above it.  The ring ports, the test controls and the other chains sit
# in the middle.
set chains [lindex $::env(SCAN_CHAINS) 1]
set strip [expr { double([$core dx]) / $chains }]
set wanted {}
foreach name $north {
  set x [expr { ([$core xMin] + [$core xMax]) / 2 }]
  if { [regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction chain] && $chain < $chains } {
    set x [expr { [$core xMin] + ($chain + 0.5) * $strip }]
    if { $direction == "in" } {
      set x [expr { $x - $pitch }]
    } else {
      set x [expr { $x + $pitch }]
    }
  }
  lappend wanted [list $name [expr { round($x) }]]
}
set wanted [lsort -integer -index 1 [lsort -dictionary -index 0 $wanted]]
set last [expr { [$core xMin] - $pitch }]
foreach entry $wanted {
  lassign $entry name x
  set x [expr { max($x, $last + $pitch) }]
  place_pin -pin_name $name -layer M5 -location [list [microns $x] [microns [$die yMax]]] \
    -force_to_die_boundary
  set last $x
}
