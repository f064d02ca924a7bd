source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_FROM)/6_final.odb $::env(ECO_FROM)/6_final.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# sign-off's parasitics
# The round starts from the wires that sign-off extracted, corner by corner.
read_spef -corner slow $::env(ECO_SIGNOFF)/parasitics/SS.spef
read_spef -corner fast $::env(ECO_SIGNOFF)/parasitics/FF.spef

proc worst_slacks { } {
  set setup [get_property [lindex [find_timing_paths -path_delay max -scene slow -sort_by_slack] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -scene fast -sort_by_slack] 0] slack]
  return [list $setup $hold]
}
lassign [worst_slacks] setup_before hold_before

# clock arrival trim
# The SoC balanced its tree to release 1.1's mean clock arrival at the
# registers, and port budgets count from it, so each clock keeps that mean
# within the reference's band at SS, TT and FF. A new tree can come out early
# by some picoseconds once routed. The net from the clock port to the tree's
# first buffer takes buffers of the tree's own kind one at a time, each of
# the size that brings the mean at the slow and the fast corner, with
# sign-off's parasitics, nearest the reference, while that gets nearer. Each
# stands beside the first buffer and drives only it, so the tree's wires stay
# as they were and the trim adds the buffers' own delay. A tree that comes
# out late loses the second buffer of its root, where the first drives it
# alone, unless that leaves it farther from the reference; one that is still
# late beyond the band takes larger buffers at its root (below), and what is
# then left is reported for the arrival check to judge.
set ::clock_tree_built 1
source $::env(SDC_HELPER)
set trim_cells [split $::env(CLOCK_TRIM_CELLS)]

proc reference_arrival { clock corner } {
  set text [read [open $::env(CLOCK_ARRIVALS)]]
  if { ![regexp "\"$clock\":\\s*\\{(\[^\}\]*)\\}" $text -> block] \
    || ![regexp "\"$corner\":\\s*(-?\[0-9.\]+)" $block -> value] } {
    utl::error FLW 980 "no reference arrival of $clock at $corner in $::env(CLOCK_ARRIVALS)"
  }
  return $value
}

proc arrival_gap { clock } {
  set worst 0.0
  foreach {scene corner} {slow ss fast ff} {
    set gap [expr { [mean_clock_arrival $clock $scene] - [reference_arrival $clock $corner] }]
    if { abs($gap) > abs($worst) } {
      set worst $gap
    }
  }
  return $worst
}

# the port's net and the tree's first buffer, which the port drives alone
proc root_net { clock } {
  set block [ord::get_db_block]
  set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set net [[$block findBTerm $port] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [$iterm getInst]
    }
  }
  if { [llength $loads] != 1 } {
    utl::error FLW 981 "the $clock port drives [llength $loads] cells, not the tree's first buffer alone"
  }
  return [list [lindex $loads 0] $net]
}

# the buffer that a buffer drives alone, if any
proc single_load { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set loads {}
      foreach load [[$iterm getNet] getITerms] {
        if { [$load isInputSignal] } {
          lappend loads [$load getInst]
        }
      }
      if { [llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]] } {
        return [lindex $loads 0]
      }
    }
  }
  return {}
}

proc arrival_gaps { clock } {
  set gaps {}
  foreach {scene corner} {slow ss fast ff} {
    lappend gaps [format "%s %+.1f" $corner [expr { [mean_clock_arrival $clock $scene] - [reference_arrival $clock $corner] }]]
  }
  return [join $gaps ", "]
}

proc arrival_band { } {
  set text [read [open $::env(CLOCK_ARRIVALS)]]
  if { ![regexp {"band_ps":\s*([0-9.]+)} $text -> value] } {
    utl::error FLW 982 "no arrival band in $::env(CLOCK_ARRIVALS)"
  }
  return $value
}

set trim_report {}
# A layout without a held arrival band (CLOCK_ARRIVALS empty) keeps its tree
# as built.
if { $::env(CLOCK_ARRIVALS) eq "" } {
  lappend trim_report "no reference arrivals: the trim is left out"
} else {
  set band [arrival_band]
  foreach clock {clk ring_clk} {
    set gap [arrival_gap $clock]
    lappend trim_report "$clock: before the trim [arrival_gaps $clock] ps from the reference"
    set added 0
    lassign [root_net $clock] root_buffer net
    # A late tree whose first buffer drives a second one alone loses the
    # second; if that leaves it early, buffers are added as below.
    set next [single_load $root_buffer]
    if { $gap > 0.0 && $next != {} } {
      set name [$next getName]
      set master [[$next getMaster] getName]
      set box [$next getBBox]
      set location [list [$block dbuToMicrons [$box xMin]] [$block dbuToMicrons [$box yMin]]]
      remove_buffers [list $name]
      set removed_gap [arrival_gap $clock]
      lappend trim_report "$clock: $name removed: [arrival_gaps $clock] ps"
      # The first buffer may then drive the whole root net on its own and
      # come out later still: the buffer goes back, of its kind and in its place.
      if { abs($removed_gap) > abs($gap) } {
        set output [lindex [lmap iterm [$root_buffer getITerms] { expr { [$iterm isOutputSignal] ? [$iterm getNet] : [continue] } }] 0]
        insert_buffer -net [get_nets [$output getName]] -buffer_cell $master -location $location \
          -buffer_name clock_root_${clock} -net_name clock_root_${clock}
        set gap [arrival_gap $clock]
        lappend trim_report "$clock: $name put back as $master: [arrival_gaps $clock] ps"
      } else {
        set gap $removed_gap
      }
    }
    # A tree still late beyond the band takes larger buffers at its root:
    # the first buffer, then each buffer that it drives but the SRAM clock
    # taps, which are held, each kept where it brings the mean nearer the
    # reference.
    if { $gap > $band } {
      set candidates [list $root_buffer]
      foreach iterm [$root_buffer getITerms] {
        if { [$iterm isOutputSignal] } {
          foreach load [[$iterm getNet] getITerms] {
            if { [$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]
              && ![[$load getInst] isDoNotTouch] } {
              lappend candidates [$load getInst]
            }
          }
        }
      }
      foreach candidate $candidates {
        if { $gap <= 0.0 } {
          break
        }
        set master [[$candidate getMaster] getName]
        if { $master == $::env(CLOCK_ROOT_CELL) } {
          continue
        }
        set instance [get_cells [$candidate getName]]
        replace_cell $instance $::env(CLOCK_ROOT_CELL)
        set trial [arrival_gap $clock]
        lappend trim_report "$clock: [$candidate getName] as $::env(CLOCK_ROOT_CELL): [arrival_gaps $clock] ps"
        if { abs($trial) < abs($gap) } {
          set gap $trial
        } else {
          replace_cell $instance $master
        }
      }
    }
    set x [expr { [$block dbuToMicrons [[$root_buffer getBBox] xMin]] }]
    set y [expr { [$block dbuToMicrons [[$root_buffer getBBox] yMin]] }]
    while { $gap < 0.0 && $added < 8 } {
      set name clock_trim_${clock}_$added
      set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell [lindex $trim_cells 0] \
        -location [list $x $y] -buffer_name $name -net_name $name]
      set best_cell {}
      set best_gap $gap
      foreach cell $trim_cells {
        replace_cell $buffer $cell
        set trial [arrival_gap $clock]
        lappend trim_report "$clock: trial $added $cell: [arrival_gaps $clock] ps"
        if { abs($trial) < abs($best_gap) } {
          set best_cell $cell
          set best_gap $trial
        }
      }
      if { $best_cell == {} } {
        remove_buffers [list [get_full_name $buffer]]
        break
      }
      replace_cell $buffer $best_cell
      set gap $best_gap
      incr added
      lappend trim_report "$clock: [get_full_name $buffer] $best_cell"
    }
    lappend trim_report "$clock: $added trim buffer(s), [arrival_gaps $clock] ps from the reference"
  }
}

# Cells that the repair leaves as they are stay where they stand while the
# new and resized ones are legalized.
set masters {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}

# repair
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] == [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif { ![$inst isFixed] } {
    incr changed
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# route the changed nets, then fill
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# the round's own view of the result
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
lassign [worst_slacks] setup_after hold_after
set report [open $::env(REPORTS_DIR)/6_eco.rpt w]
foreach line $trim_report {
  puts $report "clock trim                $line"
}
puts $report [format "cells added or resized    %d" $changed]
puts $report [format "setup at the slow corner  %8.2f ps before (sign-off's wires), %8.2f ps after (extracted)" \
  $setup_before $setup_after]
puts $report [format "hold at the fast corner   %8.2f ps before (sign-off's wires), %8.2f ps after (extracted)" \
  $hold_before $hold_after]
close $report
puts [exec cat $::env(REPORTS_DIR)/6_eco.rpt]
