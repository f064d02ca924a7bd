source $::env(FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set die [$block getDieArea]

# keep-out corner
# No cells: a hard placement blockage.  No wires on M1 to M5: routing
# obstructions out to the die edge, so that nothing passes between the
# corner and the boundary either.
lassign [keepout_box] llx lly urx ury
odb::dbBlockage_create $block $llx $lly $urx $ury
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $llx [$die yMin] [$die xMax] $ury
}

# Rows are cut back to the corner's west edge, so that neither taps nor
# rails are placed inside it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] > $ury || [$box xMax] <= $llx } {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  lassign [$row getOrigin] origin_x origin_y
  set orient [$row getOrient]
  set sites [expr { ($llx - $origin_x) / [$site getWidth] }]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites [$site getWidth]
}

# scan swap
# Every flip-flop becomes its scan twin, with the same name, data, clock and
# output.  ASAP7's scan flip-flops have QN only, so the chains invert.  SE
# joins scan_en now and SI stays open until the chains are stitched.  The
# reset synchronizers (SCAN_EXCLUDE) stay out of the chains.
set constraints $::env(OBJECTS_DIR)/before_scan_swap.sdc
write_sdc -no_timestamp $constraints
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [scan_excluded [$inst getName]] ||
    ![regsub {^DFF([HL])QN(x[0-9]+)_} [$master getName] {SDF\1\2_} twin] } {
    continue
  }
  set twin_master [$db findMaster $twin]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin_master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 920 "$swapped flip-flops swapped for scan flip-flops"

# clock gate test enables
# The gates that synthesis infers have their test enable tied low, so their
# registers would shift only while the functional enable happens to be high.
# Each such gate now takes scan_en.  A gate that clocks an SRAM keeps its
# test enable low, because the macro must stay idle while the chains shift.
set joined 0
set tie_nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![string match ICG* [$master getName]] } {
    continue
  }
  set test_pin [$inst findITerm SE]
  set test_net [$test_pin getNet]
  if { $test_net == $scan_enable } {
    continue
  }
  set clocks_macro 0
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if { [[[$load getInst] getMaster] isBlock] } {
      set clocks_macro 1
    }
  }
  if { $clocks_macro } {
    continue
  }
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr joined

  if { $test_net != "NULL" } {
    lappend tie_nets $test_net
  }
}
utl::info FLW 921 "$joined clock gates take scan_en as their test enable"

# tie cells left without loads
foreach net [lsort -unique $tie_nets] {
  if { [llength [$net getITerms]] == 1 } {
    set driver [[lindex [$net getITerms] 0] getInst]
    if { [string match TIE* [[$driver getMaster] getName]] } {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
}

# Exceptions on a flip-flop go with the instance that is taken out, so the
# constraints are read again onto the scan flip-flops, which keep the names.
read_sdc $constraints

# output region
# A layout that sets OUTPUT_REGION (um: x1 y1 x2 y2) keeps the registers and
# gates of the output unit in that box beside the m_axis pins. Placed freely,
# the 7x7 macro's output FIFO stood 140 um from its pins, where
# m_axis_tready reached the output clock gate 55 ps late.
if { [info exists ::env(OUTPUT_REGION)] && [llength $::env(OUTPUT_REGION)] == 4 } {
  lassign $::env(OUTPUT_REGION) x1 y1 x2 y2
  set region [odb::dbRegion_create $block output_unit]
  odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  set members 0
  foreach inst [$block getInsts] {
    if { [string match u_axis_out.* [$inst getName]] } {
      $region addInst $inst
      incr members
    }
  }
  utl::info FLW 922 "$members cells of the output unit kept in ($x1 $y1) ($x2 $y2) um"
}
