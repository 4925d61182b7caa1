# Liberty timing model of one corner (VIEWS_CORNER) in the functional mode
# Each corner gets a session of its own, because with both corners loaded the fast model takes
# the slow corner's clock-to-output times, which hides hold misses at the next level.
set design hemipode_vdc
set corner $::env(VIEWS_CORNER)

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_OUT)/${design}_$corner.spef

# Model constraints
# write_timing_model adds the driving cell of the clock port into every arc of the model, so
# the model reads func.sdc with its driving cell set on the data inputs only (all_inputs
# -no_clocks). The integrator's own clock tree drives clk and pclk.
set source [open $::env(VIEWS_CONSTRAINTS)/func.sdc]
set text [read $source]
close $source
set count [regsub -all -line {^(set_driving_cell .*)\[all_inputs\]\s*$} $text {\1[all_inputs -no_clocks]} text]
if {!$count} {
  utl::error FLW 974 "func.sdc has no set_driving_cell on all_inputs to narrow for the timing model"
}
set sdc $::env(VIEWS_WORK)/func_model.sdc
set target [open $sdc w]
puts -nonewline $target $text
close $target

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEWS_OUT)/${design}_$corner.lib
