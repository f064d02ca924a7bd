# Functional use holds both scan controls low, which keeps the reset
# synchronizers in the path and every clock gate under its enable.
set scan_value 0

source [file join [file dirname [info script]] skd.sdc]
