source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_FROM)/6_final.odb $::env(ECO_FROM)/6_final.sdc
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# start cells
# Every cell of the release stays where it is, at its size, and is kept from
# repair once the edits are made. Fillers are given up only where a new cell
# stands.
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [list [$inst getPlacementStatus] [$inst isDoNotTouch]]
  $inst setPlacementStatus LOCKED
}

# The hold round tells new cells and nets by their prefix.
foreach object [concat [$block getInsts] [$block getNets]] {
  if { [string match pass_through* [$object getName]] } {
    utl::error FLW 938 "[$object getName] of the release has the prefix of the new cells"
  }
}

# registers
# The decode reads a and c where they enter the stage-1 terms for k = 1,
# at the D pins of bits 10:0, which carry them unchanged. It drives bit 12 of
# the a and c terms for k = 1 to 3 through an OR at each flop's D.
set sources {}
set targets {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if { ![regexp {^u_weights\.([ac])_term\[([0-9]+)\]\[([0-9]+)\]\$_DFFE_PP_$} $name -> term k bit] } {
    continue
  }
  if { $k == 1 && $bit <= 10 } {
    lappend sources [list $term $bit $inst]
  } elseif { $bit == 12 } {
    lappend targets [list $term $k $inst]
  }
}
set sources [lsort -index 0 [lsort -integer -index 1 $sources]]
set targets [lsort -index 0 [lsort -integer -index 1 $targets]]
if { [llength $sources] != 22 || [llength $targets] != 6 } {
  utl::error FLW 930 "found [llength $sources] decode sources and [llength $targets] bit-12 registers, not 22 and 6"
}

proc iterm_of { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    utl::error FLW 931 "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc pin_xy { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

source $::env(FLOW_DIR)/eco_sites.tcl

proc new_cell { master_name name } {
  global db block added
  incr added
  if { [$block findInst $name] != "NULL" || [$block findNet $name] != "NULL" } {
    utl::error FLW 937 "the name $name is taken"
  }
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 933 "no cell $master_name"
  }
  return [odb::dbInst_create $block $master $name]
}

# A cell and a net of one name can't both stand in the netlist.
proc new_net { name } {
  global block
  if { [$block findInst $name] != "NULL" || [$block findNet $name] != "NULL" } {
    utl::error FLW 937 "the name $name is taken"
  }
  return [odb::dbNet_create $block $name]
}

# wires inside the release's abstract
# The SoC may route over whatever the release 1.0 abstract leaves free, so
# every wire that the router lays here must stay inside the release's
# obstructions. The router gets blockages over the free area near the nets
# that change (block_free_area).
set window {}
foreach object [concat $sources $targets] {
  set flop [lindex $object 2]
  foreach iterm [concat [[[iterm_of $flop D] getNet] getITerms] [list [iterm_of $flop D]]] {
    set window [grow_window $window [[$iterm getInst] getBBox]]
  }
}
set blockages [block_free_area $window]

# routing state before the edits
global_route -start_incremental

# decode
# Each coefficient's 11 bits are ORed in groups of four, a NOR3 of its groups
# is high when it is 0, and an AND2 of the two gives pass. Each group stands
# at the centre of its four flops, each NOR3 at the centre of its groups,
# and the AND2 at the centre of the NOR3s and the six bit-12 flops.
proc centre_of { insts } {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $insts] }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $insts] }]
  }
  return [list [expr { round($x) }] [expr { round($y) }]]
}

set distance 0
set rerouted {}
set zeros {}
set nors {}
foreach term {a c} {
  set flops [lmap source [lsearch -all -inline -index 0 $sources $term] { lindex $source 2 }]
  set cells {}
  set groups {}
  foreach first {0 4 8} {
    set members [lrange $flops $first [expr { $first + 3 }]]
    set cell [new_cell OR[llength $members]x1_ASAP7_75t_SL pass_through_${term}_group_$first]
    set output [new_net pass_through_${term}_any_$first]
    foreach pin {A B C D} flop $members {
      if { $flop != "" } {
        [iterm_of $cell $pin] connect [[iterm_of $flop D] getNet]
      }
    }
    [iterm_of $cell Y] connect $output
    lappend groups $output
    lappend cells $cell
    set distance [expr { $distance + [place_near $cell {*}[centre_of $members]] }]
  }
  set cell [new_cell NOR3x1_ASAP7_75t_SL pass_through_${term}_nor]
  set output [new_net pass_through_${term}_zero]
  foreach pin {A B C} net $groups {
    [iterm_of $cell $pin] connect $net
  }
  [iterm_of $cell Y] connect $output
  lappend zeros $output
  lappend nors $cell
  set distance [expr { $distance + [place_near $cell {*}[centre_of $cells]] }]
  # The nets of a and c keep their wires, and the router joins the new pins
  # to them. Rerouted whole, they left the release's obstructions on M4 to
  # M6.
}
set decode [new_cell AND2x2_ASAP7_75t_SL pass_through_and]
set pass [new_net pass_through]
[iterm_of $decode A] connect [lindex $zeros 0]
[iterm_of $decode B] connect [lindex $zeros 1]
[iterm_of $decode Y] connect $pass
set distance [expr { $distance + [place_near $decode {*}[centre_of [concat $nors [lmap target $targets { lindex $target 2 }]]]] }]

# bit-12 gates
# Each gate stands beside its flop, and the flop's D moves from the old term
# bit to the gate.
foreach target $targets {
  lassign $target term k flop
  set d [iterm_of $flop D]
  set old [$d getNet]
  set gate [new_cell OR2x2_ASAP7_75t_SL pass_through_${term}_or_${k}_12]
  set output [new_net pass_through_${term}_term_${k}_12]
  $d disconnect
  [iterm_of $gate A] connect $old
  [iterm_of $gate B] connect $pass
  [iterm_of $gate Y] connect $output
  $d connect $output
  lassign [pin_xy $d] x y
  set distance [expr { $distance + [place_near $gate $x $y] }]
  lappend rerouted $old
}
utl::info FLW 934 "added $added cells in place of [llength $removed_fillers] fillers, [format %.1f [expr { $distance / 1000.0 / $added }]] um from their targets on average"

# new cells are fixed where they stand
foreach inst [$block getInsts] {
  if { ![dict exists $start_status [$inst getName]] } {
    $inst setPlacementStatus FIRM
  } else {
    $inst setDoNotTouch 1
  }
}
check_placement -verbose

# routing
# Nets whose pins changed lose their wires, and the router rebuilds them
# with the new nets.
foreach net $rerouted {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_bypass_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
if { $violations > 0 } {
  utl::error FLW 935 "the router left $violations violations"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_bypass_antenna.rpt
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

# fill and supplies
filler_placement -prefix ECOGAP_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# start cells keep their status and their repair setting
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_status $name] } {
    lassign [dict get $start_status $name] status touch
    $inst setPlacementStatus $status
    $inst setDoNotTouch $touch
  }
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# report
set report [open $::env(REPORTS_DIR)/6_bypass.rpt w]
puts $report "cells added        $added"
puts $report "fillers removed    [llength $removed_fillers]"
puts $report "fillers added      [llength $added_fillers] beside the new cells, [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] ECOGAP_*]] in gaps"
puts $report "nets rerouted      [llength $rerouted] with changed pins, and the new ones"
foreach name [lsort $removed_fillers] {
  puts $report "removed $name"
}
close $report
