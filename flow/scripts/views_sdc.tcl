# SDC view of one mode (VIEWS_MODE) on the routed database
# The mode's SDC is written back from the session, with the reference pins of the port budgets
# chosen on this layout at both corners, so that it stands without the sign-off helper that it
# sources.
set design hemipode_vdc

define_corners slow fast
foreach lib $::env(VIEWS_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(VIEWS_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(VIEWS_DB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(VIEWS_OUT)/${design}_$corner.spef
}

set ::clock_tree_built 1
read_sdc $::env(VIEWS_CONSTRAINTS)/$::env(VIEWS_MODE).sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEWS_OUT)/${design}_$::env(VIEWS_MODE).sdc
