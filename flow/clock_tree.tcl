source $::env(FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]

# clock wires
# Trunks route on M5 to M7 (MIN_CLK_ROUTING_LAYER), so the tree is sized for
# the M6 and M5 wires that it gets rather than the platform's average.
set_wire_rc -clock -layers {M6 M5}

# trunk rule
# Double width and spacing on the trunk layers.  It is given to the trunks
# once the tree stands, since the tree builder's own rule would also reach
# nets that end at registers.
create_ndr -name clock_trunk -width {M5:M7 *2} -spacing {M5:M7 *2}

# gates as branch points
# Each clock gate of a stage moves to the centre of the registers that it
# clocks, so that the tree reaches the gate first and the registers through a
# short subtree of its own.
proc sink_centre { net driver } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if { $iterm == $driver } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { $found } {
      lappend xs $x
      lappend ys $y
    }
  }
  if { [llength $xs] == 0 } {
    return {}
  }
  return [list [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }] \
    [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]]
}

# An SRAM's gate stands beside the macro's clock pin, outside the macro.
proc sram_gate_place { net master } {
  foreach iterm [$net getITerms] {
    set macro [$iterm getInst]
    if { ![[$macro getMaster] isBlock] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set box [$macro getBBox]
    if { $x - [$box xMin] < [$box xMax] - $x } {
      set x [expr { [$box xMin] - [$master getWidth] }]
    } else {
      set x [$box xMax]
    }
    return [list $x [expr { $y - [$master getHeight] / 2 }]]
  }
}

# The macro's clock pin loads its gate with 25 fF, which the gate of the
# wrapper cannot drive within the slew limit, so the gate takes a larger
# cell of the same function.
set sram_gate_master [[ord::get_db] findMaster $::env(SRAM_GATE_CELL)]

set ::sram_gates {}
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set output [$inst findITerm GCLK]
  if { $output == "NULL" || [$inst isFixed] } {
    continue
  }
  set gated [$output getNet]
  if { $gated == "NULL" } {
    continue
  }
  set macro_pin 0
  foreach iterm [$gated getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      set macro_pin 1
    }
  }
  if { $macro_pin } {
    lappend ::sram_gates [$inst getName]
    $inst swapMaster $sram_gate_master
    set master $sram_gate_master
    set place [sram_gate_place $gated $master]
    $inst setLocation {*}$place
    continue
  }
  set centre [sink_centre $gated $output]
  if { $centre == {} } {
    continue
  }
  lassign $centre x y
  $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  incr moved
}
detailed_placement
utl::info FLW 960 "$moved clock gates moved to the centre of their registers, [llength $::sram_gates] to their SRAMs"

# SRAM clocks
# The tree builder would give the macros a tree of their own behind their
# gates.  Their gates leave the clock net while the tree is built, and
# the repair hook hangs them on the register tree, early enough to give the
# macro inputs their hold time.
foreach name $::sram_gates {
  set inst [$block findInst $name]
  [$inst findITerm CLK] disconnect
}
utl::info FLW 961 "[llength $::sram_gates] SRAM clock gates taken off the tree"
