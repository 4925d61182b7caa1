# Last setup repair of the ECO stage, on the routed result and its extracted parasitics (eco.mk)
# Only threshold-voltage swaps: the swapped cell keeps its outline and pins, so every wire stays
# as routed and the extraction stays valid. The incremental global route is started for the
# swaps, since a swap outside it stopped the session in the global router's callback (signal 11,
# r40e's first attempt), and every signal net's wires are set aside while it runs, since it takes
# the wires of the nets on a changed cell (r39e). No net is routed again.
source $::env(SCRIPTS_DIR)/load.tcl
# The last round's result (eco.mk) and its extraction
load_design 5_4_eco_$::env(ECO_ROUNDS).odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_procs.tcl]
read_eco_spef 5_4_eco_$::env(ECO_ROUNDS).spef

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set connections [dict create]
foreach net [$block getNets] {
  dict set connections [$net getName] [net_pins $net]
}

puts "\nBefore the swaps"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

global_route -start_incremental
set stash [stash_wires $block]
set ::env(SETUP_MOVE_SEQUENCE) $::env(ECO_SETUP_SEQUENCE)
# Repaired to a margin (eco.mk): at 0 ps r41e read +0.4 ps here and -1.6 ps in sign-off run s5
# (mem_fill_beat to u_miss.pick[7]), whose own timing of the same database differs by that much.
set ::env(SETUP_SLACK_MARGIN) $::env(ECO_VT_SETUP_MARGIN)
foreach skip {SKIP_PIN_SWAP SKIP_GATE_CLONING SKIP_BUFFER_REMOVAL SKIP_LAST_GASP} {
  set ::env($skip) 1
}
repair_timing_helper -setup
global_route -end_incremental
restore_wires $block $stash [dict create]

# Nothing but the threshold voltage of some cells has changed
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::error FLW 994 "ECO swaps: $name was added"
  }
  lassign [dict get $before $name] master x y
  if {[list $x $y] ne [$inst getLocation]} {
    utl::error FLW 995 "ECO swaps: $name moved"
  }
  set new [[$inst getMaster] getName]
  if {$new ne $master} {
    set db [ord::get_db]
    if {[pin_shapes [$db findMaster $master]] ne [pin_shapes [$db findMaster $new]]} {
      utl::error FLW 996 "ECO swaps: $name went from $master to $new, another outline or pins"
    }
    incr swapped
  }
}
foreach net [$block getNets] {
  if {![dict exists $connections [$net getName]]
      || [dict get $connections [$net getName]] ne [net_pins $net]} {
    utl::error FLW 997 "ECO swaps: the pins of net [$net getName] changed"
  }
}
utl::info FLW 998 "ECO swaps: $swapped cells swapped to another threshold voltage on the routed result"

set report [file join $::env(REPORTS_DIR) 5_4_eco.rpt]
sta::redirect_file_append_begin $report
puts "\nAfter $swapped threshold-voltage swaps on the routed result (same parasitics)"
eco_timing_summary
sta::redirect_file_end

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
