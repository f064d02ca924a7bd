set block [ord::get_db_block]

# first placement
# The pins are all fixed in the floorplan, so the flow has skipped this
# placement.  A coarse one is enough to order the chains by location.
set placed 1
foreach inst [$block getInsts] {
  if { ![$inst isFixed] } {
    set placed [$inst isPlaced]
    break
  }
}
if { !$placed } {
  global_placement -density [place_density_with_lb_addon] -overflow 0.3 -skip_routability
}

# scan flip-flops by clock
# SCAN_CHAINS pairs each clock port with its number of chains; the chain
# numbers follow that order.
set scan_flops {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SI] != "NULL" } {
    dict set scan_flops $inst 1
  }
}
set domains {}
set ::register_port {}
foreach {port count} $::env(SCAN_CHAINS) {
  set clock ""
  foreach candidate [all_clocks] {
    foreach source [get_property $candidate sources] {
      if { [get_full_name $source] == $port } {
        set clock $candidate
      }
    }
  }
  if { $clock == "" } {
    utl::error FLW 940 "no clock has the source port $port"
  }
  set members {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    dict set ::register_port $inst $port
    if { [dict exists $scan_flops $inst] } {
      lappend members $inst
      dict unset scan_flops $inst
    }
  }
  lappend domains [list $port $count $members]
}
if { [dict size $scan_flops] > 0 } {
  utl::error FLW 941 "[dict size $scan_flops] scan flip-flops on no chain's clock, such as\
    [[lindex [dict keys $scan_flops] 0] getName]"
}

# Order of a set of flip-flops: down the west half of their box in bands
# that alternate direction, then up the east half, so that a chain starts
# and ends near the north edge where its pins are.
proc serpentine { insts downwards } {
  if { [llength $insts] == 0 } {
    return {}
  }
  set points {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend points [list $inst $x $y]
  }
  set ys [lsort -integer [lmap point $points { lindex $point 2 }]]
  set xs [lsort -integer [lmap point $points { lindex $point 1 }]]
  set low [lindex $ys 0]
  set high [lindex $ys end]
  set area [expr { double([lindex $xs end] - [lindex $xs 0] + 1) * ($high - $low + 1) }]
  set band [expr { max(1, round(2.0 * sqrt($area / [llength $points]))) }]
  set keyed {}
  foreach point $points {
    lassign $point inst x y
    if { $downwards } {
      set row [expr { ($high - $y) / $band }]
    } else {
      set row [expr { ($y - $low) / $band }]
    }
    set key [expr { $row % 2 == 0 ? $x : -$x }]
    lappend keyed [list $inst $row $key]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  return [lmap entry $keyed { lindex $entry 0 }]
}

# Clock gate of a flip-flop, or its clock port where it has none.
proc clock_branch { inst } {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

# The flip-flops of one clock gate follow each other, from the first of them
# that the serpentine reaches.  The tree balances its gated branches against
# each other only coarsely, and a stitch from one branch to another is a
# hold path with no logic on it.
proc chain_order { insts } {
  set sorted [lsort -integer -index 1 [lmap inst $insts { list $inst [lindex [$inst getLocation] 0] }]]
  set half [expr { [llength $sorted] / 2 }]
  set west [lmap entry [lrange $sorted 0 [expr { $half - 1 }]] { lindex $entry 0 }]
  set east [lmap entry [lrange $sorted $half end] { lindex $entry 0 }]
  set order [concat [serpentine $west 1] [serpentine $east 0]]

  set branches {}
  foreach inst $order {
    dict lappend branches [clock_branch $inst] $inst
  }
  return [concat {*}[dict values $branches]]
}

# A chain must not end on the first stage of a synchronizer, or on any
# register that takes data from another clock.
proc receives_other_clock { inst port } {
  set data [sta::db_to_sta_pin [$inst findITerm D]]
  foreach start [get_fanin -to $data -startpoints_only -flat] {
    if { [get_property $start is_port] } {
      continue
    }
    set cell [sta::sta_to_db_inst [get_cells -of_objects $start]]
    if { [dict exists $::register_port $cell] && [dict get $::register_port $cell] != $port } {
      return 1
    }
  }
  return 0
}

# Nor may it end on a later stage of a synchronizer: a register whose data
# comes from a first stage.
proc synchronizer_stage { inst port } {
  if { [receives_other_clock $inst $port] } {
    return 1
  }
  set data [sta::db_to_sta_pin [$inst findITerm D]]
  foreach start [get_fanin -to $data -startpoints_only -flat] {
    if { [get_property $start is_port] } {
      continue
    }
    set previous [sta::sta_to_db_inst [get_cells -of_objects $start]]
    if { $previous == $inst || [$previous findITerm D] == "NULL" } {
      continue
    }
    if { [receives_other_clock $previous $port] } {
      return 1
    }
  }
  return 0
}

# A net without loads or ports goes, with its driver and, in turn, whatever
# drove only that driver.
proc remove_dead_net { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    foreach pin [$driver getITerms] {
      if { [$pin isInputSignal] && [$pin getNet] != "NULL" } {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_net $input
  }
}

proc net_of_output { inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# stitch
set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
set chain 0
foreach domain $domains {
  lassign $domain port count members
  set members [lsort -integer -index 1 [lmap inst $members { list $inst [lindex [$inst getLocation] 0] }]]
  set total [llength $members]
  for { set part 0 } { $part < $count } { incr part } {
    set first [expr { $part * $total / $count }]
    set last [expr { ($part + 1) * $total / $count - 1 }]
    set insts [chain_order [lmap entry [lrange $members $first $last] { lindex $entry 0 }]]

    set end [expr { [llength $insts] - 1 }]
    while { $end > 0 && [synchronizer_stage [lindex $insts $end] $port] } {
      incr end -1
    }
    if { $end < [llength $insts] - 1 } {
      set moved [lindex $insts $end]
      set insts [concat [lreplace $insts $end $end] [list $moved]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if { $scan_in == "NULL" || $scan_out == "NULL" } {
      utl::error FLW 942 "chain $chain has no scan_in or scan_out port"
    }
    set net [$scan_in getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block [$scan_in getName]]
      $scan_in connect $net
    }
    foreach inst $insts {
      [$inst findITerm SI] connect $net
      set net [net_of_output $inst]
    }

    # The scan output was tied low until now.
    set old [$scan_out getNet]
    if { $old != "NULL" } {
      $scan_out disconnect
      remove_dead_net $old
    }
    $scan_out connect $net

    puts $report [format "chain %2d  %-8s %5d flip-flops  %s .. %s" $chain $port [llength $insts] \
      [[lindex $insts 0] getName] [[lindex $insts end] getName]]
    incr chain
  }
}
close $report
puts [exec cat $::env(REPORTS_DIR)/3_scan_chains.rpt]

source $::env(FLOW_DIR)/scan_enable.tcl
