# Placement stage: legal cells and macros, a whole grid and every endpoint constrained
source [file join [file dirname [info script]] stage_checks.tcl]
check_macros
check_supplies 0
check_constrained

# check_placement stops the stage on any illegal cell
check_placement -verbose
