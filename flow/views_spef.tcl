foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
read_def $::env(VIEWS_DEF)
set tech [ord::get_db_tech]

# via resistance
# The technology LEF gives the cuts no resistance. They take the platform's
# estimates, which are in kilohm, and V9 takes the value of V8.
set estimates [open $::env(VIEWS_RC_ESTIMATES)]
set text [read $estimates]
close $estimates
foreach {line via kilohm} [regexp -all -inline {set_layer_rc -via (V[0-9]) -resistance (\S+)} $text] {
  [$tech findLayer $via] setResistance [expr { $kilohm * 1000.0 }]
}
[$tech findLayer V9] setResistance [[$tech findLayer V8] getResistance]

# ASAP7's rules hold one model, which serves the slow and the fast corner.
define_process_corner -ext_model_index 0 $::env(VIEWS_RC_RULES)
extract_parasitics -ext_model_file $::env(VIEWS_RC_RULES)
write_spef $::env(VIEWS_SPEF)
