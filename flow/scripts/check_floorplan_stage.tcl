# Floorplan stage: legal macros, a whole grid and every endpoint constrained
source [file join [file dirname [info script]] stage_checks.tcl]
check_macros
check_supplies 1
check_constrained
