# ECO on the routed database: setup and hold repair on extracted parasitics, then an
# incremental route of the nets that changed
#
# ECO_ROUND: the round (eco.mk). Round 1 starts from the main route (5_3_fillcell.odb), its
# extraction (5_4_eco_before.spef) and its violation report; each later round from the last
# round's database, extraction and route report. Round r writes 5_4_eco_r.odb.
source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(ECO_ROUND)
if {$round == 1} {
  set input_db 5_3_fillcell.odb
  set input_spef 5_4_eco_before.spef
  set input_violations 5_route_drc.rpt
} else {
  set previous [expr {$round - 1}]
  set input_db 5_4_eco_$previous.odb
  set input_spef 5_4_eco_$previous.spef
  set input_violations 5_4_eco_${previous}_drc.rpt
}
load_design $input_db 5_1_grt.sdc
# As in the flow's own repair stages. Without it the repair put HB1xp67 delay cells in as wire
# and slew buffers, which read -346.6 ps after the route (r34e's seventh attempt).
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report [file join $::env(REPORTS_DIR) 5_4_eco.rpt]
source [file join [file dirname [info script]] eco_procs.tcl]

# Extracted parasitics of the routed database, from a session of its own (eco_extract.tcl,
# which says why), at both corners
read_eco_spef $input_spef

# Cells and connections before the changes
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# A cell whose master changed to one of the same outline and pin shapes, as between the LVT and
# SLVT flavours of a cell, keeps its site and its wires: the router needs to see none of its
# nets again. Any other change of master or site counts as moved.
proc cell_moved {inst} {
  global before_cells same_footprint
  set name [$inst getName]
  if {![dict exists $before_cells $name]} {
    return 1
  }
  lassign [dict get $before_cells $name] old_master x y
  if {[list $x $y] ne [$inst getLocation]} {
    return 1
  }
  set new_master [[$inst getMaster] getName]
  if {$old_master eq $new_master} {
    return 0
  }
  set pair $old_master/$new_master
  if {![dict exists $same_footprint $pair]} {
    set db [ord::get_db]
    dict set same_footprint $pair [expr {[pin_shapes [$db findMaster $old_master]]
                                         eq [pin_shapes [$db findMaster $new_master]]}]
  }
  return [expr {![dict get $same_footprint $pair]}]
}
set same_footprint [dict create]


set before_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [net_pins $net]
  }
}


# Repair
# Filler cells go first so that new and resized cells find room. Cells that the repair leaves
# alone stay locked while the placement is legalised, so only new and resized cells move.
remove_fillers
# The skew step's buffer command (below) asks the detailed placer for a legal site, which
# stopped on a floating-point exception until the placer had read the rows: check_placement
# reads them here, while the placement is still legal.
check_placement
global_route -start_incremental

# Every signal net's wires are set aside until the incremental global route has ended
# (stash_wires says why), and come back after it, but for the touched nets, which are routed
# again. The swaps below run inside that route: before it started, the first swap stopped the
# session with signal 11 in the global router's callback (r40e's first attempt).
set stash [stash_wires $block]

# Setup repair by threshold-voltage swaps (ECO_SETUP_SEQUENCE in eco.mk), first of the changes
# Such a swap keeps every pin where it was, so no net needs routing again for it, and its nets
# keep their wires (stashed above). Sizing moved cells and their pins, and each net on such a
# pin was routed again in full: in r38e the sized place22045 took net22046 (63 pins) from M4
# and M5 down to M2 and M3, its slew at that load to 435 ps, and setup from -67.9 to -92.2 ps.
# Pin swaps, cloning, buffer removal and the last-gasp sizing would move pins or change nets,
# so they are off here; the check below stops the stage on any change but a swap of the same
# outline and pins.
set ::env(SETUP_MOVE_SEQUENCE) $::env(ECO_SETUP_SEQUENCE)
foreach skip {SKIP_PIN_SWAP SKIP_GATE_CLONING SKIP_BUFFER_REMOVAL SKIP_LAST_GASP} {
  set ::env($skip) 1
}
repair_timing_helper -setup
set swapped 0
foreach inst [$block getInsts] {
  if {[cell_moved $inst]} {
    utl::error FLW 985 "ECO: the threshold-voltage repair moved or changed [$inst getName]"
  }
  if {[lindex [dict get $before_cells [$inst getName]] 0] ne [[$inst getMaster] getName]} {
    incr swapped
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $before_nets [$net getName]]
                            || [dict get $before_nets [$net getName]] ne [net_pins $net])} {
    utl::error FLW 986 "ECO: the threshold-voltage repair changed the pins of net [$net getName]"
  }
}
utl::info FLW 987 "ECO: $swapped cells swapped to another threshold voltage for setup"

# A buffer between each scan output's gate and its port
# Sign-off wants a buffer or pad at each port that switches (port_buffers, sign-off run s2).
# scan_stitch.tcl drives scan_out[i] from an AND of the chain's last flop and scan_en
# (scan_out_gate_i) on the core's first row at the pin's x; the buffer goes beside the gate,
# which now drives it on a net of its own, and the legalisation below finds its site.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set port_buffers 0
for {set index 0} {[set port [$block findBTerm "scan_out\[$index\]"]] ne "NULL"} {incr index} {
  set net [$port getNet]
  # An earlier round buffered it
  set buffer [$block findInst scan_out_buffer_$index]
  if {$buffer ne "NULL" && [[$buffer findITerm Y] getNet] eq $net} {
    continue
  }
  set gate [$block findInst scan_out_gate_$index]
  if {$gate eq "NULL" || [llength [$net getITerms]] != 1
      || [[lindex [$net getITerms] 0] getInst] ne $gate} {
    utl::error FLW 979 "ECO: scan_out\[$index\] is not driven by scan_out_gate_$index alone"
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  set gate_net [odb::dbNet_create $block scan_out_gate_net_$index]
  set output [$gate findITerm Y]
  $output disconnect
  $output connect $gate_net
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm Y] connect $net
  lassign [$gate getLocation] x y
  $buffer setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
utl::info FLW 980 "ECO: $port_buffers scan output ports buffered"

repair_design_helper
# Useful skew where the repair left setup failing and the flop's clock can come later
# (eco_skew.tcl). After the repair rather than before, so that it buffers the few endpoints
# that the repair could not mend rather than every failing one.
source [file join [file dirname [info script]] eco_skew.tcl]
set skewed [eco_skew $::env(ECO_SKEW_CELL) $::env(ECO_SKEW_SPARE) $::env(ECO_SKEW_ROUNDS) \
              $::env(ECO_SKEW_MARGIN) $::env(ECO_SKEW_LATE) eco_skew_r${round}_]
utl::info FLW 977 "ECO: $skewed clock buffers for useful skew"
# Hold is repaired to the ECO's own margin (eco.mk), not to the flow's HOLD_SLACK_MARGIN of 5 ps,
# which covers the error of the placement and global route estimates. Here the parasitics are
# extracted as sign-off extracts them (r33e), so no estimate error is left to cover. At 5 ps the
# repair put in 259 hold buffers against 20 failing endpoints (r34e), and the route could not
# place their wires among the held nets.
set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_SLACK_MARGIN)
repair_timing_helper -hold

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && ![cell_moved $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[cell_moved $inst]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
# Held wires over new and moved cells
# A held net keeps its wires, so a new or moved cell beneath them can have no way to its pins:
# the repair's 259 hold buffers left 22 M2 shorts against held wires after the route's fourth
# iteration, and the route then grew past the machine's memory in its tile iterations (r34e's
# eighth and ninth attempts). Nets with a wire or via on M1 to M3 over such a cell, or within a
# row's height of it, are routed again with the touched nets, so that the router can move them.
# With the 259 hold buffers that made 4,764 more nets (r36e): 14,418 violations after the first
# iteration, then 3,499, 2,711 and 397, where the machine stopped; no result came of it.
proc nets_over_cells {block wires cells layers margin} {
  set bucket [expr {5 * [$block getDbUnitsPerMicron]}]
  set boxes [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
      for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
        dict lappend boxes $i,$j [list $x0 $y0 $x1 $y1]
      }
    }
  }
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  set names {}
  dict for {name wire} $wires {
    set over 0
    $itr begin $wire
    while {!$over && [$itr getNextPath $path]} {
      while {!$over && [$itr getNextShape $pshape]} {
        if {[lsearch -exact $layers [[$pshape cget -layer] getName]] < 0} {
          continue
        }
        set shape [$pshape cget -shape]
        set sx0 [$shape xMin]
        set sy0 [$shape yMin]
        set sx1 [$shape xMax]
        set sy1 [$shape yMax]
        for {set i [expr {$sx0 / $bucket}]} {!$over && $i <= $sx1 / $bucket} {incr i} {
          for {set j [expr {$sy0 / $bucket}]} {!$over && $j <= $sy1 / $bucket} {incr j} {
            if {![dict exists $boxes $i,$j]} {
              continue
            }
            foreach box [dict get $boxes $i,$j] {
              lassign $box x0 y0 x1 y1
              if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
                set over 1
                break
              }
            }
          }
        }
      }
    }
    if {$over} {
      lappend names $name
    }
  }
  return $names
}
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[cell_moved $inst]} {
    lappend changed_cells $inst
  }
}
# Off by default (ECO_RELEASE_NEIGHBOURS in eco.mk): on r37's route it released 2,506 nets for
# 161 new or changed cells, the route then left 62 violations against the main route's 36, and
# the rerouted nets read slower, net22046 (63 pins) by 91 ps at one of its loads, so that setup
# went from -67.9 ps before the ECO to -89.3 ps after it (r37e).
# Only a route with held nets (ECO_HOLD_NETS) needs it: the plain route may move any net.
set neighbours 0
if {$::env(ECO_HOLD_NETS) && $::env(ECO_RELEASE_NEIGHBOURS)} {
  foreach name [nets_over_cells $block $stash $changed_cells $::env(ECO_RELEASE_LAYERS) \
                  [expr {round($::env(ECO_RELEASE_MARGIN) * [$block getDbUnitsPerMicron])}]] {
    if {![dict exists $touched $name]} {
      dict set touched $name 1
      incr neighbours
    }
  }
}
utl::info FLW 971 "ECO: $neighbours nets with wires over [llength $changed_cells] new or changed cells are routed again"

set violated 0
foreach name [report_nets $block [file join $::env(REPORTS_DIR) $input_violations]] {
  if {![dict exists $touched $name]} {
    dict set touched $name 1
    incr violated
  }
}
utl::info FLW 965 "ECO: $violated nets left in violation by the last route ($input_violations) are routed again"

global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) congestion_eco_$round.rpt]

# The wires set aside come back, but those of touched nets and of nets that the repair removed
set destroyed [restore_wires $block $stash $touched]
# Fillers are out of the block here, so new cells are counted by name
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before_cells [$inst getName]]} {
    incr added
  }
}
utl::info FLW 961 "ECO: $added cells added, [dict size $touched] nets touched, $destroyed wires removed"

# Nets without wires are routed again too, with the guides that the global route gave them: a
# net that the repair took apart and built again under its old name, for one. Held nets lose
# their guides below, and a net with neither is not routed at all: r37e and r38e each left six
# nets open (net22878, net17740, _022402_, _022404_, _053128_ and net829, sign-off runs s2 and
# s3), whose wires the incremental global route had taken, as it took those of 304 nets outside
# the touched set in probe r39p.
set wireless 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && ![dict exists $touched [$net getName]]
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set touched [$net getName] 1
    incr wireless
  }
}
utl::info FLW 981 "ECO: $wireless more nets without wires are routed again"

# The database holds the main global route's guides on every net. With held nets (below) only
# the touched nets keep theirs, since held nets need none. The plain route keeps them all, as
# the flow's own incremental route does.
if {$::env(ECO_HOLD_NETS)} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
      $net clearGuides
    }
  }
}


# Incremental detailed route, fill and supply connections
# The route is bounded like the main route (layout.mk). An incremental route on a routed
# database can stop with DRT-1231 (no access point) on a pin of a net that the ECO did not
# touch, beside a new or moved cell: those nets lose their wires too and the route runs again,
# up to three times. Any other error, or a fourth stop, ends the stage. Such a second route, like
# the one after antenna repair below, runs in the same session, which on r33 did not finish
# (unroute_nets); neither case has come up in r34e.
set ::env(ECO_DRC_REPORT) [file join $::env(REPORTS_DIR) 5_4_eco_${round}_drc.rpt]
set route_args [list -output_drc $::env(ECO_DRC_REPORT) -verbose 1 \
  -droute_end_iter $::env(ECO_ROUTE_END_ITER)]


# A touched net that the incremental global route left without guides gets box guides, as
# the router routes no net without them. In later rounds these are the nets that the last
# route left in violation and had held, whose guides it cleared (r43e's second attempt stopped
# here on a call without the layers). They get every routing layer up to the flow's top one,
# so that a long net is not pressed onto the lower layers.
set unguided 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getGuides]]
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    box_guides $block $net [routing_layers_to_top]
    incr unguided
  }
}
utl::info FLW 982 "ECO: $unguided touched nets without global route guides get box guides"
eco_route $block $route_args touched

# Rerouted long nets can break the antenna rules again. A net that gets a diode is routed again
# in full, with the touched nets.
set antenna_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set antenna_pins [$net getName] [net_pins $net]
  }
}
if {[repair_antennas]} {
  set diode_nets {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $antenna_pins $name]
                              || [dict get $antenna_pins $name] ne [net_pins $net])} {
      lappend diode_nets $name
    }
  }
  unroute_nets $block $diode_nets touched
  utl::info FLW 967 "ECO: [llength $diode_nets] nets changed by antenna repair are routed again"
  eco_route $block $route_args touched
}
check_antennas -report_file [file join $::env(REPORTS_DIR) 5_4_eco_${round}_antennas.log]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Timing after the ECO: eco_extract.tcl extracts the written database in a session of its own
# (eco.mk) and appends its summary to the report
set source [open $report a]
puts $source "\nECO round $round: $added cells added, $port_buffers port buffers, [dict size $touched] nets touched, $destroyed wires removed"
close $source

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_$round.odb
