source $::env(FLOW_DIR)/geometry.tcl

# reset bypass inputs
# Sign-off's timer gives a pin the slowest slew of all arcs into it, the
# timing model only the path's own. The bypass cell of each reset
# synchronizer gates a handshake output, and its inputs from scan_mode and
# the reset port came in at 90 to 115 ps, so flat timing at m_axis_tvalid
# read 11 ps later than the model. Each of these inputs gets a buffer of its
# own beside the cell.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { ![string match *reset_sync.u_bypass [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  foreach pin {A1 A2 B1} {
    set load [get_pins [$inst getName]/$pin]
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $load \
      -location [list [microns [$box xMin]] [microns [$box yMin]]] -buffer_name bypass_drive -net_name bypass_drive]
    set driver [$block findInst [get_name $buffer]]
    $driver setDoNotTouch 1
    [[$inst findITerm $pin] getNet] setDoNotTouch 1
  }
}

# setup repair on the placed design
# Ideal clocks still stand, so hold waits for the clock tree.
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
