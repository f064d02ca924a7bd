source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_FROM)/6_final.odb $::env(ECO_FROM)/6_final.sdc
set start_time [clock seconds]

set block [ord::get_db_block]

proc microns { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc refuse { message } {
  utl::error FLW 982 "metal ECO: $message"
}

# patch description
set cells {}
set order {}
set moves {}
set patch [open $::env(ECO_PATCH)]
set number 0
while { [gets $patch line] >= 0 } {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
  if { [llength $words] == 0 } {
    continue
  }
  set arguments [lassign $words verb name]
  set where "$::env(ECO_PATCH) line $number"
  if { $verb ni {gate register move} && ![dict exists $cells $name] } {
    refuse "$where: $name is no gate or register stated above"
  }
  switch -- $verb {
    gate -
    register {
      if { [dict exists $cells $name] } {
        refuse "$where: $name is stated twice"
      }
      if { $verb == "gate" } {
        set arguments [lassign $arguments kind]
      } else {
        set kind flop
      }
      set cell [dict create kind $kind register [expr { $verb == "register" }] spare "" skip 0 inputs {} output {} \
        line $number]
      foreach {option value} $arguments {
        if { $option ni {spare skip} || $value == "" } {
          refuse "$where: expected spare INSTANCE or skip COUNT, not '$option $value'"
        }
        dict set cell $option $value
      }
      dict set cells $name $cell
      lappend order $name
    }
    connect {
      if { [llength $arguments] != 2 } {
        refuse "$where: expected connect NAME PIN NET"
      }
      dict set cells $name inputs [concat [dict get $cells $name inputs] $arguments]
    }
    output {
      if { [llength $arguments] != 2 } {
        refuse "$where: expected output NAME PIN NET"
      }
      dict set cells $name output $arguments
    }
    move {
      if { [llength $arguments] == 0 } {
        refuse "$where: expected move NET PIN..."
      }
      foreach pin $arguments {
        lappend moves [list $name $pin]
      }
    }
    data -
    clock -
    scan_enable -
    chain -
    enable -
    reset {
      if { ![dict get $cells $name register] } {
        refuse "$where: $verb belongs to a register, and $name is a gate"
      }
      dict set cells $name $verb $arguments
    }
    default {
      refuse "$where: unknown statement $verb"
    }
  }
}
close $patch

# design objects
proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    refuse "no instance $name"
  }
  return $inst
}

proc find_iterm { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    refuse "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc pin_iterm { reference } {
  set at [string last "/" $reference]
  if { $at < 1 } {
    refuse "$reference is not INSTANCE/PIN"
  }
  return [find_iterm [find_inst [string range $reference 0 $at-1]] [string range $reference $at+1 end]]
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  refuse "[$inst getName] has no output"
}

# new nets, one for each output statement
set new_nets {}
foreach name $order {
  set output [dict get $cells $name output]
  if { $output == {} } {
    refuse "$name has no output statement"
  }
  set net_name [lindex $output 1]
  if { [$block findNet $net_name] != "NULL" || [$block findInst $net_name] != "NULL" || $net_name in $new_nets } {
    refuse "the output net $net_name of $name is taken"
  }
  lappend new_nets $net_name
}
# Loads move to a new net, or back onto an existing one, such as a scan
# stitch that must keep a register's own output when its loads move on.
foreach move $moves {
  if { [lindex $move 0] ni $new_nets && [$block findNet [lindex $move 0]] == "NULL" } {
    refuse "loads can only move to a new or existing net, and [lindex $move 0] is neither"
  }
}

# nets named in the patch: NET, like INSTANCE (its same pin) or gate
# INSTANCE (its output)
proc patch_net { spec pin } {
  global new_nets block
  lassign $spec form value
  if { [llength $spec] == 1 } {
    set value $form
    set form net
  }
  switch -- $form {
    net {
      if { $value in $new_nets } {
        return [list new $value]
      }
      set net [$block findNet $value]
      if { $net == "NULL" } {
        refuse "no net $value"
      }
      return [list net $net]
    }
    like {
      set net [[find_iterm [find_inst $value] $pin] getNet]
    }
    gate {
      set net [[output_iterm [find_inst $value]] getNet]
    }
    nearest {
      return [list nearest {}]
    }
    default {
      refuse "a net is NET, like INSTANCE or gate INSTANCE, not $spec"
    }
  }
  if { $net == "NULL" } {
    refuse "$value has no net on $pin"
  }
  return [list net $net]
}

# registers
# A spare flip-flop has no enable or reset pin, so both become logic in
# front of D from further spares: an enable as an AOI22 mux that holds the
# register's own value, a synchronous reset as an AND2 that clears it, ahead
# of the enable. The flop has QN alone, so the mux takes the data inverted
# and QN, and its output is D itself.
set expanded {}
foreach name $order {
  set cell [dict get $cells $name]
  if { ![dict get $cell register] } {
    lappend expanded $name
    continue
  }
  foreach field {data clock scan_enable} {
    if { ![dict exists $cell $field] } {
      refuse "register $name has no $field statement"
    }
  }
  set q [lindex [dict get $cell output] 1]
  lassign [patch_net [dict get $cell data] D] form data
  set data [list net [expr { $form == "new" ? $data : [$data getName] }]]
  set front {}
  if { [dict exists $cell enable] } {
    set enable [lindex [dict get $cell enable] 0]
    set inverted ${q}_data_n
    set hold ${q}_enable_n
    dict set cells ${name}_data_n [dict create kind inv register 0 spare "" skip 0 inputs [list A $data] \
      output [list Y $inverted] line [dict get $cell line]]
    dict set cells ${name}_enable_n [dict create kind inv register 0 spare "" skip 0 inputs [list A $enable] \
      output [list Y $hold] line [dict get $cell line]]
    dict set cells ${name}_enable [dict create kind aoi22 register 0 spare "" skip 0 \
      inputs [list A1 $enable A2 $inverted B1 $hold B2 $q] output [list Y ${q}_enabled] line [dict get $cell line]]
    lappend front ${name}_data_n ${name}_enable_n ${name}_enable
    lappend new_nets $inverted $hold ${q}_enabled
    set data ${q}_enabled
  }
  if { [dict exists $cell reset] } {
    lassign [dict get $cell reset] reset level
    if { $level ni {low high} } {
      refuse "register $name: reset NET low|high"
    }
    if { $level == "high" } {
      dict set cells ${name}_reset_n [dict create kind inv register 0 spare "" skip 0 inputs [list A $reset] \
        output [list Y ${q}_reset_n] line [dict get $cell line]]
      lappend front ${name}_reset_n
      lappend new_nets ${q}_reset_n
      set reset ${q}_reset_n
    }
    dict set cells ${name}_reset [dict create kind and2 register 0 spare "" skip 0 inputs [list A $data B $reset] \
      output [list Y ${q}_cleared] line [dict get $cell line]]
    lappend front ${name}_reset
    lappend new_nets ${q}_cleared
    set data ${q}_cleared
  }
  dict set cells $name data $data
  # The register is mapped first, and its front logic then lands beside it.
  lappend expanded $name {*}$front
}
set order $expanded

# free spares
# A spare is free while each of its inputs is on a tie net of its cluster
# and its outputs are open.
proc spare_is_free { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isInputSignal] } {
      if { $net == "NULL" || ![string match spare_*_low_* [$net getName]] } {
        return 0
      }
    } elseif { [$iterm isOutputSignal] && $net != "NULL" } {
      return 0
    }
  }
  return 1
}

set spares {}
foreach inst [$block getInsts] {
  if { [regexp {^spare_([A-Z]+[0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> cluster kind] && [spare_is_free $inst] } {
    dict lappend spares $kind [list $inst $cluster]
  }
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc pin_point { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    return [centre [$iterm getInst]]
  }
  return [list $x $y]
}

# timer settings
# The layout tool by default times the inputs of a gate that carry one signal
# as switching together, which sign-off's timer does not. That took 36 ps off
# the worst register path at 666.6 ps, so its own setup turns it off.
if { $::env(ECO_TIMER_SETUP) != "" } {
  source $::env(ECO_TIMER_SETUP)
}

# The port budgets take their reference register from the mean clock arrival
# when the constraints are read, so the wires are extracted first, as
# sign-off does. Without wires the reference moved by 6 ps.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# timing at both points
# The functional mode at 740.7 and 666.6 ps, and shift for the hold of the
# scan stitches. The first mode takes over the flow's own constraints and
# its slow and fast scenes.
set ::clock_tree_built 1
source $::env(SDC_HELPER)
set core_period 740.7
read_sdc -mode func_740 $::env(ECO_CONSTRAINTS)/func.sdc
set core_period 666.6
read_sdc -mode func_666 $::env(ECO_CONSTRAINTS)/func.sdc
unset core_period
read_sdc -mode shift $::env(ECO_CONSTRAINTS)/shift.sdc
define_scene slow_666 -mode func_666 -liberty $::env(SLOW_LIB_FILES)
define_scene fast_666 -mode func_666 -liberty $::env(FAST_LIB_FILES)
define_scene fast_shift -mode shift -liberty $::env(FAST_LIB_FILES)
foreach mode {func_740 func_666 shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func_740

set checks {
  {setup 740.7 ps} max slow
  {setup 666.6 ps} max slow_666
  {hold FF 740.7 ps} min fast
  {hold FF 666.6 ps} min fast_666
  {hold FF shift} min fast_shift
}
# the setup and hold target of the release
set margin 6.0

proc block_slacks { } {
  global checks
  set slacks {}
  foreach {title delay scene} $checks {
    set path [lindex [find_timing_paths -path_delay $delay -scene $scene -sort_by_slack] 0]
    lappend slacks [expr { $path == "" ? "-" : [get_property $path slack] }]
  }
  return $slacks
}

proc pin_slacks { iterm } {
  global checks
  set pin [sta::db_to_sta_pin $iterm]
  set slacks {}
  foreach {title delay scene} $checks {
    set path [lindex [find_timing_paths -through $pin -path_delay $delay -scene $scene] 0]
    lappend slacks [expr { $path == "" ? "-" : [get_property $path slack] }]
  }
  return $slacks
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# wiring by layer
# Signal and supply wiring together, so that a layer that the change leaves
# alone reads the same, and a checksum of each net's shapes.
proc wiring { } {
  set lengths {}
  set vias {}
  set sums {}
  set net_lengths {}
  set shape [odb::dbShape]
  set walk [odb::dbWireShapeItr]
  foreach net [[ord::get_db_block] getNets] {
    set shapes {}
    set wire [$net getWire]
    if { $wire != "NULL" } {
      $walk begin $wire
      while { [$walk next $shape] } {
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via == "NULL" } {
            set via [$shape getVia]
          }
          set layer V[[$via getBottomLayer] getRoutingLevel]
          dict incr vias $layer
        } else {
          set layer [[$shape getTechLayer] getName]
          set width [$shape getDX]
          set height [$shape getDY]
          dict incr lengths $layer [expr { max($width, $height) - min($width, $height) }]
          dict incr net_lengths [$net getName] [expr { max($width, $height) - min($width, $height) }]
        }
        lappend shapes $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          set via [$box getTechVia]
          if { $via == "NULL" } {
            set via [$box getBlockVia]
          }
          set layer V[[$via getBottomLayer] getRoutingLevel]
          dict incr vias $layer
        } else {
          set layer [[$box getTechLayer] getName]
          dict incr lengths $layer [expr { max([$box getDX], [$box getDY]) - min([$box getDX], [$box getDY]) }]
        }
        lappend shapes $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    if { $shapes != {} } {
      dict set sums [$net getName] [zlib crc32 $shapes]
    }
  }
  return [list $lengths $vias $sums $net_lengths]
}

# scan chains
# Each chain is traced from its scan_in port along SI pins to its scan_out
# port, also through the buffers and inverters that repair put on a stitch.
proc scan_step { net } {
  set frontier [list [list $net {}]]
  set seen [list $net]
  for { set depth 0 } { $depth <= 16 && [llength $frontier] > 0 } { incr depth } {
    set next {}
    foreach entry $frontier {
      lassign $entry current root
      foreach iterm [$current getITerms] {
        if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "SI" } {
          return [list [expr { $root == {} ? $iterm : $root }] $iterm [$iterm getInst]]
        }
      }
      foreach bterm [$current getBTerms] {
        if { [string match scan_out* [$bterm getName]] } {
          return [list [expr { $root == {} ? $bterm : $root }] $bterm {}]
        }
      }
      foreach iterm [$current getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inputs 0
        set outputs {}
        foreach pin [[$iterm getInst] getITerms] {
          if { [$pin isInputSignal] } {
            incr inputs
          } elseif { [$pin isOutputSignal] && [$pin getNet] != "NULL" } {
            lappend outputs [$pin getNet]
          }
        }
        if { $inputs == 1 && [llength $outputs] == 1 && [lindex $outputs 0] ni $seen } {
          lappend seen [lindex $outputs 0]
          lappend next [list [lindex $outputs 0] [expr { $root == {} ? $iterm : $root }]]
        }
      }
    }
    set frontier $next
  }
  return {}
}

proc trace_chain { chain } {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if { $port == "NULL" || [$port getNet] == "NULL" } {
    refuse "chain $chain has no scan_in port or net"
  }
  set net [$port getNet]
  set flops {}
  while { 1 } {
    set step [scan_step $net]
    if { $step == {} } {
      refuse "chain $chain stops at [$net getName] after [llength $flops] flip-flops"
    }
    set flop [lindex $step 2]
    if { $flop == {} } {
      break
    }
    lappend flops $flop
    if { [llength $flops] > 20000 } {
      refuse "chain $chain does not reach its scan_out port"
    }
    set net [[find_iterm $flop QN] getNet]
  }
  return $flops
}

set chains {}
set chain_file [open $::env(ECO_CHAINS)]
while { [gets $chain_file line] >= 0 } {
  if { ![regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+) flip-flops} $line -> chain port length] } {
    refuse "$::env(ECO_CHAINS): not a chain line: $line"
  }
  set flops [trace_chain $chain]
  if { [llength $flops] != $length } {
    refuse "chain $chain holds [llength $flops] flip-flops in the layout, $length in $::env(ECO_CHAINS)"
  }
  dict set chains $chain [list $port $length]
}
close $chain_file

# mapping
# Each gate takes the nearest free spare of its kind to the centre of the
# drivers of its input nets and the loads of its output, unless the patch
# names a spare or skips the nearest clusters. Nets between new gates count
# by the spares already chosen for them.
proc driver_points { net } {
  set points {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend points [pin_point $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [$box xCenter] [$box yCenter]]
  }
  return $points
}

set net_loads {}
foreach move $moves {
  lassign $move net_name reference
  set iterm [pin_iterm $reference]
  if { [$iterm getNet] == "NULL" || ![$iterm isInputSignal] } {
    refuse "$reference is no connected input, so it can't move"
  }
  dict lappend net_loads $net_name $iterm
}

set plan {}
set claimed {}
set clock_nets {}
foreach name $order {
  set cell [dict get $cells $name]
  set kind [dict get $cell kind]
  lassign [dict get $cell output] output_pin output_name

  set inputs {}
  foreach {pin spec} [dict get $cell inputs] {
    lappend inputs $pin [patch_net $spec $pin]
  }
  set successor {}
  set nearest 0
  if { [dict get $cell register] } {
    lappend inputs D [patch_net [dict get $cell data] D]
    set clock [dict get $cell clock]
    if { [lindex $clock 0] ni {gate net like} } {
      refuse "register $name: clock gate INSTANCE, clock net NET or clock like INSTANCE"
    }
    set clock [patch_net $clock CLK]
    if { [lindex $clock 0] != "net" } {
      refuse "register $name: its clock is no net of the layout"
    }
    lappend inputs CLK $clock
    lappend clock_nets [lindex $clock 1]
    set enable [dict get $cell scan_enable]
    if { [lindex $enable 0] == "nearest" } {
      set nearest 1
    } else {
      lappend inputs SE [patch_net $enable SE]
    }
    if { [dict exists $cell chain] } {
      lassign [dict get $cell chain] word previous
      if { $word != "after" } {
        refuse "register $name: chain after INSTANCE"
      }
      set previous_net [[find_iterm [find_inst $previous] QN] getNet]
      if { $previous_net == "NULL" } {
        refuse "$previous drives no net from QN"
      }
      # The stitch that moves is the successor's own SI, or the port.
      set successor [lindex [scan_step $previous_net] 1]
      if { $successor == {} } {
        refuse "$previous is on no scan chain"
      }
      lappend inputs SI [list net $previous_net]
    }
  }

  # where it goes
  set points {}
  foreach {pin input} $inputs {
    lassign $input form net
    if { $form == "net" } {
      lappend points {*}[driver_points $net]
    }
    foreach {other step} $plan {
      if { [dict get $step output] == $net } {
        lappend points [centre [dict get $step spare]]
      }
    }
  }
  if { [dict exists $net_loads $output_name] } {
    foreach iterm [dict get $net_loads $output_name] {
      lappend points [pin_point $iterm]
    }
  }
  foreach {other step} $plan {
    foreach {pin input} [dict get $step inputs] {
      if { $input == [list new $output_name] } {
        lappend points [centre [dict get $step spare]]
      }
    }
  }
  if { $successor != {} && [$successor getObjectType] == $::odb::dbITermObj } {
    lappend points [pin_point $successor]
  }
  if { [llength $points] == 0 } {
    refuse "$name has neither a driver nor a load to be placed by"
  }
  set x [expr { round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])) }]
  set y [expr { round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])) }]

  set free {}
  if { [dict exists $spares $kind] } {
    foreach entry [dict get $spares $kind] {
      if { [lindex $entry 0] ni $claimed } {
        lappend free $entry
      }
    }
  }
  set named [dict get $cell spare]
  set skipped 0
  if { $named != "" } {
    set spare [find_inst $named]
    if { [lsearch -exact -index 0 $free $spare] < 0 } {
      refuse "$named is no free spare of the kind $kind"
    }
  } else {
    set ranked {}
    foreach entry $free {
      lassign $entry inst cluster
      lassign [centre $inst] spare_x spare_y
      lappend ranked [list $inst $cluster [expr { abs($spare_x - $x) + abs($spare_y - $y) }]]
    }
    set ranked [lsort -integer -index 2 $ranked]
    set clusters {}
    foreach entry $ranked {
      if { [lindex $entry 1] ni $clusters } {
        lappend clusters [lindex $entry 1]
      }
    }
    set skipped [dict get $cell skip]
    if { $skipped >= [llength $clusters] } {
      refuse "$name: [llength $clusters] clusters have a free $kind, and the patch skips $skipped"
    }
    set spare [lindex [lsearch -inline -exact -index 1 $ranked [lindex $clusters $skipped]] 0]
  }
  lappend claimed $spare
  lassign [centre $spare] spare_x spare_y

  # A scan enable by neighbours is the net of the nearest scan flip-flop's SE.
  if { $nearest } {
    set best {}
    foreach inst [$block getInsts] {
      set pin [$inst findITerm SE]
      if { $pin == "NULL" || [$pin getNet] == "NULL" || [string match spare_* [$inst getName]] } {
        continue
      }
      lassign [centre $inst] other_x other_y
      set gap [expr { abs($other_x - $spare_x) + abs($other_y - $spare_y) }]
      if { $best == {} || $gap < [lindex $best 0] } {
        set best [list $gap [$pin getNet]]
      }
    }
    lappend inputs SE [list net [lindex $best 1]]
  }

  # the spare's pins as the patch uses them
  set spare_inputs {}
  foreach iterm [$spare getITerms] {
    if { [$iterm isInputSignal] } {
      lappend spare_inputs [[$iterm getMTerm] getName]
    }
  }
  foreach {pin input} $inputs {
    if { $pin ni $spare_inputs } {
      refuse "$name: [[$spare getMaster] getName] has no input $pin"
    }
  }
  set output_iterm [find_iterm $spare $output_pin]
  if { ![$output_iterm isOutputSignal] } {
    refuse "$name: $output_pin of [[$spare getMaster] getName] is no output"
  }
  set tied {}
  foreach pin $spare_inputs {
    if { $pin ni [dict keys $inputs] } {
      lappend tied $pin
    }
  }

  dict set plan $name [dict create spare $spare inputs $inputs output $output_name output_pin $output_pin \
    successor $successor tied $tied skipped $skipped \
    distance [microns [expr { abs($spare_x - $x) + abs($spare_y - $y) }]]]
}

# touched paths
# Paths through the pins that change count as touched: the drivers of the
# nets that gain or lose a pin, the pins that move, the stitch, and every
# register below a clock net that gains one, whose arrival moves. The spares'
# own pins join them once connected.
set watch {}
proc watch_pin { iterm } {
  global watch
  if { [lsearch -exact $watch $iterm] < 0 } {
    lappend watch $iterm
  }
}
proc watch_drivers { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      watch_pin $iterm
    }
  }
}
foreach {name step} $plan {
  foreach {pin input} [dict get $step inputs] {
    lassign $input form net
    if { $form == "net" && $net ni $clock_nets } {
      watch_drivers $net
    }
  }
  set successor [dict get $step successor]
  if { $successor != {} && [$successor getObjectType] == $::odb::dbITermObj } {
    watch_pin $successor
  }
}
foreach move $moves {
  set iterm [pin_iterm [lindex $move 1]]
  watch_drivers [$iterm getNet]
  watch_pin $iterm
  set target [$block findNet [lindex $move 0]]
  if { $target != "NULL" } {
    watch_drivers $target
  }
}
# A sink added to a clock net loads the buffer that drives it, so the
# registers below that net are found through its buffers, inverters and
# clock gates, not only on the net itself.
proc registers_below { net } {
  set registers {}
  set pending [list $net]
  set seen {}
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set gated [$inst findITerm GCLK]
      if { $gated != "NULL" } {
        if { [$gated getNet] != "NULL" } {
          lappend pending [$gated getNet]
        }
        continue
      }
      if { [[$iterm getMTerm] getName] == "CLK" } {
        lappend registers $inst
        continue
      }
      set outputs [lmap pin [$inst getITerms] { expr { [$pin isOutputSignal] ? $pin : [continue] } }]
      if { [llength $outputs] == 1 && [[lindex $outputs 0] getNet] != "NULL" } {
        lappend pending [[lindex $outputs 0] getNet]
      }
    }
  }
  return $registers
}

foreach net $clock_nets {
  set below [registers_below $net]
  puts "clock net [$net getName] gains a sink: [llength $below] registers below it are timed"
  foreach inst $below {
    foreach pin {D QN} {
      set register_pin [$inst findITerm $pin]
      if { $register_pin != "NULL" } {
        watch_pin $register_pin
      }
    }
  }
}

# before
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set block_before [block_slacks]
set slacks_before {}
foreach iterm $watch {
  dict set slacks_before $iterm [pin_slacks $iterm]
}
lassign [wiring] lengths_before vias_before sums_before net_lengths_before

# edits
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set touched {}
proc touch { net } {
  global touched
  if { [lsearch -exact $touched $net] < 0 } {
    lappend touched $net
  }
}

proc net_of { name } {
  global block
  set net [$block findNet $name]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# dont_touch on the spares, their tie nets and the scan enable tree keeps
# the flow's repairs off them; an edit lifts it for the moment.
proc join_pin { iterm net } {
  set inst [$iterm getInst]
  set held [list $inst [$inst isDoNotTouch]]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  foreach object [list $old $net] {
    if { $object != "NULL" } {
      lappend held $object [$object isDoNotTouch]
      $object setDoNotTouch 0
    }
  }
  if { $old != "NULL" } {
    $iterm disconnect
    touch $old
  }
  $iterm connect $net
  touch $net
  foreach {object value} $held {
    $object setDoNotTouch $value
  }
}

foreach {name step} $plan {
  set spare [dict get $step spare]
  foreach {pin input} [dict get $step inputs] {
    lassign $input form net
    if { $form == "new" } {
      set net [net_of $net]
    }
    join_pin [find_iterm $spare $pin] $net
  }
  set output [net_of [dict get $step output]]
  join_pin [find_iterm $spare [dict get $step output_pin]] $output
  foreach iterm [$spare getITerms] {
    if { [$iterm isInputSignal] || [$iterm isOutputSignal] } {
      watch_pin $iterm
    }
  }

  # the stitch moves on from the predecessor to the new register
  set successor [dict get $step successor]
  if { $successor != {} } {
    if { [$successor getObjectType] == $::odb::dbITermObj } {
      join_pin $successor $output
    } else {
      set old [$successor getNet]
      $successor disconnect
      $successor connect $output
      touch $old
      touch $output
    }
  }
}
foreach move $moves {
  lassign $move net_name reference
  join_pin [pin_iterm $reference] [net_of $net_name]
}

# routing
# The touched nets lose their wires, since a wire left on a pin that changed
# nets would short the new one, and only they are routed again.
set rerouted {}
foreach net $touched {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
global_route -end_incremental
set detail_arguments {}
append_env_var detail_arguments dbProcessNode -db_process_node 1
append_env_var detail_arguments OR_SEED -or_seed 1
append_env_var detail_arguments OR_K -or_k 1
append_env_var detail_arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var detail_arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $::env(REPORTS_DIR)/6_metal_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  {*}$detail_arguments -verbose 1
set violations [detailed_route_num_drvs]

# violations on the touched nets, by the router's report
set on_touched 0
set report_file [open $::env(REPORTS_DIR)/6_metal_eco_drc.rpt]
set items [regexp -all -inline {violation type:[^\n]*\n[^\n]*srcs:[^\n]*} [read $report_file]]
close $report_file
foreach item $items {
  foreach name $rerouted {
    if { [string first "net:$name " "$item "] >= 0 } {
      incr on_touched
      break
    }
  }
}
# A report that can't be read leaves the count on the touched nets open.
if { [llength $items] != $violations } {
  set on_touched "an unread number"
}
set antennas 0
foreach name $rerouted {
  incr antennas [check_antennas -net $name]
}

# touched nets left open
set open_nets {}
foreach net $touched {
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] == "NULL" } {
    lappend open_nets [$net getName]
  }
}

# after
# The touched paths are timed on the routed and extracted wires, before
# anything is written.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set block_after [block_slacks]
lassign [wiring] lengths_after vias_after sums_after net_lengths_after
set moved_nets {}
set rewired 0
foreach name [lsort -unique [concat [dict keys $sums_before] [dict keys $sums_after]]] {
  if { [dict exists $sums_before $name] && [dict exists $sums_after $name] \
    && [dict get $sums_before $name] == [dict get $sums_after $name] } {
    continue
  }
  if { $name in $rerouted } {
    incr rewired
  } else {
    lappend moved_nets $name
  }
}

set failures {}
set rows {}
foreach iterm $watch {
  set after [pin_slacks $iterm]
  set before [expr { [dict exists $slacks_before $iterm] ? [dict get $slacks_before $iterm] : [lrepeat 5 -] }]
  lappend rows [list [pin_name $iterm] $before $after]
  set index 0
  foreach {title delay scene} $checks {
    set slack [lindex $after $index]
    if { $slack != "-" && $slack < $margin } {
      lappend failures [list [pin_name $iterm] $title $delay $scene $slack $iterm]
    }
    incr index
  }
}

# spares taken into the design, which the own checks judge as its cells
set used [open $::env(REPORTS_DIR)/spares_used.txt w]
foreach {name step} $plan {
  puts $used [[dict get $step spare] getName]
}
close $used

# stage report
set report [open $::env(REPORTS_DIR)/6_metal_eco.rpt w]
puts $report "metal-only ECO of $::env(ECO_FROM) by [file tail $::env(ECO_PATCH)]"
puts $report ""
puts $report "spares used"
puts $report [format "  %-16s %-6s %-24s %-22s %18s %12s %8s  %s" name kind spare cell "place (um)" "from loads" skipped \
  "tied low"]
foreach {name step} $plan {
  set spare [dict get $step spare]
  lassign [centre $spare] x y
  puts $report [format "  %-16s %-6s %-24s %-22s %8.3f %9.3f %9.1f um %8d  %s" $name [dict get $cells $name kind] \
    [$spare getName] [[$spare getMaster] getName] [microns $x] [microns $y] [dict get $step distance] \
    [dict get $step skipped] [expr { [dict get $step tied] == {} ? "-" : [dict get $step tied] }]]
}
puts $report ""
puts $report "nets rerouted: [llength $rerouted]      wire before (um)  after (um)"
foreach name [lsort $rerouted] {
  set lengths {}
  foreach table [list $net_lengths_before $net_lengths_after] {
    lappend lengths [expr { [dict exists $table $name] ? [microns [dict get $table $name]] : 0.0 }]
  }
  puts $report [format "  %-24s %14.3f %11.3f" $name {*}$lengths]
}
puts $report "nets whose wires changed: $rewired of the rerouted nets, [llength $moved_nets] others\
  (of [dict size $sums_after] nets with wires)"
foreach name [lsort $moved_nets] {
  puts $report "  $name"
}
puts $report ""
puts $report "wiring by layer, all nets   before (um)     after (um)     change"
foreach layer [lsort -dictionary [lsort -unique [concat [dict keys $lengths_before] [dict keys $lengths_after]]]] {
  set before [expr { [dict exists $lengths_before $layer] ? [dict get $lengths_before $layer] : 0 }]
  set after [expr { [dict exists $lengths_after $layer] ? [dict get $lengths_after $layer] : 0 }]
  puts $report [format "  %-24s %14.3f %14.3f %+10.3f" $layer [microns $before] [microns $after] [microns [expr { $after - $before }]]]
}
puts $report "vias by cut layer, all nets      before          after     change"
foreach layer [lsort -dictionary [lsort -unique [concat [dict keys $vias_before] [dict keys $vias_after]]]] {
  set before [expr { [dict exists $vias_before $layer] ? [dict get $vias_before $layer] : 0 }]
  set after [expr { [dict exists $vias_after $layer] ? [dict get $vias_after $layer] : 0 }]
  puts $report [format "  %-24s %14d %14d %+10d" $layer $before $after [expr { $after - $before }]]
}
puts $report ""
puts $report "router: $violations violations left, $on_touched of them on touched nets; $antennas antenna violations on\
  touched nets; [llength $open_nets] touched nets without wires"
puts $report ""
puts $report "touched paths, worst slack through each pin (ps), before / after, extracted by the flow's rules"
set heading [format "  %-58s" pin]
foreach {title delay scene} $checks {
  append heading [format " %17s" $title]
}
puts $report $heading
foreach row $rows {
  lassign $row name before after
  set line [format "  %-58s" $name]
  foreach old $before new $after {
    append line [format " %17s" "[expr { $old == "-" ? "-" : [format %.1f $old] }] / [expr { $new == "-" ? "-" : [format %.1f $new] }]"]
  }
  puts $report $line
}
puts $report ""
set line [format "  %-58s" "block"]
foreach old $block_before new $block_after {
  append line [format " %17s" "[format %.1f $old] / [format %.1f $new]"]
}
puts $report "block, worst slack (ps), before / after"
puts $report $line
puts $report ""
puts $report "touched paths below +$margin ps: [llength $failures]"
puts $report "run time: [expr { [clock seconds] - $start_time }] s"
close $report
puts [exec cat $::env(REPORTS_DIR)/6_metal_eco.rpt]

# A metal-only change can't resize or move a cell, so a touched path below
# the margin refuses the patch.
foreach failure $failures {
  lassign $failure name title delay scene slack iterm
  puts "touched path through $name: $title [format %.1f $slack] ps"
  report_checks -through [sta::db_to_sta_pin $iterm] -path_delay $delay -scene $scene -format full_clock_expanded \
    -fields {slew cap net} -digits 1
}
if { [llength $failures] > 0 } {
  refuse "[llength $failures] touched path(s) below +$margin ps; the patch is refused"
}
if { [llength $open_nets] > 0 } {
  refuse "touched nets left without wires: [join $open_nets]"
}
if { $violations > 0 } {
  refuse "the router left $violations violations"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
# The modes above took over the flow's constraints in this session, so the
# variant takes the base's file.
file copy -force $::env(RESULTS_DIR)/$::env(ECO_FROM)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file mtime $::env(RESULTS_DIR)/6_1_fill.sdc [clock seconds]

# chains
# The chain report is written anew from the layout, in the flow's format.
set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $chain] port length
  set flops [trace_chain $chain]
  puts $report [format "chain %2d  %-8s %5d flip-flops  %s .. %s" $chain $port [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/3_scan_chains.rpt]
