proc filter_ports { direction ports } {
  set kept {}
  foreach port $ports {
    if { [get_property $port direction] == $direction } {
      lappend kept $port
    }
  }
  return $kept
}

# Latency of a rising clock edge at a pin, midway between early and late,
# for one corner; empty where the clock arrives inverted or not at all.
proc rise_arrival { pin corner clock } {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if { $at < 0 } {
    return {}
  }
  if { [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] != 2 } {
    return {}
  }
  return [expr { ($early + $late) / 2.0 }]
}

# Nets of a clock's tree from its port down to the register pins, with the
# buffers, inverters and gates between them, or, with through_gates 0, down
# to the gates.  Trunks are the nets among them that reach no register or
# macro.
proc clock_tree_nets { port { through_gates 1 } } {
  set block [ord::get_db_block]
  set start [[$block findBTerm $port] getNet]
  set nets [list $start]
  set trunks {}
  set queue [list $start]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] != "CLOCK" } {
        continue
      }
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] } {
        set leaf 1
        continue
      }
      set name [$master getName]
      if { [regexp {^(BUF|HB|INV|CKINV)} $name] } {
        set output "NULL"
        foreach pin [$inst getITerms] {
          if { [$pin isOutputSignal] } {
            set output $pin
          }
        }
      } elseif { [string match ICG* $name] && $through_gates } {
        set output [$inst findITerm GCLK]
      } elseif { [string match ICG* $name] } {
        continue
      } else {
        set leaf 1
        continue
      }
      set next [$output getNet]
      if { $next != "NULL" && [lsearch -exact $nets $next] < 0 } {
        lappend nets $next
        lappend queue $next
      }
    }
    if { !$leaf } {
      lappend trunks $net
    }
  }
  return [list $nets $trunks]
}

# latency, skew and slew of each clock's registers, gates and macros, and
# of the registers on paths to and from the data ports
proc report_clock_tree { path data_ports } {
  set block [ord::get_db_block]
  set report [open $path w]
  set corners [lmap scene [sta::scenes] { $scene name }]

  foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    lassign [clock_tree_nets $port] nets trunks
    set groups {}
    set buffers 0
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          if { [regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]] } {
            incr buffers
          }
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { [$master isBlock] } {
          set group macros
        } elseif { [string match ICG* [$master getName]] } {
          set group gates
        } elseif { [regexp {^(BUF|HB|INV|CKINV)} [$master getName]] } {
          continue
        } else {
          set group registers
        }
        dict lappend groups $group [sta::db_to_sta_pin $iterm]
      }
    }
    puts $report "clock $name: [llength $nets] nets, [llength $trunks] trunks, $buffers buffers and inverters"

    set means {}
    foreach corner $corners {
      dict for {group pins} $groups {
        set times {}
        set slew 0.0
        foreach pin $pins {
          set time [rise_arrival $pin $corner $name]
          if { $time != {} } {
            lappend times $time
          }
          set slew [expr { max($slew, [get_property $pin slew_max]) }]
        }
        if { [llength $times] == 0 } {
          continue
        }
        set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
        if { $group == "registers" } {
          dict set means $corner $mean
        }
        puts $report [format "  %-5s %-9s %6d pins  latency %6.1f to %6.1f, mean %6.1f, spread %5.1f ps  slew %5.1f ps" \
          $corner $group [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean \
          [expr { [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times] }] $slew]
      }
    }

    # registers on port paths against the mean
    set port_registers {}
    foreach pin [get_pins -of_objects [all_registers -clock $name -cells] -filter "is_register_clock == 1"] {
      dict set port_registers [get_full_name [$pin instance]] $pin
    }
    set outside {}
    set ports [get_ports $data_ports]
    foreach start [get_fanin -to [filter_ports output $ports] -startpoints_only -flat] {
      if { ![get_property $start is_port] && [dict exists $port_registers [get_full_name [$start instance]]] } {
        dict set outside [get_full_name [$start instance]] 1
      }
    }
    foreach end [get_fanout -from [filter_ports input $ports] -endpoints_only -flat] {
      if { ![get_property $end is_port] && [dict exists $port_registers [get_full_name [$end instance]]] } {
        dict set outside [get_full_name [$end instance]] 1
      }
    }
    foreach corner $corners {
      if { ![dict exists $means $corner] } {
        continue
      }
      set worst 0.0
      set worst_name ""
      foreach register [dict keys $outside] {
        set time [rise_arrival [dict get $port_registers $register] $corner $name]
        if { $time == {} } {
          continue
        }
        set off [expr { abs($time - [dict get $means $corner]) }]
        if { $off > $worst } {
          set worst $off
          set worst_name $register
        }
      }
      puts $report [format "  %-5s %d port registers, farthest %.1f ps from the mean (%s)" \
        $corner [dict size $outside] $worst $worst_name]
    }
  }
  close $report
}
