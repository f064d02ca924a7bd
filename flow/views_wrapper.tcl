foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}

# The block is either its Liberty model in the wrapper, or its netlist with
# the wrapper's registers inside it, whose parasitics then reach them.
if { $::env(VIEWS_BLOCK) eq "model" } {
  read_liberty $::env(VIEWS_MODEL)
  read_verilog $::env(VIEWS_WRAPPER)
  link_design skd_top_wrapper
} else {
  read_verilog $::env(VIEWS_WRAPPER)
  link_design skd_top
  read_spef $::env(VIEWS_SPEF)
}

# The model carries no derate of its own, so the block's derates in the
# wrapper's constraints apply to its arcs as they do to the netlist's cells.
read_sdc $::env(VIEWS_WRAPPER_SDC)

proc worst { side args } {
  set slack ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000 {*}$args] {
    set value [get_property $path slack]
    if { $slack eq "" || $value < $slack } {
      set slack $value
    }
  }
  if { $slack eq "" } {
    return none
  }
  return $slack
}

set ports [open $::env(VIEWS_PORTS)]
set report [open $::env(VIEWS_REPORT) w]
foreach line [split [read $ports] \n] {
  if { [llength $line] != 3 } {
    continue
  }
  lassign $line port direction clock
  regsub {\[([0-9]+)\]$} $port {_\1} net
  if { $direction eq "input" } {
    set through [list -from [get_cells launch_$net]]
  } else {
    set through [list -to [get_pins capture_$net/D]]
  }
  puts $report "$port [worst max {*}$through] [worst min {*}$through]"
}
close $ports
close $report
