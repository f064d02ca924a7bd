# Shift holds both scan controls high, which bypasses the reset synchronizers
# and opens every clock gate that has a test enable.
set scan_value 1

# test clock and port budget
set core_period 10000
set test_budget 4000

source [file join [file dirname [info script]] skd.sdc]
