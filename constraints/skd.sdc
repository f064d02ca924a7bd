# The flow reads this file alone, with scan_en and scan_mode free, so that the
# shift paths get hold repair. The mode files set the value of both scan
# controls and, for shift, their own period and budgets before they source it.
# scan_mode has no budget, because it only selects the test reset and stays
# constant in use.

# port budgets count from the mean clock arrival; sign-off loads the helper itself
if {[info commands at_mean_arrival] eq ""} {
  source $::env(SDC_HELPER)
}

# clocks
# The core period (ps) is the mode's: sign-off's configurations set
# core_period to 740.7 (1.35 GHz, signoff/skd.toml) or 666.6 (the 1.5 GHz
# speed grade, signoff/skd_1500.toml), and shift sets the test clock. The
# flow, which sets none, closes the speed grade's 666.6 ps, so that one
# layout meets both points.
if {![info exists core_period]} {
  set core_period 666.6
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan controls
if {[info exists scan_value]} {
  # Each mode holds both scan controls, so no path starts at them.
  set_case_analysis $scan_value [get_ports {scan_en scan_mode}]
} else {
  # Left free for the flow, scan_en changes only between cycles of the 10 ns
  # test clock, so its paths get the core periods that fit in one of those.
  set test_cycles [expr {int(10000 / $core_period)}]
  set_multicycle_path -setup $test_cycles -from [get_ports scan_en]
  # The hold shift counts edges of the capturing clock, as the setup shift
  # does; counted at the launch clock it put the ring_clk registers' hold check
  # 110.9 ns late.
  set_multicycle_path -hold -end [expr {$test_cycles - 1}] -from [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has one typical view for every corner, so its arcs take twice the
# derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# drivers and loads
set west_ports [get_ports {clk rst_n s_axis_*}]
set east_ports [get_ports {m_axis_*}]
set north_ports [get_ports {ring_* scan_*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 $west_ports
set_load 4 $east_ports
set_load 10 $north_ports

# budgets; shift gives every port its test budget
if {[info exists test_budget]} {
  set color_budget $test_budget
  set tone_budget $test_budget
  set ring_budget $test_budget
  set scan_budget $test_budget
} else {
  set color_budget 330
  set tone_budget 370
  set ring_budget 4000
  set scan_budget 370
}
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# pixel input, color stage side
set color_inputs [get_ports {s_axis_tdata* s_axis_tuser s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_clock -max $color_budget $color_inputs
set_input_delay {*}$core_clock -min 0 $color_inputs
set_output_delay {*}$core_clock -max $color_budget [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0 [get_ports s_axis_tready]

# pixel output, tone mapping side
set tone_outputs [get_ports {m_axis_tdata* m_axis_tuser m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_clock -max $tone_budget $tone_outputs
set_output_delay {*}$core_clock -min 0 $tone_outputs
set_input_delay {*}$core_clock -max $tone_budget [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0 [get_ports m_axis_tready]

# configuration ring
set ring_inputs [get_ports {ring_sdi ring_shift ring_capture ring_update}]
set_input_delay {*}$ring_clock -max $ring_budget $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max $ring_budget [get_ports ring_sdo]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_sdo]

# scan, chains 0 to 14 on the core clock and chain 15 on the ring clock
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports [concat $core_scan_inputs scan_en]]
set core_scan_outputs [get_ports $core_scan_outputs]
set_input_delay {*}$core_clock -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$ring_clock -max $scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_clock -max $scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[15]}]

# asynchronous resets
# Both resets assert at once and release through synchronizers, so their paths
# are bounded to one core period and their hold checks are cut.
set reset_ports [get_ports {rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency $core_period -from $reset_ports
set_false_path -hold -from $reset_ports

# A reset also forces the handshake outputs low through the asynchronous clear
# of its synchronizer, or directly in scan mode. Those paths get one core
# period after the output's own budget.
set_max_delay -ignore_clock_latency [expr {$core_period + $color_budget}] -from $reset_ports -to [get_ports s_axis_tready]
set_max_delay -ignore_clock_latency [expr {$core_period + $tone_budget}] -from $reset_ports -to [get_ports m_axis_tvalid]
set_max_delay -ignore_clock_latency [expr {$core_period + $ring_budget}] -from $reset_ports -to [get_ports ring_sdo]

# configuration crossing
# The ring's holding register is captured in the core only after its update
# flag has passed two stages, and the ring's reset reaches the receiver through
# a plain synchronizer. These paths are bounded to one core period, and their
# hold checks are cut.
set ring_senders [get_cells {u_ring.holding* u_ring.update_flag* u_ring_reset_sync.registered.held_n*}]
set core_receivers [get_cells {u_config_crossing.word* u_config_crossing.u_flag_sync.stage* u_config_crossing.u_reset_sync.stage*}]
set_max_delay -ignore_clock_latency $core_period -from $ring_senders -to $core_receivers
set_false_path -hold -from $ring_senders -to $core_receivers

# status crossing
# The same holds for the frame status, its flag and the core's reset on their
# way into the ring.
set core_senders [get_cells {u_axis_in.status_word* u_axis_in.status_flag* u_core_reset_sync.registered.held_n*}]
set ring_receivers [get_cells {u_ring.u_status_crossing.word* u_ring.u_status_crossing.u_flag_sync.stage* u_ring.u_status_crossing.u_reset_sync.stage*}]
set_max_delay -ignore_clock_latency $core_period -from $core_senders -to $ring_receivers
set_false_path -hold -from $core_senders -to $ring_receivers
