source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
if { [info exists ::env(STAGE_SPEF_FAST)] } {
  read_spef -corner fast $::env(STAGE_SPEF_FAST)
} else {
  estimate_parasitics -global_routing
}

# branch of a register: the clock gate whose output it hangs from, through
# the tree's buffers, or the root
proc branch_of { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { $net != "NULL" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      return root
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      return [$driver getName]
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        set net [$iterm getNet]
      }
    }
  }
  return root
}

set block [ord::get_db_block]
set ends [find_timing_paths -path_delay min -scene fast -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max [expr { $::env(HOLD_LIMIT) * 1.0 }] -sort_by_slack]

set report [open $::env(PATH_REPORT) w]
set counts {}
foreach end $ends {
  set slack [get_property $end slack]
  set finish [get_property $end endpoint]
  set start [get_property $end startpoint]
  set pin [get_property [get_pins -quiet [get_full_name $finish]] lib_pin_name]
  set kind other
  set same ""
  if { ![get_property $start is_port] && ![get_property $finish is_port] } {
    set from [sta::sta_to_db_inst [get_cells -of_objects $start]]
    set to [sta::sta_to_db_inst [get_cells -of_objects $finish]]
    set kind $pin
    set same [expr { [branch_of $from] == [branch_of $to] ? "same" : "cross" }]
  }
  dict incr counts "$kind $same"
  puts $report [format "%8.2f %-4s %-5s %s -> %s" $slack $kind $same [get_full_name $start] [get_full_name $finish]]
}
close $report
foreach key [dict keys $counts] {
  puts [format "%-12s %d" $key [dict get $counts $key]]
}

# stitches across branches on the whole layout
set stitches 0
set crossing 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if { $si == "NULL" || [$si getNet] == "NULL" } {
    continue
  }
  foreach iterm [[$si getNet] getITerms] {
    if { [$iterm isOutputSignal] && [[$iterm getInst] findITerm SI] != "NULL" } {
      incr stitches
      if { [branch_of [$iterm getInst]] != [branch_of $inst] } {
        incr crossing
      }
    }
  }
}
puts "stitches between flip-flops $stitches, across branches $crossing"
