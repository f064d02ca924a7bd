source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set report [open $::env(CHECK_REPORT) w]
set check_dir [file dirname $::env(CHECK_REPORT)]

proc finding { report kind text } {
  puts $report "item $kind $text"
}

# spare registers
# A register named spare_ whose clock pin a TIELO cell drives is a spare, and
# its pins are taken off the unclocked pins below. Either half alone is a
# finding.
set spares {}
set faults {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if { ![regexp {^(ASYNC_DFF|DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]] || $clock == "NULL" } {
    continue
  }
  set net [$clock getNet]
  set tied 0
  if { $net != "NULL" } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]] } {
        set tied 1
      }
    }
  }
  set name [$inst getName]
  set named [string match spare_* $name]
  if { $named && $tied } {
    dict set spares $name 1
  } elseif { $named } {
    set where [expr { $net == "NULL" ? "open" : "on [$net getName]" }]
    lappend faults "$name is named as a spare, but its clock is $where, not tied low"
  } elseif { $tied } {
    lappend faults "$name has its clock tied low on [$net getName], but is not named as a spare"
  }
}
puts $report "skipped spares [dict size $spares]"
puts $report "count spares [llength $faults]"
foreach fault $faults {
  finding $report spares $fault
}

# constraints that match nothing
# The flow's constraints are read again with the object queries counted: a
# query from the constraints that finds nothing is a finding.
namespace eval ::route_checks {}
set ::empty_queries {}
foreach command {get_cells get_pins get_ports get_nets get_clocks get_lib_cells} {
  rename $command ::route_checks::$command
  proc $command { args } [string map [list COMMAND $command] {
    set found [::route_checks::COMMAND {*}$args]
    set caller [info frame -1]
    if { [llength $found] == 0 && [dict exists $caller file] &&
      [file normalize [dict get $caller file]] == [file normalize $::env(FLOW_CONSTRAINTS)] } {
      lappend ::empty_queries "COMMAND $args (line [dict get $caller line])"
    }
    return $found
  }]
}
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]
puts $report "count unmatched [llength $::empty_queries]"
foreach query $::empty_queries {
  finding $report unmatched $query
}

# unconstrained endpoints and other gaps in the constraints
# Whatever the constraint check prints is a finding, but for the input ports
# that it lists among the endpoints: the pixel bits that the block ignores
# have a budget and no load.
proc check_lines { path args } {
  check_setup -verbose {*}$args > $path
  set handle [open $path]
  set lines [lsearch -all -inline -not -exact [lmap line [split [read $handle] \n] { string trim $line }] {}]
  close $handle
  return $lines
}

# A heading is dropped when every pin that it lists belongs to a spare.
proc without_spares { lines spares } {
  set kept {}
  set heading {}
  set pins {}
  set skipped 0
  foreach line [concat $lines [list {}]] {
    if { [regexp {^(\S+)/[^/\s]+$} $line -> inst] } {
      if { [dict exists $spares $inst] } {
        incr skipped
      } else {
        lappend pins $line
      }
      continue
    }
    if { $heading != {} && ([llength $pins] > 0 || $skipped == 0) } {
      lappend kept $heading
    }
    set kept [concat $kept $pins]
    set heading $line
    set pins {}
    set skipped 0
  }
  return $kept
}

set findings [without_spares [check_lines $check_dir/5_route_check_clocks.txt -no_clock -multiple_clock -loops \
  -generated_clocks] $spares]
set named {}
set unnamed {}
set inputs 0
foreach line [check_lines $check_dir/5_route_check_endpoints.txt -unconstrained_endpoints] {
  set port [get_ports -quiet $line]
  if { [llength $port] == 1 && [get_property $port direction] == "input" } {
    incr inputs
  } elseif { [llength $port] == 1 || [llength [get_pins -quiet $line]] == 1 } {
    lappend named $line
  } else {
    lappend unnamed $line
  }
}
if { [llength $named] > 0 || $inputs == 0 } {
  set findings [concat $findings $unnamed $named]
}
puts $report "count constraints [llength $findings]"
foreach line $findings {
  finding $report constraints $line
}

# macros
# Each macro is fixed, lies inside the core and overlaps no other.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set faults {}
foreach inst $macros {
  set box [$inst getBBox]
  if { ![$inst isFixed] } {
    lappend faults "[$inst getName] is not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
    [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend faults "[$inst getName] leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other != $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
      [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend faults "[$inst getName] overlaps [$other getName]"
    }
  }
}
set placement $check_dir/5_route_placement.txt
file delete $placement
check_placement -report_file_name $placement
if { [file exists $placement] && [file size $placement] > 0 } {
  lappend faults "the placement check lists faults in [file tail $placement]"
}
puts $report "count macros [llength $faults]"
foreach fault $faults {
  finding $report macros $fault
}

# supplies
# Every supply pin is on a supply net, and each supply net's shapes are
# joined.
set faults {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || ![$net isSpecial] } {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] != "POWER" && [$net getSigType] != "GROUND" } {
    continue
  }
  if { [catch { check_power_grid -net [$net getName] -error_file $check_dir/5_route_grid_[$net getName].txt }] } {
    lappend faults "[$net getName] has shapes that are not joined"
  }
}
puts $report "count supplies [llength $faults]"
foreach fault $faults {
  finding $report supplies $fault
}

# unrouted nets
# A signal net with two or more pins has wires.
set faults {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  if { [$net getWire] == "NULL" } {
    lappend faults [$net getName]
  }
}
puts $report "count unrouted [llength $faults]"
foreach fault $faults {
  finding $report unrouted $fault
}

# slack on extracted wires
# Setup at the slow corner, hold at the fast one; every failing endpoint is
# listed with its worst path.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
foreach {kind delay corner} {setup max slow hold min fast} {
  set ends [find_timing_paths -path_delay $delay -scene $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
  set worst [get_property [lindex [find_timing_paths -path_delay $delay -scene $corner -sort_by_slack] 0] slack]
  puts $report [format "slack %s %s %.2f" $kind $corner $worst]
  puts $report "count $kind [llength $ends]"
  foreach end $ends {
    finding $report $kind [format "%.2f %s" [get_property $end slack] [get_full_name [get_property $end endpoint]]]
  }
}
close $report
