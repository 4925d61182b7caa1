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

# A data channel carries about 271 signals (write bus, read bus, set address and controls), and
# M3, M5 and M7 leave about 44 vertical tracks per um there after the supply grid and the
# router's reserve, so a channel needs 271 / 44 = 6.2 um at least.
set channel_width_min 6.2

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
foreach key {MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y HEMIPODE_WEST_STRIP HEMIPODE_EAST_STRIP} {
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
proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# Macros by instance name
set macros {}
set data_macros {}
set tag_macros {}
set unknown_macros {}
set macro_area 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY]}]
  set name [$inst getName]
  if {[regexp {^g_data_bank\\?\[(\d+)\\?\]\.u_data_bank\.g_way\\?\[(\d+)\\?\]\.u_sram\.u_macro$} $name -> bank way]} {
    dict set data_macros $bank $way $inst
  } elseif {[regexp {^g_tag_port\\?\[(\d+)\\?\]\.g_tag_way\\?\[(\d+)\\?\]\.u_tag_way\.u_sram\.u_macro$} $name -> port way]} {
    dict set tag_macros $port $way $inst
  } else {
    lappend unknown_macros $name
  }
}
foreach bank {0 1 2 3} {
  foreach way {0 1 2 3} {
    if {![dict exists $data_macros $bank $way]} {
      puts "check_floorplan: no macro g_data_bank\[$bank\].u_data_bank.g_way\[$way\].u_sram.u_macro"
      exit 2
    }
  }
}
foreach port {0 1} {
  foreach way {0 1 2 3} {
    if {![dict exists $tag_macros $port $way]} {
      puts "check_floorplan: no macro g_tag_port\[$port\].g_tag_way\[$way\].u_tag_way.u_sram.u_macro"
      exit 2
    }
  }
}
result "macros by name" "16 data, 8 tag, [llength $unknown_macros] other" "16 data and 8 tag macros" [expr {![llength $unknown_macros]}]

# Planned place of every macro
# Column c holds bank c: ways 0 (MY) and 1 (R0) in the north row, ways 2 (MY) and 3 (R0) in
# the south row, and in the tier the tags of port c/2, ways 2(c%2) (MY) and 2(c%2)+1 (R0).
set plan {}
for {set column 0} {$column < 4} {incr column} {
  for {set side 0} {$side < 2} {incr side} {
    set orient [expr {$side ? "R0" : "MY"}]
    dict set plan [dict get $data_macros $column $side] [list $column north $side $orient]
    dict set plan [dict get $data_macros $column [expr {$side + 2}]] [list $column south $side $orient]
    dict set plan [dict get $tag_macros [expr {$column / 2}] [expr {2 * ($column % 2) + $side}]] [list $column tag $side $orient]
  }
}
proc macro_at {column row side} {
  dict for {inst place} $::plan {
    if {[lrange $place 0 2] eq [list $column $row $side]} {
      return $inst
    }
  }
}

# Columns from the strips: each column is two macros and one channel wide, and the west macro
# of column c starts at the west strip plus c columns. The floorplan rounds to the database unit.
set macro_width [[[dict get $data_macros 0 0] getMaster] getWidth]
set west_strip [expr {round([dict get $settings HEMIPODE_WEST_STRIP] * $dbu)}]
set east_strip [expr {round([dict get $settings HEMIPODE_EAST_STRIP] * $dbu)}]
set planned_channel [expr {($core_ux - $core_lx - 8.0 * $macro_width - $west_strip - $east_strip) / 4.0}]
set column_width [expr {2.0 * $macro_width + $planned_channel}]
set position_tolerance 2
set track_step [lindex [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] 2]
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]

# The tier stands two row halos above the south row, rounded up to the M4 track step
set tier_gap_min [expr {2 * $halo_y}]
set tier_gap_max [expr {2 * $halo_y + $track_step}]

# Orientation, row and column of each macro
set turned {}
set off_row {}
set off_column {}
dict for {inst place} $plan {
  lassign $place column row side orient
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ne $orient} {
    lappend turned "$name [$inst getOrient] (want $orient)"
  }
  set want_x [expr {round($core_lx + $west_strip + $column * $column_width + $side * ($macro_width + $planned_channel))}]
  if {abs([$box xMin] - $want_x) > $position_tolerance} {
    lappend off_column "$name at x [um [$box xMin]] (want column $column at [um $want_x])"
  }
  switch $row {
    north { set on_row [expr {[$box yMax] <= $core_uy && $core_uy - [$box yMax] < $track_step}] }
    south { set on_row [expr {[$box yMin] >= $core_ly && [$box yMin] - $core_ly < $track_step}] }
    tag {
      set below [[macro_at $column south $side] getBBox]
      set gap [expr {[$box yMin] - [$below yMax]}]
      set on_row [expr {$gap >= $tier_gap_min && $gap < $tier_gap_max}]
    }
  }
  if {!$on_row} {
    lappend off_row "$name at y [um [$box yMin]] (want [expr {$row eq "tag" ? "tier on south" : $row}] row)"
  }
}
result "macro orientation" "[llength $turned] of [dict size $plan] turned" "MY west and R0 east in each column" [expr {![llength $turned]}]
result "macro rows" "[llength $off_row] of [dict size $plan] off their row" "ways 0,1 north, 2,3 south, tags on south" [expr {![llength $off_row]}]
result "macro columns" "[llength $off_column] of [dict size $plan] off their column" "column = bank, tags by port and way" [expr {![llength $off_column]}]

# Signal pins of a macro: west and east end of their shapes
proc pin_span {inst} {
  set low {}
  set high {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    lappend low [$box xMin]
    lappend high [$box xMax]
  }
  return [list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
}

# Pairs face to face around their channel, columns back to back
# Every signal pin of the west macro must lie within 1 um of its east face, and those of the
# east macro within 1 um of its west face, so that both rows of pins look into the channel.
set pin_reach $dbu
set pair_faults {}
set channels {}
set joints {}
foreach row {north south tag} {
  for {set column 0} {$column < 4} {incr column} {
    set west [macro_at $column $row 0]
    set east [macro_at $column $row 1]
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set width [expr {[$east_box xMin] - [$west_box xMax]}]
    dict set channels $row $column $width
    lassign [pin_span $west] west_low west_high
    lassign [pin_span $east] east_low east_high
    if {$width <= 0 || [$west_box yMin] != [$east_box yMin] ||
        $west_low < [$west_box xMax] - $pin_reach || $east_high > [$east_box xMin] + $pin_reach} {
      set offset [expr {[$east_box yMin] - [$west_box yMin]}]
      lappend pair_faults "$row column $column: channel [um $width] um, east macro [um $offset] um higher, pins at [um $west_low] to [um $west_high] and [um $east_low] to [um $east_high]"
    }
    if {$column > 0} {
      set neighbour [[macro_at [expr {$column - 1}] $row 1] getBBox]
      set gap [expr {[$west_box xMin] - [$neighbour xMax]}]
      if {$gap != 0} {
        lappend joints "$row columns [expr {$column - 1}]/$column: [um $gap] um"
      }
    }
  }
}
result "macro pairs face to face" "[llength $pair_faults] of 12 pairs apart" "pins of both macros into the channel" [expr {![llength $pair_faults]}]
result "columns back to back" "[llength $joints] of 9 joints with a gap or overlap" "abutting, no gap" [expr {![llength $joints]}]

# Channel widths
set widths [concat {*}[lmap row {north south tag} {dict values [dict get $channels $row]}]]
set narrowest [tcl::mathfunc::min {*}$widths]
result "channel width" [format "%s to %s um in 12 channels" [um $narrowest] [um [tcl::mathfunc::max {*}$widths]]] \
  "at least $channel_width_min um (271 signals)" [expr {$narrowest >= round($channel_width_min * $dbu)}]

# Bands of the floorplan from the named macros
set north_boxes {}
set south_boxes {}
set tag_boxes {}
dict for {inst place} $plan {
  lappend [lindex $place 1]_boxes [$inst getBBox]
}
set north_ly [tcl::mathfunc::min {*}[lmap box $north_boxes {$box yMin}]]
set south_uy [tcl::mathfunc::max {*}[lmap box $south_boxes {$box yMax}]]
set tier_ly [tcl::mathfunc::min {*}[lmap box $tag_boxes {$box yMin}]]
set tier_uy [tcl::mathfunc::max {*}[lmap box $tag_boxes {$box yMax}]]
set west_edge [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] xMin}]]
set east_edge [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] xMax}]]

# Tag tier on the south row, port 0 in the west half
set tier_gap [expr {$tier_ly - $south_uy}]
set tier_flat [expr {[llength [lsort -unique [lmap box $tag_boxes {$box yMin}]]] == 1}]
result "tag tier on south row" [format "gap %s um, tier %s, spine %s um" [um $tier_gap] [expr {$tier_flat ? "level" : "uneven"}] [um [expr {$north_ly - $tier_uy}]]] \
  "gap [um $tier_gap_min] to below [um $tier_gap_max] um" [expr {$tier_flat && $tier_gap >= $tier_gap_min && $tier_gap < $tier_gap_max}]
set port0_east [tcl::mathfunc::max {*}[lmap way {0 1 2 3} {[[dict get $tag_macros 0 $way] getBBox] xMax}]]
set port1_west [tcl::mathfunc::min {*}[lmap way {0 1 2 3} {[[dict get $tag_macros 1 $way] getBBox] xMin}]]
result "tag port halves" "port 0 to [um $port0_east], port 1 from [um $port1_west] um" "port 0 west of port 1" [expr {$port0_east <= $port1_west}]

# Regions
# The strips are split beside the north row, the spine, and the south row with the tier on it.
# Each row and the tier has one channel a column, and the spine runs between the strips.
set regions {}
foreach {strip lx ux} [list west $core_lx $west_edge east $east_edge $core_ux] {
  lappend regions [list "$strip strip at north row" $lx $north_ly $ux $core_uy]
  lappend regions [list "$strip strip at spine" $lx $tier_uy $ux $north_ly]
  lappend regions [list "$strip strip at south row and tier" $lx $core_ly $ux $tier_uy]
}
for {set column 0} {$column < 4} {incr column} {
  foreach row {north south tag} ly [list $north_ly $core_ly $south_uy] uy [list $core_uy $south_uy $tier_uy] {
    set lx [[[macro_at $column $row 0] getBBox] xMax]
    set ux [[[macro_at $column $row 1] getBBox] xMin]
    set name [expr {$row eq "tag" ? "tier channel $column" : "channel $column $row"}]
    lappend regions [list $name $lx $ly $ux $uy]
  }
}
lappend regions [list spine $west_edge $tier_uy $east_edge $north_ly]

proc overlap {alx aly aux auy blx bly bux buy} {
  set dx [expr {min($aux, $bux) - max($alx, $blx)}]
  set dy [expr {min($auy, $buy) - max($aly, $bly)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

# Placeable area: the rows inside each region, which the flow has cut around every macro and
# its halo, less the share of any placement blockage that it keeps free (all of it for a hard
# blockage, the part above its maximum density for a partial one).
set blockages [lmap blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  set kept_free [expr {[$blockage getMaxDensity] > 0 ? 1.0 - min([$blockage getMaxDensity], 100.0) / 100.0 : 1.0}]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $kept_free
}]
set placeable {}
foreach region $regions {
  dict set placeable [lindex $region 0] 0.0
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach region $regions {
    lassign $region name lx ly ux uy
    set area [overlap {*}$row_box $lx $ly $ux $uy]
    if {$area == 0} {
      continue
    }
    foreach blocked $blockages {
      lassign $blocked blx bly bux buy kept_free
      set blocked_area [overlap {*}$row_box [expr {max($lx, $blx)}] [expr {max($ly, $bly)}] [expr {min($ux, $bux)}] [expr {min($uy, $buy)}]]
      set area [expr {$area - $kept_free * $blocked_area}]
    }
    dict set placeable $name [expr {[dict get $placeable $name] + $area}]
  }
}

# Standard cells
set cell_area 0.0
set cells 0
set slvt 0
set unplaced 0
set in_halo 0
set outside 0
set outside_area 0.0
set region_area {}
foreach region $regions {
  dict set region_area [lindex $region 0] 0.0
}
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
  set cell_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach halo $halo_boxes {
    if {[overlap {*}$cell_box {*}$halo] > 0} {
      incr in_halo
      break
    }
  }
  set covered 0.0
  foreach region $regions {
    lassign $region name lx ly ux uy
    set share [overlap {*}$cell_box $lx $ly $ux $uy]
    if {$share > 0} {
      dict set region_area $name [expr {[dict get $region_area $name] + $share}]
      set covered [expr {$covered + $share}]
    }
  }
  if {$covered < $area} {
    incr outside
    set outside_area [expr {$outside_area + $area - $covered}]
  }
}

# Utilisation: cells, taps and buffers included, fill and decap left out, over the core less the macros
set core_area [expr {double($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set free_area [expr {$core_area - $macro_area}]
set utilisation [expr {$cell_area / $free_area}]
result "utilisation" [format "%.1f%% (%.0f of %.0f um2)" [expr {100 * $utilisation}] [expr {$cell_area / $um2}] [expr {$free_area / $um2}]] \
  [format "at most %.0f%%" [expr {100 * $utilisation_max}]] [expr {$utilisation <= $utilisation_max}]
result "cells placed" "$unplaced of $cells unplaced" "all placed" [expr {!$unplaced}]
result "keep-outs" "$in_halo cells in a macro halo" "none" [expr {!$in_halo}]
result "cells in regions" [format "%d cells outside (%.1f um2)" $outside [expr {$outside_area / $um2}]] "every cell in a region" [expr {!$outside}]

# Region densities over each region's placeable area
proc density_row {name area extra note} {
  upvar placeable placeable density_max density_max um2 um2
  set free [dict get $placeable $name]
  if {$free <= 0} {
    uplevel [list result "density $name$note" "no placeable area" [format "at most %.0f%%" [expr {100 * $density_max}]] 0]
    return
  }
  set density [expr {($area + $extra) / $free}]
  if {$extra > 0} {
    set measured [format "%.1f%% (%.0f+%.0f of %.0f um2)" [expr {100 * $density}] [expr {$area / $um2}] [expr {$extra / $um2}] [expr {$free / $um2}]]
  } else {
    set measured [format "%.1f%% (%.0f of %.0f um2)" [expr {100 * $density}] [expr {$area / $um2}] [expr {$free / $um2}]]
  }
  uplevel [list result "density $name$note" $measured [format "at most %.0f%%" [expr {100 * $density_max}]] [expr {$density <= $density_max}]]
}
foreach region $regions {
  set name [lindex $region 0]
  density_row $name [dict get $region_area $name] 0 ""
}

# Room kept for later logic
# The range entries of the final drop belong to the PLB in the spine, and take the placed
# design's mean cell area.
set range_area [expr {$range_entry_cells * $cell_area / max($cells, 1)}]
density_row spine [dict get $region_area spine] $range_area " with range entries"

set share [expr {double($slvt) / max($cells, 1)}]
result "SLVT share" [format "%.1f%% of %d cells" [expr {100 * $share}] $cells] [format "at most %.0f%%" [expr {100 * $slvt_share_max}]] [expr {$share <= $slvt_share_max}]

# Pin sides and layers
# Port 0 pins face the north row, port 1 the south row and tier, and the walker, refill, clock
# and reset the spine. On the east edge the fill, miss and write-back links take the same bands.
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
  set north_band [expr {$y >= $north_ly}]
  set spine_band [expr {$y >= $tier_uy && $y < $north_ly}]
  set south_band [expr {$y < $tier_uy}]
  switch -regexp -- $name {
    {^ls0_} { set want {west M4}; set band $north_band }
    {^ls1_} { set want {west M4}; set band $south_band }
    {^plb_|^clk$|^rst_n$} { set want {west M4}; set band $spine_band }
    {^mem_fill_} { set want {east M4}; set band $north_band }
    {^mem_rd_} { set want {east M4}; set band $spine_band }
    {^mem_wb_} { set want {east M4}; set band $south_band }
    {^apb_|^scan_|^test_mode$|^pclk$|^presetn$} { set want {south M5}; set band 1 }
    default { set want {none none}; set band 0 }
  }
  if {[list $edge $layer] ne $want || !$band} {
    lappend side_faults "$name $edge $layer y [um $y]"
  }
}
result "pin sides" "[llength $side_faults] misplaced, $unplaced_pins unplaced" "each interface on its edge and band" [expr {![llength $side_faults] && !$unplaced_pins}]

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
# An SE pin counts as on scan_en when buffers, or an even number of inverters, lead back to the port.
# Hold repair of the shift mode strings up to 39 buffers on scan_en in the routed base (r33), so
# the walk only stops a loop, at 1,000 cells.
proc from_port {net port} {
  set inverted 0
  for {set depth 0} {$depth < 1000 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [expr {!$inverted}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master_name [[$driver getMaster] getName]
    if {[regexp {^INV} $master_name]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master_name]} {
      return 0
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

set scan_en_nets [dict create]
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
  set enable_net [[$inst findITerm SE] getNet]
  if {$enable_net eq "NULL"} {
    incr enable_faults
  } else {
    set name [$enable_net getName]
    if {![dict exists $scan_en_nets $name]} {
      dict set scan_en_nets $name [from_port $enable_net scan_en]
    }
    if {![dict get $scan_en_nets $name]} {
      incr enable_faults
    }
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
set width 44
puts [format "%-${width}s %-44s %-40s %s" Check Measured Limit Result]
foreach row $rows {
  lassign $row name measured limit verdict
  puts [format "%-${width}s %-44s %-40s %s" $name $measured $limit $verdict]
}
foreach {label faults} [list "unknown macros" $unknown_macros turned $turned "off row" $off_row "off column" $off_column \
                          "pairs apart" $pair_faults "joints" $joints "misplaced pins" $side_faults] {
  foreach fault [lrange $faults 0 5] {
    puts "$label: $fault"
  }
  if {[llength $faults] > 6} {
    puts "$label: [expr {[llength $faults] - 6}] more"
  }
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
