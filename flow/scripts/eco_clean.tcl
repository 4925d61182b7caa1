# A clean-up round of the ECO stage's route (eco.mk), in a session of its own
# The route with held nets (eco.tcl) checks its new wires against the held ones less strictly
# than the router checks ordinary nets: after r38e's route, whose router counted 32
# violations, sign-off run s3 found 88, 271, 25 and 6 corner spacings on M2 to M5 and 129
# end-of-line errors, each between a newly routed net and a held one. Here the router's own
# check runs over the whole die on ordinary nets, both nets of each violation lose their wires,
# and they are routed again with every other net held, so that each such pair is routed as
# ordinary nets against each other.
#
# ECO_CLEAN_ROUND: the round's number, for the reports' names; ECO_CLEAN_LAYERS: the layers of
# the guides over each net's pins.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_1_grt.sdc
source [file join [file dirname [info script]] eco_procs.tcl]
set block [ord::get_db_block]
set round $::env(ECO_CLEAN_ROUND)

set check [file join $::env(REPORTS_DIR) 5_4_eco_clean_${round}_check.rpt]
drt::check_drc -output_file $check -marker_name eco_clean
set markers [[$block findMarkerCategory eco_clean] getMarkerCount]
set names [report_nets $block $check]
utl::info FLW 989 "ECO clean-up $round: $markers violations by the router's check, on [llength $names] signal nets"
if {![llength $names]} {
  utl::info FLW 990 "ECO clean-up $round: nothing to route again; the database stays as it was"
  exit
}

set touched [dict create]
foreach name $names {
  dict set touched $name 1
}
set destroyed [destroy_wires $block $names]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $touched [$net getName]]} {
    box_guides $block $net $::env(ECO_CLEAN_LAYERS)
  } else {
    $net clearGuides
  }
}
utl::info FLW 991 "ECO clean-up $round: $destroyed nets lose their wires and are routed again"

set ::env(ECO_DRC_REPORT) [file join $::env(REPORTS_DIR) 5_4_eco_clean_${round}_drc.rpt]
set route_args [list -output_drc $::env(ECO_DRC_REPORT) -verbose 1 \
  -droute_end_iter $::env(ECO_ROUTE_END_ITER)]
eco_route $block $route_args touched

# Every net with two or more pins has wires again
set open {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open [$net getName]
  }
}
if {[llength $open]} {
  utl::error FLW 992 "ECO clean-up $round: [llength $open] nets without wires ([lrange $open 0 9])"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
