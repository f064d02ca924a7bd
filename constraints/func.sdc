# Functional use holds both scan controls low, which keeps the reset
# synchronizers in the path and every clock gate under its enable.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

source [file join [file dirname [info script]] skd.sdc]
