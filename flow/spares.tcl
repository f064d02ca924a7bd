# spare cells
# Each cluster of the table is laid as a small block at its grid point: up to
# SPARE_BLOCK_WIDTH um wide, in as many rows as it takes, alternately above
# and below the point's row, on free sites of the row pieces there. The
# spares are FIRM at once, so legalization moves the design's cells around
# them and the grid stays as planned. Every input is tied to the cluster's
# own TIELO and every output is left open. Logic, gates and delay cells are
# dont_touch. The flip-flops are not, since the tree builder stops on a
# dont_touch flip-flop; with their clock tied low they are no sink of the
# tree and on no chain.
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set block_width [dbu $::env(SPARE_BLOCK_WIDTH)]

# row pieces and the sites that fixed cells already take, by row
set pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
foreach inst [concat [$block getInsts]] {
  if { ![$inst isFixed] && [lsearch -exact $port_buffers $inst] < 0 } {
    continue
  }
  set box [$inst getBBox]
  for { set y [$box yMin] } { $y < [$box yMax] } { incr y $row_height } {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

proc spare_piece { pieces x y } {
  if { ![dict exists $pieces $y] } {
    return {}
  }
  foreach piece [dict get $pieces $y] {
    lassign $piece low high
    if { $low <= $x && $x < $high } {
      return $piece
    }
  }
  return {}
}

# first free x at or after x for a cell of this width, or -1
proc spare_site { taken y x width limit } {
  set busy [expr { [dict exists $taken $y] ? [dict get $taken $y] : {} }]
  set moved 1
  while { $moved } {
    set moved 0
    foreach interval $busy {
      lassign $interval low high
      if { $x < $high && $low < $x + $width } {
        set x $high
        set moved 1
      }
    }
  }
  return [expr { $x + $width <= $limit ? $x : -1 }]
}

set spares {}
set clusters 0
set table [open $::env(SPARE_TABLE)]
while { [gets $table line] >= 0 } {
  if { [string match "#*" $line] || [string trim $line] == "" } {
    continue
  }
  lassign [split $line "\t"] cluster mix x_um y_um cells
  set x [dbu $x_um]
  set y [expr { [$core yMin] + (([dbu $y_um] - [$core yMin]) / $row_height) * $row_height }]
  if { [spare_piece $pieces $x $y] == {} } {
    utl::error FLW 950 "spare cluster $cluster at ($x_um, $y_um) is on no row"
  }

  # the ties first, then the cells in the order of the table
  set masters {}
  foreach entry [split $cells " "] {
    lassign [split $entry ":"] kind cell count
    set master [$db findMaster $cell]
    if { $master == "NULL" } {
      utl::error FLW 954 "no cell $cell for spare cluster $cluster"
    }
    for { set index 0 } { $index < $count } { incr index } {
      set entry [list $kind $index $master]
      if { $kind == "tielo" } {
        set masters [linsert $masters 0 $entry]
      } else {
        lappend masters $entry
      }
    }
  }

  # rows of the block: the point's row, then one above, one below and so on
  set lows {}
  set step 0
  set row_y ""
  foreach entry $masters {
    lassign $entry kind index master
    set width [$master getWidth]
    set place -1
    while { $place < 0 } {
      if { $row_y != "" } {
        set place [spare_site $taken $row_y $cursor $width $limit]
        if { $place >= 0 } {
          break
        }
        incr step
      }
      if { $step > 40 } {
        utl::error FLW 953 "no room for spare cluster $cluster near ($x_um, $y_um)"
      }
      set offset [expr { $step % 2 ? ($step + 1) / 2 : -$step / 2 }]
      set row_y [expr { $y + $offset * $row_height }]
      set piece [spare_piece $pieces $x $row_y]
      if { $piece == {} } {
        set row_y ""
        incr step
        continue
      }
      lassign $piece piece_low piece_high orient
      set span [expr { min($block_width, $piece_high - $piece_low) }]
      set left [expr { max($piece_low, min($x - $span / 2, $piece_high - $span)) }]
      set cursor [expr { $piece_low + (($left - $piece_low) / $site_width) * $site_width }]
      set limit [expr { min($piece_high, $cursor + $span) }]
    }

    set name "spare_${cluster}_${kind}_${index}"
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $place $row_y
    $inst setPlacementStatus FIRM
    dict lappend taken $row_y [list $place [expr { $place + $width }]]
    set cursor [expr { $place + $width }]
    lappend spares $inst

    if { $kind == "tielo" } {
      set net [odb::dbNet_create $block "spare_${cluster}_low_${index}"]
      [$inst findITerm L] connect $net
      lappend lows $net
      $inst setDoNotTouch 1
      continue
    }
    if { $kind == "tiehi" } {
      $inst setDoNotTouch 1
      continue
    }

    # The flops are spread over the ties so that no tie drives more than
    # four of them.
    set tie [lindex $lows [expr { $kind == "flop" ? ($index / 4) % [llength $lows] : [llength $lows] - 1 }]]
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $tie
      }
    }
    if { $kind != "flop" } {
      $inst setDoNotTouch 1
    }
  }
  foreach net $lows {
    $net setDoNotTouch 1
  }
  incr clusters
}
close $table

global_connect
utl::info FLW 952 "[llength $spares] spare cells in $clusters clusters"
