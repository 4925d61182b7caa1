# ECO on the routed database: setup and hold repair on extracted parasitics, then an
# incremental route of the nets that changed
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
# As in the flow's own repair stages. Without it the repair put HB1xp67 delay cells in as wire
# and slew buffers, which read -346.6 ps after the route (r34e's seventh attempt).
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report [file join $::env(REPORTS_DIR) 5_4_eco.rpt]

# Extracted parasitics
# The platform has one extraction corner, which serves both timing corners.
proc extract_and_read {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) $name.spef]
  write_spef $spef
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
}

proc timing_summary {title} {
  puts "\n$title"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

extract_and_read 5_4_eco_before
sta::redirect_file_begin $report
timing_summary "Before the ECO"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1
sta::redirect_file_end

# Cells and connections before the changes
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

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
repair_design_helper
repair_timing_helper -setup
# Useful skew where the repair left setup failing and the flop's clock can come later
# (eco_skew.tcl). After the repair rather than before, so that it buffers the few endpoints
# that sizing could not mend rather than every failing one.
source [file join [file dirname [info script]] eco_skew.tcl]
set skewed [eco_skew $::env(ECO_SKEW_CELL) $::env(ECO_SKEW_SPARE) $::env(ECO_SKEW_ROUNDS)]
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
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_cells $name]
      && [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]} {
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
  if {![dict exists $before_cells $name]
      || [dict get $before_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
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
proc destroy_wires {block names} {
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
# Held wires over new and moved cells
# A held net keeps its wires, so a new or moved cell beneath them can have no way to its pins:
# the repair's 259 hold buffers left 22 M2 shorts against held wires after the route's fourth
# iteration, and the route then grew past the machine's memory in its tile iterations (r34e's
# eighth and ninth attempts). Nets with a wire or via on M1 to M3 over such a cell, or within a
# row's height of it, are routed again with the touched nets, so that the router can move them.
# With the 259 hold buffers that made 4,764 more nets (r36e): 14,418 violations after the first
# iteration, then 3,499, 2,711 and 397, where the machine stopped; no result came of it.
proc nets_over_cells {block cells layers margin} {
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
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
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
      lappend names [$net getName]
    }
  }
  return $names
}
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]
      || [dict get $before_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend changed_cells $inst
  }
}
# Off by default (ECO_RELEASE_NEIGHBOURS in eco.mk): on r37's route it released 2,506 nets for
# 161 new or changed cells, the route then left 62 violations against the main route's 36, and
# the rerouted nets read slower, net22046 (63 pins) by 91 ps at one of its loads, so that setup
# went from -67.9 ps before the ECO to -89.3 ps after it (r37e).
set neighbours 0
if {$::env(ECO_RELEASE_NEIGHBOURS)} {
  foreach name [nets_over_cells $block $changed_cells {M1 M2 M3} \
                  [expr {round(0.27 * [$block getDbUnitsPerMicron])}]] {
    if {![dict exists $touched $name]} {
      dict set touched $name 1
      incr neighbours
    }
  }
}
utl::info FLW 971 "ECO: $neighbours nets with wires over [llength $changed_cells] new or changed cells are routed again"

# Nets that the main route left in violation are routed again with them
# The router's reports write names as the database holds them, brackets escaped.
proc report_nets {block report} {
  if {![file exists $report]} {
    utl::error FLW 963 "ECO: no violation report at $report"
  }
  set names {}
  set source [open $report]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
          utl::error FLW 964 "ECO: $report names net $name, which is not in the block"
        }
        if {![$net isSpecial]} {
          lappend names [$net getName]
        }
      }
    }
  }
  close $source
  return [lsort -unique $names]
}
set violated 0
foreach name [report_nets $block [file join $::env(REPORTS_DIR) 5_route_drc.rpt]] {
  if {![dict exists $touched $name]} {
    dict set touched $name 1
    incr violated
  }
}
utl::info FLW 965 "ECO: $violated nets left in violation by the main route are routed again"
set destroyed [destroy_wires $block [dict keys $touched]]
# Fillers are out of the block here, so new cells are counted by name
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before_cells [$inst getName]]} {
    incr added
  }
}
utl::info FLW 961 "ECO: $added cells added, [dict size $touched] nets touched, $destroyed wires removed"

global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) congestion_eco.rpt]

# The database holds the main global route's guides on every net, and the detailed route
# routes every net with guides again (r33e). Only the touched nets keep theirs; held nets
# (below) need none.
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
    $net clearGuides
  }
}

# Nets to be routed again after a route lose their wires and get guides over the box of their
# pins, one gcell wider on each side, on M1 to M4 and between them. With the main global
# route's guides, kept aside, the second route stopped at once (r34e's fifth attempt: DRT-0215
# on u_miss.q1_rdata[48]'s D pin, then DRT-0218 for net _013650_); with these it warned the
# same DRT-0215 but went on, until it was killed for memory (sixth attempt). No second route
# in one session has yet finished on this block, so this path is untried to its end.
proc unroute_nets {block names touched_name} {
  upvar 1 $touched_name touched
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set step_x [lindex [$grid getGridX] 1]
  set step_y [lindex [$grid getGridY] 1]
  set die [$block getDieArea]
  set layers [lmap name {M1 M2 M3 M4} {$tech findLayer $name}]
  set count [destroy_wires $block $names]
  foreach name $names {
    dict set touched $name 1
    set net [$block findNet $name]
    $net clearGuides
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set x0 [expr {max([$die xMin], ([tcl::mathfunc::min {*}$xs] / $step_x - 1) * $step_x)}]
    set y0 [expr {max([$die yMin], ([tcl::mathfunc::min {*}$ys] / $step_y - 1) * $step_y)}]
    set x1 [expr {min([$die xMax], ([tcl::mathfunc::max {*}$xs] / $step_x + 2) * $step_x)}]
    set y1 [expr {min([$die yMax], ([tcl::mathfunc::max {*}$ys] / $step_y + 2) * $step_y)}]
    set box [odb::new_Rect $x0 $y0 $x1 $y1]
    for {set i 0} {$i < [llength $layers]} {incr i} {
      set layer [lindex $layers $i]
      odb::dbGuide_create $net $layer $layer $box 0
      if {$i + 1 < [llength $layers]} {
        odb::dbGuide_create $net $layer [lindex $layers [expr {$i + 1}]] $box 0
      }
    }
  }
  return $count
}

# Incremental detailed route, fill and supply connections
# The route is bounded like the main route (layout.mk). An incremental route on a routed
# database can stop with DRT-1231 (no access point) on a pin of a net that the ECO did not
# touch, beside a new or moved cell: those nets lose their wires too and the route runs again,
# up to three times. Any other error, or a fourth stop, ends the stage. Such a second route, like
# the one after antenna repair below, runs in the same session, which on r33 did not finish
# (unroute_nets); neither case has come up in r34e.
set ::env(ECO_DRC_REPORT) [file join $::env(REPORTS_DIR) 5_4_eco_drc.rpt]
set route_args [list -output_drc $::env(ECO_DRC_REPORT) -verbose 1 \
  -droute_end_iter $::env(ECO_ROUTE_END_ITER)]
#
# Every other routed net is held for the route: it becomes a special net whose wires are
# copied as special wires, which the router reads as fixed shapes and does not route. With
# them as ordinary nets, the router took every routed net into its first iteration and grew to
# 44 GB at a quarter of the die (r34e's first attempt). The net's own wire is detached for the
# route, since the router removed the wires of special nets when it wrote its result back
# (r34e's fourth attempt: no net was left to hold for its second route), and attached again,
# unchanged, once the copies are gone.
proc hold_nets {block touched} {
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  set held {}
  set shapes 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $pshape]} {
        set shape [$pshape cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $swire $wire]
  }
  utl::info FLW 966 "ECO route: [llength $held] nets held with $shapes shapes"
  return $held
}
proc release_nets {held} {
  set replaced 0
  foreach entry $held {
    lassign $entry net swire wire
    odb::dbSWire_destroy $swire
    $net clearSpecial
    set written [$net getWire]
    if {$written ne "NULL"} {
      odb::dbWire_destroy $written
      incr replaced
    }
    $wire attach $net
  }
  if {$replaced} {
    utl::warn FLW 970 "ECO route: the router wrote wires on $replaced held nets; their own were put back"
  }
}

# The main route left its pin access points in the database. With held nets, the router
# stopped on them when it wrote its own back (signal 11 in dbITerm::setAccessPoint, r34e's
# second attempt, after its last iteration), so they go before each route, as in a database
# that never was routed. The router computes them again.
proc clear_access_points {block} {
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
    $inst setPinAccessIdx -1
  }
  set count 0
  foreach ap [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $ap
    incr count
  }
  utl::info FLW 968 "ECO route: $count access points of the earlier route removed"
}

proc eco_route {block route_args touched_name} {
  upvar 1 $touched_name touched
  for {set attempt 1} {1} {incr attempt} {
    # The error carries only its id, so the pins are read from the route's messages
    set route_log [file join $::env(REPORTS_DIR) 5_4_eco_route_$attempt.log]
    clear_access_points $block
    set held [hold_nets $block $touched]
    utl::teeFileBegin $route_log
    set failed [catch {detailed_route {*}$route_args} message]
    utl::teeFileEnd
    release_nets $held
    if {!$failed} {
      # A held net cannot give way. A second route in the same session, to route such nets
      # again, grew to 47.6 GB and was killed for memory (r34e's sixth attempt), so the
      # violations that name held nets are reported, and sign-off judges what is left.
      set named {}
      foreach name [report_nets $block $::env(ECO_DRC_REPORT)] {
        if {![dict exists $touched $name]} {
          lappend named $name
        }
      }
      if {[llength $named]} {
        utl::warn FLW 969 "ECO route: violations remain against [llength $named] held nets ([join $named {, }])"
      }
      return
    }
    set source [open $route_log]
    set text [read $source]
    close $source
    set pins [regexp -all -inline {No access point for ([^ /]+(?:/[^ /]+)*)/([^ /(]+)} $text]
    if {![string match *DRT-1231* $message] || ![llength $pins] || $attempt > 3} {
      error $message
    }
    set nets {}
    foreach {all inst_name term_name} $pins {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "ECO route: DRT-1231 names $inst_name/$term_name, which is not in the block"
      }
      set net [[$inst findITerm $term_name] getNet]
      if {$net ne "NULL"} {
        lappend nets [$net getName]
      }
    }
    set count [unroute_nets $block [lsort -unique $nets] touched]
    utl::warn FLW 962 "ECO route stopped with DRT-1231 (attempt $attempt): $count more wires removed ([join [lsort -unique $nets] {, }])"
  }
}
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
check_antennas -report_file [file join $::env(REPORTS_DIR) 5_4_eco_antennas.log]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Timing after the ECO on new parasitics
extract_and_read 5_4_eco_after
sta::redirect_file_append_begin $report
puts "\nECO: $added cells added, [dict size $touched] nets touched, $destroyed wires removed"
timing_summary "After the ECO"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1
sta::redirect_file_end

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
