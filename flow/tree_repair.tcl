source $::env(FLOW_DIR)/geometry.tcl
source $::env(FLOW_DIR)/clock_report.tcl

set block [ord::get_db_block]
set clock $::env(CORE_CLOCK)
set clock_port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]

# port budgets after the tree
# The constraints count port budgets from the registers' mean clock arrival,
# which exists only now.
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]
set register_mean [mean_clock_arrival $clock slow]
utl::info FLW 970 [format "mean clock arrival of the $clock registers at the slow corner: %.1f ps" $register_mean]

# candidate taps for the SRAM gates
# Every buffer output of the register tree ahead of any clock gate that
# carries the clock upright, with its place and its latency at the slow
# corner.
set taps {}
set queue [list [[$block findBTerm $clock_port] getNet]]
while { [llength $queue] > 0 } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] || ![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] } {
      continue
    }
    foreach pin [$inst getITerms] {
      if { [$pin isOutputSignal] && [$pin getNet] != "NULL" } {
        lappend queue [$pin getNet]
        set time [rise_arrival [sta::db_to_sta_pin $pin] slow $clock]
        if { $time != {} } {
          lassign [$pin getAvgXY] found x y
          lappend taps [list [$pin getNet] $x $y $time]
        }
      }
    }
  }
}

# SRAM clocks
# Each pair of macros is clocked SRAM_CLOCK_ADVANCE ahead of the registers'
# mean at the slow corner, which gives its inputs the hold time of the macro
# at the fast corner out of the write paths' setup slack.  The macros' clock
# pins lie at their north ends, far from the register tree, so the two gates
# of a pair share a buffer at the mouth of their channel that drives the wire
# up to them.  The buffer's input is tried on the taps whose latency and
# distance promise the wanted time, and the tap that comes nearest to it with
# a clean edge at the buffer is kept.
proc sram_branch_try { buffer ram_pins net clock } {
  foreach pin [$buffer getITerms] {
    if { [$pin isInputSignal] } {
      set input $pin
    }
  }
  $input disconnect
  $input connect $net
  estimate_parasitics -placement
  set times {}
  foreach ram_pin $ram_pins {
    lappend times [rise_arrival $ram_pin slow $clock]
  }
  if { [lsearch -exact $times {}] >= 0 } {
    return {}
  }
  return [list [expr { [tcl::mathop::+ {*}$times] / [llength $times] }] \
    [get_property [sta::db_to_sta_pin $input] slew_max]]
}

set advance $::env(SRAM_CLOCK_ADVANCE)
set goal [expr { $register_mean - $advance }]
set pairs {}
foreach name $::sram_gates {
  set gate [$block findInst $name]
  lassign [[$gate findITerm CLK] getAvgXY] found x y
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      set y [expr { [[[$iterm getInst] getBBox] yMin] - [dbu 1.5] }]
    }
  }
  set key {}
  dict for {other members} $pairs {
    if { abs([lindex $other 0] - $x) < [dbu 20.0] && abs([lindex $other 1] - $y) < [dbu 20.0] } {
      set key $other
    }
  }
  if { $key == {} } {
    set key [list $x $y]
  }
  dict lappend pairs $key $gate
}

set hung {}
set index 0
dict for {place gates} $pairs {
  lassign $place x y
  set ram_pins {}
  set clock_pins {}
  foreach gate $gates {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if { [[[$iterm getInst] getMaster] isBlock] } {
        lappend ram_pins [sta::db_to_sta_pin $iterm]
      }
    }
    [$gate findITerm CLK] connect [lindex $taps 0 0]
    lappend clock_pins [sta::db_to_sta_pin [$gate findITerm CLK]]
  }
  set buffer [insert_buffer -buffer_cell $::env(SRAM_BRANCH_BUFFER) -load_pins $clock_pins \
    -location [list [microns $x] [microns $y]] -buffer_name sram_clock_$index -net_name sram_clock_$index]
  set buffer [sta::sta_to_db_inst $buffer]

  # The branch from the tap to the macros is first taken at 45 ps and 0.3 ps
  # a micron of wire, and after each try at what the last one measured.
  set offset 45.0
  set tried {}
  set best {}
  set best_error 1e9
  for { set try 0 } { $try < 8 } { incr try } {
    set choice {}
    set choice_cost 1e9
    foreach tap $taps {
      lassign $tap net tap_x tap_y time
      set distance [microns [expr { abs($tap_x - $x) + abs($tap_y - $y) }]]
      set cost [expr { abs($time + $offset + 0.3 * $distance - $goal) }]
      if { $distance < $::env(SRAM_TAP_REACH) && [lsearch -exact $tried $net] < 0 && $cost < $choice_cost } {
        set choice_cost $cost
        set choice [list $net $time $distance]
      }
    }
    if { $choice == {} } {
      break
    }
    lassign $choice net tap_time distance
    lappend tried $net
    lassign [sram_branch_try $buffer $ram_pins $net $clock] time slew
    if { $time == {} } {
      continue
    }
    set offset [expr { $time - $tap_time - 0.3 * $distance }]
    set error [expr { abs($time - $goal) + ($slew > 45.0 ? 100.0 : 0.0) }]
    if { $error < $best_error } {
      set best_error $error
      set best [list $net $time $slew]
    }
  }
  lassign $best net time slew
  sram_branch_try $buffer $ram_pins $net $clock
  $buffer setDoNotTouch 1
  foreach gate $gates {
    $gate setDoNotTouch 1
  }
  lappend hung [list [$buffer getName] [$net getName] $time $slew [lmap gate $gates { $gate getName }]]
  incr index
}
detailed_placement
estimate_parasitics -placement

# trunk rule
# Nets ahead of the clock gates that reach no register or macro.  Behind
# the gates the rule took tracks where the logic is densest, and global
# routing overflowed there.
set trunks {}
foreach each [all_clocks] {
  lassign [clock_tree_nets [get_full_name [lindex [get_property $each sources] 0]] 0] nets each_trunks
  set trunks [concat $trunks $each_trunks]
}
foreach net $trunks {
  if { [$net getBTerms] != {} } {
    continue
  }
  assign_ndr -ndr clock_trunk -net [$net getName]
}
utl::info FLW 971 "[llength $trunks] clock trunks take the rule clock_trunk"

# repair at both corners
# Setup and hold are repaired together, hold with HOLD_SLACK_MARGIN in hand.
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
set report [open $::env(REPORTS_DIR)/4_sram_clocks.rpt w]
puts $report [format "register mean at the slow corner %.1f ps, SRAM clocks wanted %.1f ps earlier" $register_mean $advance]
foreach entry $hung {
  lassign $entry name net time slew gates
  puts $report [format "%-14s on %-24s SRAM clocks at %6.1f ps, slew at the buffer %5.1f ps: %s" \
    $name $net $time $slew [join $gates " "]]
}
close $report
report_clock_tree $::env(REPORTS_DIR)/4_clock_tree.rpt $::env(CLOCK_REPORT_PORTS)
puts [exec cat $::env(REPORTS_DIR)/4_sram_clocks.rpt $::env(REPORTS_DIR)/4_clock_tree.rpt]
report_worst_slack -max
report_worst_slack -min
report_tns
