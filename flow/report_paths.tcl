source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)
estimate_parasitics -placement

# A unit is the chain of module instances (u_*) that leads to a cell, and a
# port stands for itself.
proc unit_of { name } {
  set unit {}
  foreach part [split [lindex [split $name /] 0] .] {
    if { ![string match u_* $part] } {
      break
    }
    lappend unit $part
  }
  return [expr { $unit == {} ? [lindex [split $name /] 0] : [join $unit .] }]
}

proc cell_of { pin } {
  set name [get_full_name $pin]
  set slash [string last / $name]
  return [expr { $slash < 0 ? "" : [string range $name 0 [expr { $slash - 1 }]] }]
}

# failing setup endpoints, worst path of each
set ends [find_timing_paths -path_delay max -group_path_count $::env(PATH_COUNT) -endpoint_path_count 1 \
  -slack_max 0 -sort_by_slack]

set report [open $::env(PATH_REPORT) w]
set registers {}
set ports {}
foreach end $ends {
  set slack [get_property $end slack]
  set start_pin [get_property $end startpoint]
  set start [get_full_name $start_pin]
  set finish [get_full_name [get_property $end endpoint]]
  set cells {}
  foreach pin [[$end path] pins] {
    set cell [cell_of $pin]
    if { $cell != "" && [lsearch -exact $cells $cell] < 0 } {
      lappend cells $cell
    }
  }
  set depth [expr { max(0, [llength $cells] - 2) }]
  set row [list $slack $depth [unit_of $start] [unit_of $finish] $start $finish]
  if { [get_property $start_pin is_port] } {
    lappend ports $row
  } else {
    lappend registers $row
  }
}

proc summary { report title rows index } {
  set count {}
  set worst {}
  set total {}
  foreach row $rows {
    set key [lindex $row $index]
    set slack [lindex $row 0]
    dict incr count $key
    if { ![dict exists $worst $key] || $slack < [dict get $worst $key] } {
      dict set worst $key $slack
    }
    dict set total $key [expr { [dict exists $total $key] ? [dict get $total $key] + $slack : $slack }]
  }
  puts $report $title
  puts $report [format "  %-34s %9s %10s %12s" "" endpoints "worst ps" "total ps"]
  foreach key [lsort [dict keys $count]] {
    puts $report [format "  %-34s %9d %10.1f %12.1f" $key [dict get $count $key] [dict get $worst $key] \
      [dict get $total $key]]
  }
  puts $report ""
}

proc listing { report title rows length } {
  puts $report $title
  puts $report [format "  %9s %6s  %s" "slack ps" depth "start -> end"]
  foreach row [lrange $rows 0 [expr { $length - 1 }]] {
    lassign $row slack depth from to start finish
    puts $report [format "  %9.1f %6d  %s -> %s" $slack $depth $start $finish]
  }
  puts $report ""
}

puts $report "Failing setup endpoints at the slow corner, the worst path of each, logic depth in cells."
puts $report ""
summary $report "register to register, by the endpoint's unit" $registers 3
summary $report "register to register, by the start point's unit" $registers 2
summary $report "from input ports, by port" $ports 2
listing $report "worst register to register paths" $registers $::env(PATH_LIST)
listing $report "worst paths from input ports" $ports 10
close $report
