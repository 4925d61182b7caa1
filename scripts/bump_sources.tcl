# Feed points of the package bump model, as the [power] table of the sign-off configuration
# VDD bumps sit on a 50 um grid from (25, 25) um of the die, VSS bumps on the same grid offset by
# 25 um in both directions. Every M9 strap segment of a bump's net under its 16 um pad gives one
# feed point, at the middle of the overlap.
read_db $::env(BUMP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch [expr {50 * $dbu}]
set half_pad [expr {8 * $dbu}]

set lines {}
foreach {net_name offset} {VDD 25 VSS 50} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts stderr "bump_sources: no net $net_name"
    exit 1
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $straps]} {
    puts stderr "bump_sources: $net_name has no M9 strap"
    exit 1
  }
  set points {}
  for {set x [expr {$offset * $dbu}]} {$x <= [$die xMax]} {incr x $pitch} {
    for {set y [expr {$offset * $dbu}]} {$y <= [$die yMax]} {incr y $pitch} {
      foreach strap $straps {
        lassign $strap lx ly ux uy
        set ox0 [expr {max($lx, $x - $half_pad)}]
        set ox1 [expr {min($ux, $x + $half_pad)}]
        set oy0 [expr {max($ly, $y - $half_pad)}]
        set oy1 [expr {min($uy, $y + $half_pad)}]
        if {$ox0 < $ox1 && $oy0 < $oy1} {
          lappend points [format {["M9", %.3f, %.3f]} [expr {($ox0 + $ox1) / 2.0 / $dbu}] [expr {($oy0 + $oy1) / 2.0 / $dbu}]]
        }
      }
    }
  }
  if {![llength $points]} {
    puts stderr "bump_sources: no $net_name bump pad lies over an M9 strap"
    exit 1
  }
  lappend lines "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
}
puts [join $lines "\n"]
