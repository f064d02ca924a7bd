set block [ord::get_db_block]
set db [ord::get_db]

# scan_en tree
# The scan enable reaches every scan flip-flop and clock gate.  It gets a
# tree of its own, built from the first placement: groups of at most
# SCAN_ENABLE_FANOUT pins, split at the median of their longer side, each
# driven by a buffer at its centre, level by level up to one buffer at the
# port.  Its nets stay untouched through global placement, whose repairs
# would otherwise take the tree apart; placement then only moves its
# buffers.  Buffers and nets take different names, since a netlist with a
# wire and a cell of one name can't be read back.
proc split_groups { points fanout } {
  if { [llength $points] <= $fanout } {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $points]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_groups [lrange $sorted 0 [expr { $half - 1 }]] $fanout] \
    [split_groups [lrange $sorted $half end] $fanout]]
}

set port [$block findBTerm scan_en]
set net [$port getNet]
set tree [list $net]
set buffer [$db findMaster $::env(SCAN_ENABLE_BUFFER)]

set sinks {}
foreach iterm [$net getITerms] {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  lappend sinks [list $iterm $x $y]
}

set level 0
set total 0
while { 1 } {
  set groups [split_groups $sinks $::env(SCAN_ENABLE_FANOUT)]
  set drivers {}
  set index 0
  foreach group $groups {
    set name "scan_enable_${level}_${index}"
    if { [llength $groups] == 1 } {
      set core [$block getCoreArea]
      set x [expr { min(max([[$port getBBox] xCenter], [$core xMin]), [$core xMax]) }]
      set y [expr { min(max([[$port getBBox] yCenter], [$core yMin]), [$core yMax]) }]
    } else {
      set x [expr { round([tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / double([llength $group])) }]
      set y [expr { round([tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]] / double([llength $group])) }]
    }
    set inst [odb::dbInst_create $block $buffer "scan_enable_buffer_${level}_${index}"]
    $inst setLocation [expr { $x - [$buffer getWidth] / 2 }] [expr { $y - [$buffer getHeight] / 2 }]
    $inst setPlacementStatus PLACED
    set group_net [odb::dbNet_create $block $name]
    lappend tree $group_net
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $group_net
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        $iterm connect $group_net
      } elseif { [$iterm isInputSignal] } {
        $iterm connect $net
        lappend drivers [list $iterm $x $y]
      }
    }
    incr index
  }
  set total [expr { $total + $index }]
  incr level
  if { $index == 1 } {
    break
  }
  set sinks $drivers
}
foreach tree_net $tree {
  $tree_net setDoNotTouch 1
}
global_connect
utl::info FLW 951 "scan_en tree: $total buffers in $level levels"
