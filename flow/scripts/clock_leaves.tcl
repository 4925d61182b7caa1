# Clock leaf nets whose sinks lie far apart
# The tree builder clusters the few pclk registers into leaves by count, not by distance: in
# runs r29 and r30 one BUFx12 drove six registers spread over 100 um, 107 to 116 ps of clock
# slew at the typical corner, against 60. A leaf net (no tree buffer among its sinks) whose
# sinks span more than split_span um in x or in y is cut at the widest gap between sinks along
# that axis. The far group gets a copy of the leaf buffer on the same parent net, and each
# buffer moves to the middle of its group; the detailed placement after the repairs legalises
# them. The split adds no level to the tree, so the latency changes only by the shorter wire.
proc split_wide_leaves {block split_span} {
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {round($split_span * $dbu)}]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      # Registers, clock gates and the builder's dummy loads are leaf sinks; a tree buffer
      # or a macro makes the net a trunk, which is left alone
      set inst [$iterm getInst]
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[$master isBlock] || [string match BUF* $name]
          || ([string match INV* $name] && ![string match clkload* [$inst getName]])} {
        set sinks {}
        break
      }
      lappend sinks $iterm
    }
    if {$driver eq "" || [llength $sinks] < 2
        || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    # Widest gap along an axis on which the sinks span more than the limit
    set best ""
    set best_gap 0
    foreach axis {0 1} {
      set coords {}
      foreach iterm $sinks {
        lappend coords [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
      }
      set coords [lsort -integer -index 0 $coords]
      if {[lindex $coords end 0] - [lindex $coords 0 0] <= $limit} {
        continue
      }
      for {set i 1} {$i < [llength $coords]} {incr i} {
        set gap [expr {[lindex $coords $i 0] - [lindex $coords [expr {$i - 1}] 0]}]
        if {$gap > $best_gap} {
          set best_gap $gap
          set best [list $i $coords]
        }
      }
    }
    if {$best eq ""} {
      continue
    }
    lassign $best cut coords
    set parent [[$driver findITerm A] getNet]
    set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split"]
    set far_net [odb::dbNet_create $block "[$net getName]_split"]
    $far_net setSigType CLOCK
    [$copy findITerm A] connect $parent
    [$copy findITerm Y] connect $far_net
    set near_group [lrange $coords 0 [expr {$cut - 1}]]
    set far_group [lrange $coords $cut end]
    foreach entry $far_group {
      set iterm [lindex $entry 1]
      $iterm disconnect
      $iterm connect $far_net
    }
    foreach inst [list $driver $copy] group [list $near_group $far_group] {
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        lassign [[[lindex $entry 1] getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $inst setPlacementStatus PLACED
    }
    utl::info FLW 953 "clock net [$net getName] split into [llength $near_group] and\
      [llength $far_group] sinks at a gap of [format %.1f [expr {$best_gap / double($dbu)}]] um"
    incr count
  }
  utl::info FLW 954 "$count clock leaf nets split at a span of $split_span um"
}
