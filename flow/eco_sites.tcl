# free sites
# Each row's fillers are kept in x order as slots. A new cell takes the run
# of slots of one threshold voltage nearest its target, within six rows or
# farther where those have none, that is wide enough in that voltage, and
# the fillers in it are removed. What the run leaves
# over is filled again with the run's own fillers. Each implant layer then
# covers exactly the area that it covered before, so the abstract's
# obstructions do not grow.
set core [$block getCoreArea]
set slots {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(FILLER|DECAP).*_(L|R|SL)$} $master -> kind vt] } {
    continue
  }
  set box [$inst getBBox]
  dict lappend slots [$box yMin] [list [$box xMin] [expr { [$box xMax] - [$box xMin] }] $inst $vt]
}
foreach y [dict keys $slots] {
  dict set slots $y [lsort -integer -index 0 [dict get $slots $y]]
}
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set removed_fillers {}
set added_fillers {}

proc place_near { inst target_x target_y } {
  global db block slots row_height row_orient removed_fillers added_fillers core site_width
  set base [regsub {_(L|R|SL)$} [[$inst getMaster] getName] ""]
  set widths {}
  foreach vt {L R SL} {
    set master [$db findMaster ${base}_$vt]
    if { $master != "NULL" } {
      dict set widths $vt [$master getWidth]
    }
  }
  set target_row [expr { [$core yMin] + round(double($target_y - [$core yMin] - $row_height / 2) / $row_height) * $row_height }]
  set best {}
  foreach reach {6 20 40} {
    if { $best != {} } {
      break
    }
    for { set offset -$reach } { $offset <= $reach } { incr offset } {
      set y [expr { $target_row + $offset * $row_height }]
      if { ![dict exists $slots $y] } {
        continue
      }
      set row [dict get $slots $y]
      set count [llength $row]
      for { set first 0 } { $first < $count } { incr first } {
        set vt [lindex $row $first 3]
        if { ![dict exists $widths $vt] } {
          continue
        }
        set width [dict get $widths $vt]
        set start [lindex $row $first 0]
        set end $start
        set last $first
        while { $last < $count && [lindex $row $last 0] == $end && [lindex $row $last 3] == $vt && $end - $start < $width } {
          set end [expr { $end + [lindex $row $last 1] }]
          incr last
        }
        if { $end - $start < $width } {
          continue
        }
        set cost [expr { abs($start + $width / 2 - $target_x) + abs($y + $row_height / 2 - $target_y) }]
        if { $best == {} || $cost < [lindex $best 0] } {
          set best [list $cost $y $first $last $start $end $vt $width]
        }
      }
    }
  }
  if { $best == {} } {
    utl::error FLW 932 "no free sites near [$inst getName]"
  }
  lassign $best cost y first last start end vt width
  set row [dict get $slots $y]
  foreach slot [lrange $row $first [expr { $last - 1 }]] {
    set filler [lindex $slot 2]
    lappend removed_fillers [$filler getName]
    odb::dbInst_destroy $filler
  }
  set orient [dict get $row_orient $y]
  set left {}
  for { set x [expr { $start + $width }] } { $x < $end } { incr x $site_width } {
    set filler [odb::dbInst_create $block [$db findMaster FILLERxp5_ASAP7_75t_$vt] ECOFILL_${y}_$x]
    $filler setOrient $orient
    $filler setLocation $x $y
    $filler setPlacementStatus PLACED
    lappend added_fillers [$filler getName]
    lappend left [list $x $site_width $filler $vt]
  }
  dict set slots $y [concat [lrange $row 0 [expr { $first - 1 }]] $left [lrange $row $last end]]
  if { [[$inst getMaster] getName] != "${base}_$vt" } {
    $inst swapMaster [$db findMaster ${base}_$vt]
  }
  $inst setOrient $orient
  $inst setLocation $start $y
  $inst setPlacementStatus PLACED
  return $cost
}

# free area of the release
# Each rectangle that the release 1.0 abstract leaves free within the window
# becomes a routing blockage, set back 0.08 um from its edges. At a
# set-back of 0.05 um the router met about 3,000 spacing conflicts between
# the blockages and the release's own wires, rerouted those wires and left
# the obstructions, while 0.08 um is under the width and two spacings of an
# M6 or M7 wire (0.096 um). The abstract is compared with the release's
# after the stage, which holds the lower layers.
proc grow_window { window box } {
  if { $window == {} } {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $window x0 y0 x1 y1
  return [list [expr { min($x0, [$box xMin]) }] [expr { min($y0, [$box yMin]) }] \
    [expr { max($x1, [$box xMax]) }] [expr { max($y1, [$box yMax]) }]]
}

proc block_free_area { window } {
  global db block
  set units [$block getDbUnitsPerMicron]
  set margin [expr { 10 * $units }]
  set setback [expr { round(0.08 * $units) }]
  lassign $window x0 y0 x1 y1
  set x0 [expr { $x0 - $margin }]
  set y0 [expr { $y0 - $margin }]
  set x1 [expr { $x1 + $margin }]
  set y1 [expr { $y1 + $margin }]
  set blockages {}
  set free [open $::env(ECO_FREE_AREA)]
  while { [gets $free line] >= 0 } {
    if { [lindex $line 0] == "units" } {
      if { [lindex $line 1] != $units } {
        utl::error FLW 939 "the free area is in units of [lindex $line 1] per um"
      }
      continue
    }
    lassign $line name left bottom right top
    set left [expr { max($left, $x0) + $setback }]
    set bottom [expr { max($bottom, $y0) + $setback }]
    set right [expr { min($right, $x1) - $setback }]
    set top [expr { min($top, $y1) - $setback }]
    if { $left < $right && $bottom < $top } {
      lappend blockages [odb::dbObstruction_create $block [[$db getTech] findLayer $name] $left $bottom $right $top]
    }
  }
  close $free
  utl::info FLW 940 "[llength $blockages] blockages over the release's free area within\
    [lmap value [list $x0 $y0 $x1 $y1] { expr { double($value) / $units } }] um"
  return $blockages
}
