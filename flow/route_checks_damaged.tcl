source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# The route checks run on a copy in memory with one spare flip-flop damaged:
# untie moves its clock onto the clock net of the first design flip-flop by
# name, misname takes the spare_ prefix off its name. Nothing is written back.
set block [ord::get_db_block]
set spare [$block findInst $::env(SPARE_DAMAGED)]
if { $spare == "NULL" } {
  utl::error FLW 990 "no spare $::env(SPARE_DAMAGED)"
}

if { $::env(SPARE_DAMAGE) == "misname" } {
  set name [string range [$spare getName] [string length spare_] end]
  $spare rename $name
  utl::info FLW 994 "$::env(SPARE_DAMAGED) renamed $name"
} elseif { $::env(SPARE_DAMAGE) == "untie" } {
  set flops {}
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if { [string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] &&
      $clock != "NULL" && [$clock getNet] != "NULL" } {
      lappend flops [list [$inst getName] [$clock getNet]]
    }
  }
  if { $flops == {} } {
    utl::error FLW 992 "no design flip-flop with a clock"
  }
  lassign [lindex [lsort -index 0 $flops] 0] flop net
  # the tie nets are dont_touch
  set clock [$spare findITerm CLK]
  [$clock getNet] setDoNotTouch 0
  $clock disconnect
  $clock connect $net
  utl::info FLW 991 "clock of $::env(SPARE_DAMAGED) moved onto [$net getName], the clock of $flop"
} else {
  utl::error FLW 993 "unknown damage $::env(SPARE_DAMAGE)"
}

source [file join [file dirname [info script]] route_checks.tcl]
