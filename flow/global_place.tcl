source $::env(FLOW_DIR)/geometry.tcl

# The scan_en tree is open to sizing again once global placement is done.
set block [ord::get_db_block]
set db [ord::get_db]
[[$block findBTerm scan_en] getNet] setDoNotTouch 0
foreach net [$block getNets] {
  if { [string match scan_enable_* [$net getName]] } {
    $net setDoNotTouch 0
  }
}

# port buffers
# Each port gets a buffer in the row beside its pin, fixed there, with
# nothing else on the port's wire. Placed freely, the first cell stood up to
# 115 um from its pin, and the timing model, which sees that wire only as pin
# capacitance, differed from flat timing by up to 8 ps. Sign-off also wants
# a buffer at every port that switches.
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set clocks [list $::env(CORE_CLOCK) ring_clk]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if { $net == "NULL" || [$net isSpecial] || [lsearch -exact $clocks $name] >= 0 } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] == 0 || [regexp {^TIE} [[[[lindex $iterms 0] getInst] getMaster] getName]] } {
    continue
  }

  # where the buffer goes
  set pin [$bterm getBBox]
  set pin_x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set pin_y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  set width [[$db findMaster $::env(PORT_BUFFER_CELL)] getWidth]
  if { $pin_y >= [$core yMax] } {
    set x [expr { $pin_x - $width / 2 }]
    set y [expr { [$core yMax] - $row_height }]
  } elseif { $pin_x <= [$core xMin] } {
    set x [$core xMin]
    set y [expr { $pin_y - $row_height / 2 }]
  } elseif { $pin_x >= [$core xMax] } {
    set x [expr { [$core xMax] - $width }]
    set y [expr { $pin_y - $row_height / 2 }]
  } else {
    utl::error FLW 915 "pin $name is on no edge of the core"
  }
  set x [expr { [$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width }]
  set y [expr { [$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height }]
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - $width) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - $row_height) }]

  set buffer [[lindex $iterms 0] getInst]
  if { [llength $iterms] != 1 || ![regexp {^BUF} [[$buffer getMaster] getName]] } {
    set inserted [insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [get_nets -of_objects [get_ports [list $name]]] \
      -location [list [microns $x] [microns $y]] -buffer_name port_buffer -net_name port_net]
    set buffer [$block findInst [get_name $inserted]]
    set net [$bterm getNet]
    utl::info FLW 917 "port $name gets [$buffer getName]"
  } else {
    $buffer setLocation $x $y
  }
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  lappend port_buffers $buffer
}

source $::env(FLOW_DIR)/spares.tcl

# The port buffers and the spares stay where legalization puts them.
detailed_placement
foreach inst [concat $port_buffers $spares] {
  $inst setPlacementStatus FIRM
}
utl::info FLW 916 "[llength $port_buffers] port buffers fixed beside their pins"
