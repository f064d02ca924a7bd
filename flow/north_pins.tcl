source $::env(FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set pitch [dbu 0.96]
set north {}
foreach bterm [$block getBTerms] {
  if { [string match ring_* [$bterm getName]] || [string match scan_* [$bterm getName]] } {
    lappend north [$bterm getName]
  }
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

# The macro row covers the north edge of the core, so each pin goes above a
# gap in the row, a pin channel or either end, where its port buffer can
# stand right below it. Macros away from the north edge leave it free.
set macro_spans {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [[$inst getBBox] yMax] == [$core yMax] } {
    set box [$inst getBBox]
    lappend macro_spans [list [$box xMin] [$box xMax]]
  }
}
set gaps {}
set from [$core xMin]
foreach span [lsort -integer -index 0 $macro_spans] {
  lassign $span low high
  if { $low > $from } {
    lappend gaps [list $from $low]
  }
  set from [expr { max($from, $high) }]
}
if { $from < [$core xMax] } {
  lappend gaps [list $from [$core xMax]]
}
set slots {}
foreach gap $gaps {
  lassign $gap low high
  for { set x [expr { $low + $pitch / 2 }] } { $x + $pitch / 2 <= $high } { incr x $pitch } {
    lappend slots $x
  }
}
set pins [llength $wanted]
set count [llength $slots]
if { $count < $pins } {
  utl::error FLW 911 "$pins north pins for $count places above the gaps of the macro row"
}

# Pins keep their order and take the places nearest to where they want to
# be, by dynamic programming over pins and places.
set infinity 1e18
for { set slot 0 } { $slot <= $count } { incr slot } {
  set cost(0,$slot) 0
}
for { set pin 1 } { $pin <= $pins } { incr pin } {
  set cost($pin,0) $infinity
  set want [lindex $wanted [expr { $pin - 1 }] 1]
  for { set slot 1 } { $slot <= $count } { incr slot } {
    set skip $cost($pin,[expr { $slot - 1 }])
    set take [expr { $cost([expr { $pin - 1 }],[expr { $slot - 1 }]) \
      + abs([lindex $slots [expr { $slot - 1 }]] - $want) }]
    if { $take < $skip } {
      set cost($pin,$slot) $take
      set chosen($pin,$slot) 1
    } else {
      set cost($pin,$slot) $skip
      set chosen($pin,$slot) 0
    }
  }
}
set slot $count
for { set pin $pins } { $pin > 0 } { incr pin -1 } {
  while { !$chosen($pin,$slot) } {
    incr slot -1
  }
  set place([expr { $pin - 1 }]) [lindex $slots [expr { $slot - 1 }]]
  incr slot -1
}
set index 0
foreach entry $wanted {
  set name [lindex $entry 0]
  place_pin -pin_name $name -layer M5 -location [list [microns $place($index)] [microns [$die yMax]]] \
    -force_to_die_boundary
  incr index
}
