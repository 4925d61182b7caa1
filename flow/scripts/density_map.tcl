# Standard-cell density on a coarse grid of a placed Hemipode-VDC database
#
# openroad -exit -no_init -no_splash flow/scripts/density_map.tcl, with DENSITY_DB naming the
# .odb, and optionally DENSITY_BIN (square side in um, default 10) and DENSITY_ROWS ("LOW HIGH",
# the y range in um to print, default the core).
#
# Each standard cell's area (taps and fillers left out) goes to the square that holds its
# centre; a square's figure is that area over the square's area, macros not taken off, so it
# reads as the local utilisation only where no macro lies. The pin count of each square
# follows. The script stops when the database is missing, holds a standard cell that is not placed, or
# holds none.

if {![info exists ::env(DENSITY_DB)] || ![file exists $::env(DENSITY_DB)]} {
  puts stderr "density map: no database (DENSITY_DB)"
  exit 1
}
read_db $::env(DENSITY_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set step [expr {[info exists ::env(DENSITY_BIN)] ? double($::env(DENSITY_BIN)) : 10.0}]
set core [$block getCoreArea]
set low [expr {[$core yMin] / double($dbu)}]
set high [expr {[$core yMax] / double($dbu)}]
if {[info exists ::env(DENSITY_ROWS)]} {
  lassign $::env(DENSITY_ROWS) low high
}
set columns [expr {int(ceil([$core xMax] / double($dbu) / $step))}]
set cells 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  set key "[expr {int(([$box xMin] + [$box xMax]) / 2.0 / $dbu / $step)}],[expr {int(([$box yMin] + [$box yMax]) / 2.0 / $dbu / $step)}]"
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {![info exists cell_area($key)]} {
    set cell_area($key) 0.0
    set pins($key) 0
  }
  set cell_area($key) [expr {$cell_area($key) + $area}]
  incr pins($key) [llength [$inst getITerms]]
  incr cells
}
if {$unplaced > 0} {
  puts stderr "density map: $unplaced standard cells not placed in $::env(DENSITY_DB)"
  exit 1
}
if {$cells == 0} {
  puts stderr "density map: no standard cell in $::env(DENSITY_DB)"
  exit 1
}
puts "$cells standard cells in $::env(DENSITY_DB)"
foreach {title table format} {
  "cell area as % of each" cell_area " %4.0f"
  "pins in each" pins " %5d"
} {
  puts "\n$title [format %g $step] um square, north at the top, x from 0 um"
  for {set row [expr {int($high / $step)}]} {$row >= int($low / $step)} {incr row -1} {
    set line [format "%6.0f" [expr {$row * $step}]]
    for {set column 0} {$column < $columns} {incr column} {
      set key "$column,$row"
      if {![info exists ${table}($key)]} {
        append line [string repeat " " [expr {[string length [format $format 0]] - 1}]] "."
      } elseif {$table eq "cell_area"} {
        append line [format $format [expr {100.0 * $cell_area($key) / ($step * $step)}]]
      } else {
        append line [format $format $pins($key)]
      }
    }
    puts $line
  }
}
