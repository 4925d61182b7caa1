# Holds a placed Hemipode-VDC and the flow's settings to the floorplan and scan targets.
# Run in openroad with CHECK_DB (database), CHECK_CONFIG (flow/config.mk) and CHECK_LIMITS
# (the locked limits) set; prints a table and exits with 1 on any miss.

foreach variable {CHECK_DB CHECK_CONFIG CHECK_LIMITS} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    puts "check_floorplan: $variable must name a readable file"
    exit 2
  }
}

# Targets
set utilisation_max 0.54
set density_max 0.65
set slvt_share_max 0.35
set range_entry_cells 4000
set fallback_flops 1024

# Open items
# A miss listed in CHECK_PENDING (signoff/pending, keys floorplan_<check>) is printed as open and
# does not fail the run, while a listed key that no longer misses fails it, so the list stays true.
set pending {}
if {[info exists ::env(CHECK_PENDING)] && [file readable $::env(CHECK_PENDING)]} {
  set pending_file [open $::env(CHECK_PENDING)]
  foreach line [split [read $pending_file] "\n"] {
    if {[regexp {^\s*(floorplan_\S+)\s+(.*)$} $line -> key reason]} {
      dict set pending $key $reason
    }
  }
  close $pending_file
}

set rows {}
set misses 0
set pending_used {}
proc result {name measured limit pass} {
  upvar rows rows misses misses pending pending pending_used pending_used
  set key "floorplan_[string map {{ } _} $name]"
  set verdict [expr {$pass ? "pass" : "MISS"}]
  if {$verdict eq "MISS" && [dict exists $pending $key]} {
    set verdict "OPEN"
    lappend pending_used $key
  } elseif {$verdict eq "MISS"} {
    incr misses
  }
  lappend rows [list $name $measured $limit $verdict]
}

# Settings
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config
set limits [open $::env(CHECK_LIMITS)]
set limits_text [read $limits]
close $limits
if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"(\w+)"} $limits_text -> top_layer] ||
    ![regexp {\[routing\][^\[]*top_supply_layer\s*=\s*"(\w+)"} $limits_text -> top_supply_layer]} {
  puts "check_floorplan: no \[routing\] layers in $::env(CHECK_LIMITS)"
  exit 2
}
foreach key {MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {![dict exists $settings $key]} {
    puts "check_floorplan: $key not set in $::env(CHECK_CONFIG)"
    exit 2
  }
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set um2 [expr {double($dbu) * $dbu}]

# Macros by row
set macros {}
set data {}
set tags {}
set macro_area 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY]}]
  set name [$inst getName]
  if {[regexp {g_data_way\\?\[(\d+)\\?\]\.u_data_way\.g_bank\\?\[(\d+)\\?\]} $name -> way bank]} {
    lappend data [list $inst $way $bank]
  } elseif {[regexp {g_tag_port\\?\[(\d+)\\?\]\.g_tag_way\\?\[(\d+)\\?\]} $name -> port way]} {
    lappend tags [list $inst $port $way]
  }
}

# Orientation and pairing
# Each row must read R0, MY, R0, MY ... west to east, with each MY abutting its R0.
set turned {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY}} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
result "macro orientation" "[llength $turned] of [llength $macros] not R0/MY" "R0 or MY" [expr {![llength $turned] && [llength $macros] == 24}]

proc row_order {entries} {
  return [lsort -integer -index 0 [lmap entry $entries {list [[$entry getBBox] xMin] $entry}]]
}
set north {}
set south {}
set quadrant_faults 0
foreach entry $data {
  lassign $entry inst way bank
  if {$way < 2} {
    lappend north $inst
  } else {
    lappend south $inst
  }
}
set tag_row [lmap entry $tags {lindex $entry 0}]
set pair_faults 0
foreach row [list $north $south $tag_row] {
  set ordered [row_order $row]
  if {[llength $ordered] != 8} {
    incr pair_faults
    continue
  }
  set y [[lindex $ordered 0 1] getBBox]
  for {set slot 0} {$slot < 8} {incr slot} {
    set inst [lindex $ordered $slot 1]
    set want [expr {$slot % 2 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $want || [[$inst getBBox] yMin] != [$y yMin]} {
      incr pair_faults
    }
    if {$slot % 2 && [[$inst getBBox] xMin] != [[[lindex $ordered [expr {$slot - 1}] 1] getBBox] xMax]} {
      incr pair_faults
    }
  }
}
result "macro pairs back to back" "$pair_faults faults" "4 R0/MY pairs a row" [expr {!$pair_faults}]

# Quadrants: ways 0 and 1 north, 2 and 3 south, port 0 tags west of port 1's
set north_y [tcl::mathfunc::min {*}[lmap inst $north {[$inst getBBox] yMin}]]
set south_y [tcl::mathfunc::max {*}[lmap inst $south {[$inst getBBox] yMax}]]
foreach entry $data {
  lassign $entry inst way bank
  set ordered [lmap item [row_order [expr {$way < 2 ? $north : $south}]] {lindex $item 1}]
  if {[lsearch $ordered $inst] != ($way % 2) * 4 + $bank} {
    incr quadrant_faults
  }
}
foreach entry $tags {
  lassign $entry inst port way
  set ordered [lmap item [row_order $tag_row] {lindex $item 1}]
  if {[lsearch $ordered $inst] != $port * 4 + $way} {
    incr quadrant_faults
  }
  set box [$inst getBBox]
  if {[$box yMin] < $south_y || [$box yMax] > $north_y} {
    incr quadrant_faults
  }
}
result "macro quadrants" "$quadrant_faults faults" "ways 0,1 north, 2,3 south, tags in spine" [expr {!$quadrant_faults}]

# Standard cells
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set west_edge [tcl::mathfunc::min {*}[lmap inst [concat $north $south] {[$inst getBBox] xMin}]]
set east_edge [tcl::mathfunc::max {*}[lmap inst [concat $north $south] {[$inst getBBox] xMax}]]
set cell_area 0.0
set cells 0
set slvt 0
set unplaced 0
set in_halo 0
set flop_area 0.0
set region_area [dict create spine 0.0 west 0.0 east 0.0 interior 0.0]
set halo_boxes [lmap inst $macros {
  set box [$inst getBBox]
  list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set master_name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $master_name]} {
    continue
  }
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY]}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_ASAP7_75t_SL $master_name]} {
    incr slvt
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  foreach halo $halo_boxes {
    lassign $halo lx ly ux uy
    if {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly} {
      incr in_halo
      break
    }
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y >= $south_y && $y < $north_y} {
    set region spine
  } elseif {$x < $west_edge} {
    set region west
  } elseif {$x >= $east_edge} {
    set region east
  } else {
    set region interior
  }
  dict set region_area $region [expr {[dict get $region_area $region] + $area}]
}

# Utilisation: cells, taps and buffers included, fill and decap left out, over the core less the macros
set core_area [expr {double($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set free_area [expr {$core_area - $macro_area}]
set utilisation [expr {$cell_area / $free_area}]
result "utilisation" [format "%.1f%% (%.0f of %.0f um2)" [expr {100 * $utilisation}] [expr {$cell_area / $um2}] [expr {$free_area / $um2}]] \
  [format "at most %.0f%%" [expr {100 * $utilisation_max}]] [expr {$utilisation <= $utilisation_max}]
result "cells placed" "$unplaced of $cells unplaced" "all placed" [expr {!$unplaced}]
result "keep-outs" "$in_halo cells in a macro halo" "none" [expr {!$in_halo}]

# Region densities over each region's area less its macros
proc macro_area_in {macros lx ly ux uy} {
  set area 0.0
  foreach inst $macros {
    set box [$inst getBBox]
    set dx [expr {min($ux, [$box xMax]) - max($lx, [$box xMin])}]
    set dy [expr {min($uy, [$box yMax]) - max($ly, [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + double($dx) * $dy}]
    }
  }
  return $area
}
set row_height [expr {($core_uy - $north_y) + ($south_y - $core_ly)}]
set region_free [dict create \
  spine [expr {double($core_ux - $core_lx) * ($north_y - $south_y) - [macro_area_in $macros $core_lx $south_y $core_ux $north_y]}] \
  west [expr {double($west_edge - $core_lx) * $row_height}] \
  east [expr {double($core_ux - $east_edge) * $row_height}] \
  interior [expr {double($east_edge - $west_edge) * $row_height - [macro_area_in $macros $west_edge $core_ly $east_edge $south_y] - [macro_area_in $macros $west_edge $north_y $east_edge $core_uy]}]]

# The spine keeps room for the final drop's range entries and the S2 fallback flops
set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set reserve [expr {$range_entry_cells * $cell_area / max($cells, 1) + $fallback_flops * double([$scan_flop getWidth]) * [$scan_flop getHeight]}]
foreach region {spine west east interior} {
  set density [expr {[dict get $region_area $region] / [dict get $region_free $region]}]
  result "density $region" [format "%.1f%% (%.0f of %.0f um2)" [expr {100 * $density}] [expr {[dict get $region_area $region] / $um2}] [expr {[dict get $region_free $region] / $um2}]] \
    [format "at most %.0f%%" [expr {100 * $density_max}]] [expr {$density <= $density_max}]
}
set density [expr {([dict get $region_area spine] + $reserve) / [dict get $region_free spine]}]
result "density spine with reserve" [format "%.1f%% (%.0f um2 kept)" [expr {100 * $density}] [expr {$reserve / $um2}]] \
  [format "at most %.0f%%" [expr {100 * $density_max}]] [expr {$density <= $density_max}]

set share [expr {double($slvt) / max($cells, 1)}]
result "SLVT share" [format "%.1f%% of %d cells" [expr {100 * $share}] $cells] [format "at most %.0f%%" [expr {100 * $slvt_share_max}]] [expr {$share <= $slvt_share_max}]

# Pin sides and layers
set spine_middle [expr {($south_y + $north_y) / 2}]
set side_faults {}
set unplaced_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    incr unplaced_pins
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x <= [$die xMin] + $dbu} {
    set edge west
  } elseif {$x >= [$die xMax] - $dbu} {
    set edge east
  } elseif {$y <= [$die yMin] + $dbu} {
    set edge south
  } else {
    set edge north
  }
  switch -regexp -- $name {
    {^ls0_} { set want {west M4}; set band [expr {$y >= $north_y}] }
    {^ls1_} { set want {west M4}; set band [expr {$y < $south_y}] }
    {^plb_|^clk$|^rst_n$} { set want {west M4}; set band [expr {$y >= $south_y && $y < $north_y}] }
    {^mem_} { set want {east M4}; set band 1 }
    {^apb_|^scan_|^test_mode$|^pclk$|^presetn$} { set want {south M5}; set band 1 }
    default { set want {none none}; set band 0 }
  }
  if {[list $edge $layer] ne $want || !$band} {
    lappend side_faults "$name $edge $layer"
  }
}
result "pin sides" "[llength $side_faults] misplaced, $unplaced_pins unplaced" "each interface on its edge and stretch" [expr {![llength $side_faults] && !$unplaced_pins}]

# Routing layers
set top [dict get $settings MAX_ROUTING_LAYER]
set top_level [[$tech findLayer $top] getRoutingLevel]
set signal_high 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
        incr signal_high
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
        incr signal_high
      }
    }
  }
}
result "top routing layer" $top $top_layer [expr {$top eq $top_layer}]
result "signal shapes above $top_layer" $signal_high none [expr {!$signal_high}]
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_pins [[$box getTechLayer] getName] 1
      }
    }
  }
}
result "supply pins" [join [dict keys $supply_pins] ,] $top_supply_layer [expr {[dict keys $supply_pins] eq $top_supply_layer}]

# Scan flops and chains
set scan_en_net [[$block findBTerm scan_en] getNet]
set plain 0
set enable_faults 0
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  if {![string match SDFH* [$master getName]]} {
    incr plain
    continue
  }
  if {[[$inst findITerm SE] getNet] ne $scan_en_net} {
    incr enable_faults
  }
  lappend flops $inst
}
result "scan flops" "$plain plain, $enable_faults SE off scan_en, [llength $flops] scanned" "every flop SDFH on scan_en" [expr {!$plain && !$enable_faults && [llength $flops]}]

# Scan flops whose SI a net reaches through buffers and inverters, and whether it reaches the port
proc scan_successors {net port} {
  set ended 0
  set successors {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
          set ended 1
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend successors $inst
        } elseif {[regexp {^(BUF|INV|HB|AND2)} $master_name]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next_nets [$output getNet]
            }
          }
        }
      }
    }
    set nets $next_nets
  }
  return [list $ended $successors]
}

# Follow each chain from its scan_in through buffers and inverters to the next SI
set visited {}
set chain_faults 0
set lengths {}
set chain_ends {}
for {set chain 0} {$chain < 8} {incr chain} {
  set last_flop ""
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  if {$net eq "NULL"} {
    lappend lengths 0
    continue
  }
  while {1} {
    lassign [scan_successors $net "scan_out\[$chain\]"] ended successors
    if {$ended && ![llength $successors]} {
      break
    }
    if {[llength $successors] != 1 || $ended} {
      incr chain_faults
      break
    }
    set inst [lindex $successors 0]
    if {[dict exists $visited [$inst getName]]} {
      incr chain_faults
      break
    }
    dict set visited [$inst getName] $chain
    set last_flop [$inst getName]
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  lappend lengths $length
  lappend chain_ends $last_flop
}
set missing [expr {[llength $flops] - [dict size $visited]}]
if {![dict size $visited]} {
  result "scan chains" "not stitched (no scan_in reaches an SI)" "8 whole chains" 0
} else {
  result "scan chains" "lengths [join $lengths /], $missing flops off chain, $chain_faults breaks" "8 whole chains" [expr {!$missing && !$chain_faults}]
}

# Chain domains
# Chains 0 to 6 hold clk flops and chain 7 the pclk flops. A clock pin is traced back through
# clock gates and buffers to its port.
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input {CLK A} {
          set pin [[$iterm getInst] findITerm $input]
          if {$pin ne "NULL"} {
            set next [$pin getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return "none"
}
set domain_faults 0
set first_stage_ends 0
dict for {name chain} $visited {
  set inst [$block findInst $name]
  set wanted [expr {$chain == 7 ? "pclk" : "clk"}]
  if {[clock_port [[$inst findITerm CLK] getNet]] ne $wanted} {
    incr domain_faults
  }
}
foreach last $chain_ends {
  if {[regexp {\.stage1\$} $last]} {
    incr first_stage_ends
  }
}
if {[dict size $visited]} {
  result "scan chain domains" "$domain_faults flops off their chain's clock, $first_stage_ends chains end on a synchroniser" "chains 0-6 clk, 7 pclk" [expr {!$domain_faults && !$first_stage_ends}]
}

# Table
set width 30
puts [format "%-${width}s %-44s %-38s %s" Check Measured Limit Result]
foreach row $rows {
  lassign $row name measured limit verdict
  puts [format "%-${width}s %-44s %-38s %s" $name $measured $limit $verdict]
}
if {[llength $turned]} {
  puts "turned: [join [lrange $turned 0 4] {; }]"
}
if {[llength $side_faults]} {
  puts "misplaced pins: [join [lrange $side_faults 0 9] {; }]"
}
foreach key [dict keys $pending] {
  if {$key ni $pending_used} {
    puts "check_floorplan: pending row $key lists no miss, remove it"
    incr misses
  }
}
if {$misses} {
  puts "check_floorplan: $misses misses"
  exit 1
}
if {[llength $pending_used]} {
  puts "check_floorplan: targets met but for the open items [join $pending_used {, }]"
} else {
  puts "check_floorplan: all targets met"
}
exit 0
