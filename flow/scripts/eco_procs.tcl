# Procedures of the ECO stage, shared by eco.tcl and eco_vt.tcl

# Reads a SPEF of the results folder at both corners: the platform has one extraction corner,
# which serves both timing corners. Returns its path.
proc read_eco_spef {name} {
  set spef [file join $::env(RESULTS_DIR) $name]
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
  return $spef
}

# The timing summary of the stage's report (5_4_eco.rpt)
proc eco_timing_summary {} {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1
}

# The outline and pin shapes of a master, to tell a swap that keeps every pin (LVT to SLVT)
proc pin_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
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

# Every signal net's wires set aside (detached) while the incremental global route runs: it
# routes again each net on a changed cell, or near a new one, and destroys its wires. r39e,
# whose 103 threshold-voltage swaps came after it had started, left 300 nets outside the
# touched set with no wire. Returns a dict of net names and wires.
proc stash_wires {block} {
  set stash [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [set wire [$net getWire]] ne "NULL"} {
      $wire detach
      dict set stash [$net getName] $wire
    }
  }
  utl::info FLW 988 "ECO: [dict size $stash] nets' wires set aside"
  return $stash
}

# The wires set aside come back to their nets, but for the nets in the dict touched, whose wires
# go, as do those of nets that are gone. A wire is attached before it is destroyed, since odb
# warns of each detached one (ODB-0062, 291 times in r40e's second attempt). Returns the count
# destroyed.
proc restore_wires {block stash touched} {
  set destroyed 0
  dict for {name wire} $stash {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      utl::error FLW 993 "ECO: net $name was routed while its wires were set aside"
    }
    if {$net eq "NULL"} {
      suppress_message ODB 62
      odb::dbWire_destroy $wire
      unsuppress_message ODB 62
      incr destroyed
      continue
    }
    $wire attach $net
    if {[dict exists $touched $name]} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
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

# Signal nets named in a router violation report (detailed_route -output_drc, drt::check_drc)
# The reports write names as the database holds them, brackets escaped.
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

# Guides over the box of a net's pins, one gcell wider on each side, on the given layers and
# between them. Nets to be routed again after a route get them: with the main global route's
# guides, kept aside, the second route stopped at once (r34e's fifth attempt: DRT-0215 on
# u_miss.q1_rdata[48]'s D pin, then DRT-0218 for net _013650_); with these on M1 to M4 it
# warned the same DRT-0215 but went on, until it was killed for memory (sixth attempt).
# The routing layers from M1 up to the flow's top routing layer (MAX_ROUTING_LAYER, flow/config.mk)
proc routing_layers_to_top {} {
  set names {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    lappend names [$layer getName]
    if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} {
      return $names
    }
  }
  utl::error FLW 983 "ECO: no routing layer $::env(MAX_ROUTING_LAYER) in the technology"
}

proc box_guides {block net layer_names} {
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set step_x [lindex [$grid getGridX] 1]
  set step_y [lindex [$grid getGridY] 1]
  set die [$block getDieArea]
  set layers [lmap name $layer_names {$tech findLayer $name}]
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

proc unroute_nets {block names touched_name} {
  upvar 1 $touched_name touched
  set count [destroy_wires $block $names]
  foreach name $names {
    dict set touched $name 1
    box_guides $block [$block findNet $name] {M1 M2 M3 M4}
  }
  return $count
}

# Two ways to route (ECO_HOLD_NETS in eco.mk). The plain route, the flow's own, routes the
# touched nets among all others as ordinary nets, which it may move. With held nets, every other
# routed net becomes a special net for the route, whose wires are copied as special wires that
# the router reads as fixed shapes and does not route. Held nets came of r34e's first attempt,
# where the plain route took every routed net into its first iteration and grew to 44 GB at a
# quarter of the die. That attempt, like every ECO up to r37e, had extracted parasitics in the
# same session before its route, which leaves the wires in an order that the router reads with
# segments on other layers (eco_extract.tcl); but r38e's first attempt, with clean wires, grew
# the same way (27.7 GB before a fifth of its first iteration, 0 violations at a tenth). Held
# nets leave the router no way round a held wire over a new cell's pin, so the nets with wires
# over new and changed cells are routed again with the touched nets. The net's own wire is
# detached for the route, since the router removed the wires of special nets when it wrote its result back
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
    set route_log [file join $::env(REPORTS_DIR) [file rootname [file tail $::env(ECO_DRC_REPORT)]]_route_$attempt.log]
    set held {}
    if {$::env(ECO_HOLD_NETS)} {
      clear_access_points $block
      set held [hold_nets $block $touched]
    }
    utl::teeFileBegin $route_log
    set failed [catch {detailed_route {*}$route_args} message]
    utl::teeFileEnd
    release_nets $held
    if {!$failed && !$::env(ECO_HOLD_NETS)} {
      return
    }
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
