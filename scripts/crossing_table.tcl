# Signal crossings and track supply of a placed Hemipode-VDC database
#
# openroad -no_init -exit scripts/crossing_table.tcl, with CROSSING_DB set to a placed .odb
# (CROSSING_REPORT names the output, CROSSING_RESERVE gives the router's reserve per layer as
# "M2 0.25 M3 0.25 ...", default 0.25 on every layer).
#
# A net crosses a vertical cut when it has pins on both sides. Its crossing height is taken
# halfway between its two pins nearest the cut, which places it in one band: a data row, the
# tag tier or the spine. Supply is the routing tracks of each layer at the cut inside that band,
# less those under a supply wire on that layer and, in a macro band, the layers that the macros
# obstruct, times one less the reserve. A channel's outgoing signals are its nets with a pin
# inside the channel and one beyond its row, and they leave on the channel's vertical tracks.

set db_file $::env(CROSSING_DB)
if {![file exists $db_file]} {
  puts stderr "crossing table: no database $db_file"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]

set reserve {}
foreach layer {M2 M3 M4 M5 M6 M7} {
  dict set reserve $layer 0.25
}
if {[info exists ::env(CROSSING_RESERVE)]} {
  foreach {layer value} $::env(CROSSING_RESERVE) {
    if {![dict exists $reserve $layer] || ![string is double -strict $value]} {
      puts stderr "crossing table: bad reserve entry $layer $value"
      exit 1
    }
    dict set reserve $layer $value
  }
}
set horizontal {M2 M4 M6}
set vertical {M3 M5 M7}

proc fail {message} {
  puts stderr "crossing table: $message"
  exit 1
}

proc um {value} {
  return [format %.1f [expr {$value / double($::dbu)}]]
}

# Macros, rows and channels
set data_boxes {}
set tag_boxes {}
set obstructed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {![$inst isPlaced]} {
    fail "macro [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  switch [$master getName] {
    fakeram_256x128 { lappend data_boxes $entry }
    fakeram_256x64 { lappend tag_boxes $entry }
    default { fail "unexpected macro [$inst getName]" }
  }
  foreach obs [$master getObstructions] {
    dict set obstructed [[$obs getTechLayer] getName] 1
  }
}
if {[llength $data_boxes] != 16 || [llength $tag_boxes] != 8} {
  fail "found [llength $data_boxes] data and [llength $tag_boxes] tag macros, not 16 and 8"
}

# Groups macros whose lower edges lie within one macro height into one row
proc rows_of {boxes} {
  set rows {}
  foreach box [lsort -integer -index 1 $boxes] {
    set placed 0
    for {set i 0} {$i < [llength $rows]} {incr i} {
      set row [lindex $rows $i]
      if {abs([lindex $box 1] - [lindex $row 0 1]) < ([lindex $box 3] - [lindex $box 1]) / 2} {
        lset rows $i [concat $row [list $box]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend rows [list $box]
    }
  }
  return $rows
}

set data_rows [rows_of $data_boxes]
set tag_rows [rows_of $tag_boxes]
if {[llength $data_rows] != 2 || [llength $tag_rows] != 1} {
  fail "expected two data rows and one tag tier, found [llength $data_rows] and [llength $tag_rows]"
}

proc row_span {row} {
  set lx [lindex $row 0 0]
  set ly [lindex $row 0 1]
  set ux [lindex $row 0 2]
  set uy [lindex $row 0 3]
  foreach box $row {
    lassign $box bx0 by0 bx1 by1
    set lx [expr {min($lx, $bx0)}]
    set ly [expr {min($ly, $by0)}]
    set ux [expr {max($ux, $bx1)}]
    set uy [expr {max($uy, $by1)}]
  }
  return [list $lx $ly $ux $uy]
}

# Gaps wider than 0.1 um between neighbours of one row
proc gaps_of {row} {
  set gaps {}
  set sorted [lsort -integer -index 0 $row]
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set left [lindex $sorted [expr {$i - 1}] 2]
    set right [lindex $sorted $i 0]
    if {$right - $left > 0.1 * $::dbu} {
      lappend gaps [list $left $right]
    }
  }
  return $gaps
}

set south_span [row_span [lindex $data_rows 0]]
set north_span [row_span [lindex $data_rows 1]]
set tier_span [row_span [lindex $tag_rows 0]]
set west_end [expr {min([lindex $south_span 0], [lindex $north_span 0])}]
set east_end [expr {max([lindex $south_span 2], [lindex $north_span 2])}]

# Bands from south to north: south row, spine pieces and tier, north row
set bands [list [list "south row" $core_ly [lindex $south_span 3] macro]]
set below_tier [expr {[lindex $tier_span 1] - [lindex $south_span 3]}]
set above_tier [expr {[lindex $north_span 1] - [lindex $tier_span 3]}]
if {$below_tier > 5 * $dbu} {
  lappend bands [list "spine, below tier" [lindex $south_span 3] [lindex $tier_span 1] open]
} elseif {$below_tier > 0.5 * $dbu} {
  lappend bands [list "gap below tier" [lindex $south_span 3] [lindex $tier_span 1] open]
}
lappend bands [list "tag tier" [lindex $tier_span 1] [lindex $tier_span 3] macro]
if {$above_tier > 5 * $dbu && $below_tier > 5 * $dbu} {
  lappend bands [list "spine, above tier" [lindex $tier_span 3] [lindex $north_span 1] open]
} elseif {$above_tier > 5 * $dbu} {
  lappend bands [list "spine" [lindex $tier_span 3] [lindex $north_span 1] open]
} elseif {$above_tier > 0.5 * $dbu} {
  lappend bands [list "gap above tier" [lindex $tier_span 3] [lindex $north_span 1] open]
}
lappend bands [list "north row" [lindex $north_span 1] $core_uy macro]

# Cuts: spine ends, channel centres of the north row, middle
set cuts [list [list "west end" $west_end]]
set channel_number 0
foreach gap [gaps_of [lindex $data_rows 1]] {
  lappend cuts [list "channel [incr channel_number]" [expr {([lindex $gap 0] + [lindex $gap 1]) / 2}]]
}
lappend cuts [list "middle" [expr {($west_end + $east_end) / 2}]]
lappend cuts [list "east end" $east_end]
set cuts [lsort -integer -index 1 $cuts]

# Supply wires by layer, as boxes widened by the layer's spacing
set supply_boxes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      set space [[$sbox getTechLayer] getSpacing]
      dict lappend supply_boxes $layer [list \
        [expr {[$sbox xMin] - $space}] [expr {[$sbox yMin] - $space}] \
        [expr {[$sbox xMax] + $space}] [expr {[$sbox yMax] + $space}]]
    }
  }
}
if {![dict exists $supply_boxes M2] || ![dict exists $supply_boxes M5]} {
  fail "no supply grid on M2 or M5"
}

# Routing tracks of a layer between from and to, in the given direction, that no supply wire
# covers along the line at position across. With through_macros set, a macro that the line
# crosses blocks the layers that it obstructs.
proc free_tracks {layer direction from to across {through_macros 0}} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  if {$grid eq "NULL"} {
    fail "no track grid on $layer"
  }
  set tracks [expr {$direction eq "horizontal" ? [$grid getGridY] : [$grid getGridX]}]
  set blocked {}
  if {[dict exists $::supply_boxes $layer]} {
    foreach box [dict get $::supply_boxes $layer] {
      lassign $box x0 y0 x1 y1
      if {$direction eq "horizontal" && $x0 <= $across && $across <= $x1} {
        lappend blocked [list $y0 $y1]
      } elseif {$direction eq "vertical" && $y0 <= $across && $across <= $y1} {
        lappend blocked [list $x0 $x1]
      }
    }
  }
  if {$through_macros && [dict exists $::obstructed $layer]} {
    foreach box [concat $::data_boxes $::tag_boxes] {
      lassign $box x0 y0 x1 y1
      if {$direction eq "vertical" && $y0 <= $across && $across <= $y1} {
        lappend blocked [list $x0 $x1]
      } elseif {$direction eq "horizontal" && $x0 <= $across && $across <= $x1} {
        lappend blocked [list $y0 $y1]
      }
    }
  }
  set blocked [lsort -integer -index 0 $blocked]
  set count 0
  set index 0
  set total [llength $blocked]
  foreach track $tracks {
    if {$track < $from || $track > $to} {
      continue
    }
    while {$index < $total && [lindex $blocked $index 1] < $track} {
      incr index
    }
    set covered 0
    for {set i $index} {$i < $total && [lindex $blocked $i 0] <= $track} {incr i} {
      if {[lindex $blocked $i 1] >= $track} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      incr count
    }
  }
  return $count
}

# Pin positions of every signal net
set net_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
      lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
      lappend pins [$inst getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $pins] > 1} {
    lappend net_pins [list [$net getName] $pins [$net getSigType]]
  }
}

# Unit of a pin's instance: the first part of its hierarchical name, or a macro class
proc unit_of {inst} {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x128"} {
    return "data macro"
  }
  if {$master eq "fakeram_256x64"} {
    return "tag macro"
  }
  if {[regexp {^(u_[a-z0-9_]+|g_[a-z_]+)} $name -> unit]} {
    return $unit
  }
  return ""
}

# Units that a net's driver and loads lead to, through up to six levels of unnamed logic
proc trace_units {net toward} {
  set found {}
  set frontier [list $net]
  set seen [dict create [$net getName] 1]
  for {set level 0} {$level < 6 && [llength $frontier] && [llength $found] == 0} {incr level} {
    set next {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        dict set found port 1
      }
      foreach iterm [$current getITerms] {
        set is_output [expr {[$iterm getIoType] eq "OUTPUT"}]
        if {($toward eq "driver") != $is_output} {
          continue
        }
        set inst [$iterm getInst]
        set unit [unit_of $inst]
        if {$unit ne ""} {
          dict set found $unit 1
          continue
        }
        foreach other [$inst getITerms] {
          set other_output [expr {[$other getIoType] eq "OUTPUT"}]
          if {($toward eq "driver") == $other_output} {
            continue
          }
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [$other_net isSpecial]} {
            continue
          }
          if {![dict exists $seen [$other_net getName]]} {
            dict set seen [$other_net getName] 1
            lappend next $other_net
          }
        }
      }
    }
    set frontier $next
  }
  if {![dict size $found]} {
    return "logic"
  }
  return [join [lsort [dict keys $found]] "+"]
}

# Vertical cuts
set out {}
lappend out "Vertical cuts: signals crossing and free horizontal tracks after the supply grid"
lappend out "and the reserve ([join [lmap layer $horizontal {format "%s %.2f" $layer [dict get $reserve $layer]}] ", "])"
lappend out ""
lappend out [format "%-10s %7s  %-18s %7s %7s %7s %7s %7s %6s" cut x_um band signals M2 M4 M6 supply use]
set middle_groups {}
foreach cut $cuts {
  lassign $cut cut_name x
  set counts {}
  foreach band $bands {
    dict set counts [lindex $band 0] 0
  }
  foreach entry $net_pins {
    lassign $entry name pins type
    if {$type eq "CLOCK"} {
      continue
    }
    set west_x ""
    set east_x ""
    foreach pin $pins {
      lassign $pin px py
      if {$px < $x && ($west_x eq "" || $px > $west_x)} {
        set west_x $px
        set west_y $py
      } elseif {$px >= $x && ($east_x eq "" || $px < $east_x)} {
        set east_x $px
        set east_y $py
      }
    }
    if {$west_x eq "" || $east_x eq ""} {
      continue
    }
    set y [expr {($west_y + $east_y) / 2}]
    foreach band $bands {
      lassign $band band_name y0 y1
      if {$y >= $y0 && $y < $y1} {
        dict incr counts $band_name
        break
      }
    }
    if {$cut_name eq "middle"} {
      set net [$block findNet $name]
      set group "[trace_units $net driver] -> [trace_units $net load]"
      dict incr middle_groups $group
    }
  }
  foreach band $bands {
    lassign $band band_name y0 y1 kind
    set supply 0
    set per_layer {}
    foreach layer $horizontal {
      if {$kind eq "macro" && [dict exists $obstructed $layer]} {
        lappend per_layer 0
        continue
      }
      set free [free_tracks $layer horizontal $y0 $y1 $x]
      set usable [expr {int($free * (1.0 - [dict get $reserve $layer]))}]
      lappend per_layer $usable
      incr supply $usable
    }
    set signals [dict get $counts $band_name]
    set use [expr {$supply > 0 ? 100.0 * $signals / $supply : 999.9}]
    lappend out [format "%-10s %7s  %-18s %7d %7d %7d %7d %7d %5.1f%%" \
      $cut_name [um $x] $band_name $signals {*}$per_layer $supply $use]
  }
  lappend out ""
}

# Channels of both rows: signals leaving towards the spine on the vertical layers
lappend out "Channels: signals with a pin in the channel and one beyond its row, and free vertical"
lappend out "tracks at the row's spine edge after the supply grid and the reserve"
lappend out ""
lappend out [format "%-10s %-14s %7s %7s %7s %7s %7s %7s %6s" row channel width_um signals M3 M5 M7 supply use]
foreach row $data_rows row_name {south north} {
  set span [row_span $row]
  lassign $span row_lx row_ly row_ux row_uy
  set mouth [expr {$row_name eq "south" ? $row_uy : $row_ly}]
  set number 0
  foreach gap [gaps_of $row] {
    lassign $gap x0 x1
    incr number
    set signals 0
    foreach entry $net_pins {
      lassign $entry name pins type
      set inside 0
      set beyond 0
      foreach pin $pins {
        lassign $pin px py
        if {$px >= $x0 && $px <= $x1 && $py >= $row_ly && $py <= $row_uy} {
          set inside 1
        } elseif {$py < $row_ly || $py > $row_uy} {
          set beyond 1
        }
      }
      if {$inside && $beyond} {
        incr signals
      }
    }
    set supply 0
    set per_layer {}
    foreach layer $vertical {
      set usable [expr {int([free_tracks $layer vertical $x0 $x1 $mouth] * (1.0 - [dict get $reserve $layer]))}]
      lappend per_layer $usable
      incr supply $usable
    }
    set use [expr {$supply > 0 ? 100.0 * $signals / $supply : 999.9}]
    lappend out [format "%-10s %-14s %7s %7d %7d %7d %7d %7d %5.1f%%" \
      $row_name "channel $number" [um [expr {$x1 - $x0}]] $signals {*}$per_layer $supply $use]
  }
}
lappend out ""

# Tier crossing: where the tier stands on a data row, that row's channels and the tier's own
# channels reach the spine through the tier, on the vertical tracks of the column (the channel
# and its two macros) at the tier's middle
set tier_ly [lindex $tier_span 1]
set tier_uy [lindex $tier_span 3]
set behind ""
if {$tier_ly - [lindex $south_span 3] < 5 * $dbu} {
  set behind [lindex $data_rows 0]
  set beyond_y $tier_uy
} elseif {[lindex $north_span 1] - $tier_uy < 5 * $dbu} {
  set behind [lindex $data_rows 1]
  set beyond_y $tier_ly
}
if {$behind ne ""} {
  set behind_span [row_span $behind]
  set tier_gaps [gaps_of [lindex $tag_rows 0]]
  set middle_y [expr {($tier_ly + $tier_uy) / 2}]
  set macro_width [expr {[lindex $behind 0 2] - [lindex $behind 0 0]}]
  lappend out "Tier crossing: signals from the data row's channel and from the tier channel that"
  lappend out "reach beyond the tier, and free vertical tracks across the tier in the column"
  lappend out ""
  lappend out [format "%-10s %7s %7s %7s %7s %7s %7s %6s" column row_ch tier_ch M3 M5 M7 supply use]
  set number 0
  foreach gap [gaps_of $behind] {
    lassign $gap x0 x1
    incr number
    set row_signals 0
    set tier_signals 0
    foreach entry $net_pins {
      lassign $entry name pins type
      set in_row 0
      set in_tier 0
      set far 0
      foreach pin $pins {
        lassign $pin px py
        set in_x [expr {$px >= $x0 && $px <= $x1}]
        if {$in_x && $py >= [lindex $behind_span 1] && $py <= [lindex $behind_span 3]} {
          set in_row 1
        } elseif {$in_x && $py >= $tier_ly && $py <= $tier_uy} {
          set in_tier 1
        } elseif {($beyond_y == $tier_uy && $py > $tier_uy) || ($beyond_y == $tier_ly && $py < $tier_ly)} {
          set far 1
        }
      }
      if {$far && $in_row} {
        incr row_signals
      } elseif {$far && $in_tier} {
        incr tier_signals
      }
    }
    set supply 0
    set per_layer {}
    foreach layer $vertical {
      set free [free_tracks $layer vertical [expr {$x0 - $macro_width}] [expr {$x1 + $macro_width}] $middle_y 1]
      set usable [expr {int($free * (1.0 - [dict get $reserve $layer]))}]
      lappend per_layer $usable
      incr supply $usable
    }
    set signals [expr {$row_signals + $tier_signals}]
    set use [expr {$supply > 0 ? 100.0 * $signals / $supply : 999.9}]
    lappend out [format "%-10s %7d %7d %7d %7d %7d %7d %5.1f%%" \
      "column $number" $row_signals $tier_signals {*}$per_layer $supply $use]
  }
  lappend out ""
}

# Groups crossing the middle, by the units at either end
lappend out "Signals crossing the middle cut, by the units that drive and load them"
lappend out ""
set ranked [lsort -integer -decreasing -stride 2 -index 1 $middle_groups]
foreach {group count} $ranked {
  lappend out [format "%6d  %s" $count $group]
}

set text [join $out "\n"]
puts $text
if {[info exists ::env(CROSSING_REPORT)]} {
  set channel [open $::env(CROSSING_REPORT) w]
  puts $channel $text
  close $channel
}
