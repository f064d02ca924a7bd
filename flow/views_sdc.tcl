# One corner is loaded, as in sign-off's session for that corner, so the
# port budgets take the reference pin that sign-off takes there.
foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# The constraints resolve the mean clock arrival of the built tree to a
# reference pin, and the written file holds that pin, so it needs no
# procedure of its own.
set ::clock_tree_built 1

# The functional mode takes the period of clk from core_period, as in
# sign-off's configuration of the point. Shift sets its own.
if { [info exists ::env(VIEWS_CORE_PERIOD)] && $::env(VIEWS_CORE_PERIOD) ne "" } {
  set ::core_period $::env(VIEWS_CORE_PERIOD)
}
read_sdc $::env(VIEWS_CONSTRAINTS)
write_sdc -digits 6 $::env(VIEWS_SDC)

# The driving cell's library name is taken out, so that the file reads with
# any set of libraries that holds the cell.
set written [open $::env(VIEWS_SDC)]
set lines [split [read $written] \n]
close $written
set kept {}
foreach line $lines {
  regsub {^(set_driving_cell) -library \S+} $line {\1} line
  lappend kept $line
}
set written [open $::env(VIEWS_SDC) w]
puts -nonewline $written [join $kept \n]
close $written
