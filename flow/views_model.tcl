foreach library $::env(VIEWS_LIBS) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# the tool's own settings for models
if { [info exists ::env(VIEWS_SETUP)] && $::env(VIEWS_SETUP) != "" } {
  source $::env(VIEWS_SETUP)
}

# The model is written without the ports' outside loads and without a driving
# cell on the clock ports. An input's load would count into its pin
# capacitance, and the clock driver's delay into every arc, and the SoC adds
# both again.
set source [open $::env(VIEWS_SDC)]
set text [read $source]
close $source
set constraints [open $::env(VIEWS_MODEL_SDC) w]
foreach line [split [string map [list "\\\n" " "] $text] \n] {
  if { [regexp {^set_load } $line] ||
    [regexp {^set_driving_cell .*\[get_ports \{(clk|ring_clk)\}\]} $line] } {
    continue
  }
  puts $constraints $line
}
close $constraints
read_sdc $::env(VIEWS_MODEL_SDC)

write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name skd_top $::env(VIEWS_MODEL)
