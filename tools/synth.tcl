set out [lindex $argv 0]
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# libraries: the flops' Vt first, the SRAM last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# cells
# DFFHQx4 has no scan twin, and the other flop kinds have no place in this
# design: the scan swap after the floorplan needs DFFHQN, and only the reset
# synchronizers use the asynchronous clear cell.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* ICG*}
set flop_vt [lindex $::env(SYNTH_VTS) 0]
foreach vt [lrange $::env(SYNTH_VTS) 1 end] {
  set_dont_use [list DFF*_ASAP7_75t_$vt]
}

# source
# SYNTH_DEFINES sets the window of the 5x5 derivative (SKD_KERNEL=5).
if { [info exists ::env(SYNTH_DEFINES)] } {
  foreach define $::env(SYNTH_DEFINES) {
    read_rtl -define $define
  }
}
read_rtl -top skd_top {*}$::env(SYNTH_RTL)

# registers
# Registers keep the names and values of the source, so that sign-off can pair
# them with the RTL, constant and equal ones included.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n ring_rst_n}

# clock gates
# An instantiated gate whose enable is constant would be dropped, so each one
# is kept as written.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set gate_cell ICGx2_ASAP7_75t_$flop_vt
unset_dont_use [list $gate_cell ICGx1_ASAP7_75t_R]
# A gate holds up to 128 register bits, for which layout builds a subtree
# behind the gate. Left to cost and drive, synthesis split each enable into
# gates of 12 to 15 bits (555 gates), and every gate's clock pin stood on the
# tree that runs in every cycle. With 128, 123 gates: at the clock tree stage
# the tree's power fell by about a quarter at full load and a third at idle
# (runs/power_recovery.rst).
set_clock_gating -cells $gate_cell -min_bits 4 -max_bits 128

read_sdc -read_dir [file dirname $::env(SDC_HELPER)] $::env(SYNTH_SDC)

# The constraints count port budgets from the registers' mean clock arrival,
# while synthesis counts a real clock from its port unless a latency is given.
# A zero latency makes the two agree.
set_clock_latency 0 [all_clocks]

synthesize -stages $out/stages
write_hints $out/stages

# results
write_netlist $out/skd_top.v
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record -flat $out/registers.tsv
