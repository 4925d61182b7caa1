# Placed timing at the slow corner: totals, the worst paths of each group, and hold
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report [file join $::env(REPORTS_DIR) place_timing.rpt]
sta::redirect_file_begin $report

puts "Setup and hold over both corners"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

puts "\nSetup endpoints by group, slow corner"
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end -digits 1

puts "\nWorst paths, slow corner"
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1

puts "\nHold endpoints, fast corner"
report_checks -path_delay min -corner fast -group_path_count 20 -format end -digits 1

sta::redirect_file_end
utl::info FLW 950 "placed timing written to $report"
