# SDC view of one mode (VIEWS_MODE) on the routed database
# The mode's SDC is written back from the session, with the reference pins of the port budgets
# chosen on this layout at both corners, so that it stands without the sign-off helper that it
# sources.
set design hemipode_vdc

source [file join [file dirname [info script]] views_load.tcl]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(VIEWS_OUT)/${design}_$corner.spef
}

set ::clock_tree_built 1
read_sdc $::env(VIEWS_CONSTRAINTS)/$::env(VIEWS_MODE).sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEWS_OUT)/${design}_$::env(VIEWS_MODE).sdc
