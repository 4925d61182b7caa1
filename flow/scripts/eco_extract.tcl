# Extraction and timing report of the ECO stage, in a session of its own (eco.mk)
# extract_parasitics orders every net's wires again in the database it reads (odb's orderWires),
# and the wires so ordered come out of that database with segments on other layers: r37e's
# ECO, which extracted in its own session before its repair and after its route, wrote a
# database in which the detailed router's check saw 21,117 shorts, spacing and area errors in a
# 12 um square where the same check on its input saw none, and sign-off run s2 counted thousands
# of corner spacings and V1 enclosures across the die. A probe on r37's route (extraction alone,
# then the same check) gave 19,954 there. So this session extracts, writes the SPEF and its
# report, and writes no database.
#
# ECO_EXTRACT_DB: database in the results folder; ECO_EXTRACT_SPEF: SPEF to write there;
# ECO_EXTRACT_TITLE: heading of the timing summary; ECO_EXTRACT_APPEND: 1 to append to the
# stage's report (5_4_eco.rpt) rather than start it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_EXTRACT_DB) 5_1_grt.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] eco_procs.tcl]

# The platform has one extraction corner, which serves both timing corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $::env(RESULTS_DIR) $::env(ECO_EXTRACT_SPEF)]
set spef [read_eco_spef $::env(ECO_EXTRACT_SPEF)]

set report [file join $::env(REPORTS_DIR) 5_4_eco.rpt]
if {$::env(ECO_EXTRACT_APPEND)} {
  sta::redirect_file_append_begin $report
} else {
  sta::redirect_file_begin $report
}
puts "\n$::env(ECO_EXTRACT_TITLE) ($::env(ECO_EXTRACT_DB), extracted)"
eco_timing_summary
sta::redirect_file_end
utl::info FLW 978 "ECO extraction: $spef written, summary in $report"
