# Floorplan DEF of the base revision (BASE_DB): die, rows, tracks and placed signal pins

foreach variable {BASE_DB BASE_FLOORPLAN_DEF} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    utl::error FLW 970 "$variable is not set"
  }
}
if {![file readable $::env(BASE_DB)]} {
  utl::error FLW 971 "base database $::env(BASE_DB) not found"
}
read_db $::env(BASE_DB)
set block [ord::get_db_block]

# DEF names of the database orientations
set orients {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}

set lines {}
lappend lines "VERSION 5.8 ;" "DIVIDERCHAR \"/\" ;" "BUSBITCHARS \"\[\]\" ;"
lappend lines "DESIGN [$block getName] ;" "UNITS DISTANCE MICRONS [$block getDefUnits] ;"
set die [$block getDieArea]
lappend lines "DIEAREA ( [$die xMin] [$die yMin] ) ( [$die xMax] [$die yMax] ) ;"

# Rows as they stand in the base, already cut around the macros
set rows [$block getRows]
if {![llength $rows]} {
  utl::error FLW 972 "base database has no rows"
}
foreach row $rows {
  lassign [$row getOrigin] x y
  set count [$row getSiteCount]
  set spacing [$row getSpacing]
  if {[$row getDirection] eq "HORIZONTAL"} {
    set repeat "DO $count BY 1 STEP $spacing 0"
  } else {
    set repeat "DO 1 BY $count STEP 0 $spacing"
  }
  lappend lines "ROW [$row getName] [[$row getSite] getName] $x $y [dict get $orients [$row getOrient]] $repeat ;"
}

# Tracks
foreach grid [$block getTrackGrids] {
  set layer [[$grid getTechLayer] getName]
  for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
    lassign [$grid getGridPatternX $i] origin count step
    lappend lines "TRACKS X $origin DO $count STEP $step LAYER $layer ;"
  }
  for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
    lassign [$grid getGridPatternY $i] origin count step
    lappend lines "TRACKS Y $origin DO $count STEP $step LAYER $layer ;"
  }
}

# Signal pins
# The supply pins are left out, because the final revision's own grid makes them again. Each
# shape is written about its box centre, which becomes the pin's placement point.
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pin "- $name + NET [[$bterm getNet] getName] + DIRECTION [$bterm getIoType] + USE [$bterm getSigType]"
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    utl::error FLW 973 "pin $name has no shape in the base"
  }
  foreach bpin $bpins {
    set status [$bpin getPlacementStatus]
    if {$status in {NONE UNPLACED}} {
      utl::error FLW 974 "pin $name is not placed in the base"
    }
    set status [expr {$status in {PLACED COVER} ? $status : "FIXED"}]
    set boxes [$bpin getBoxes]
    set first [lindex $boxes 0]
    set cx [expr {([$first xMin] + [$first xMax]) / 2}]
    set cy [expr {([$first yMin] + [$first yMax]) / 2}]
    append pin "\n  + PORT"
    foreach box $boxes {
      set lx [expr {[$box xMin] - $cx}]
      set ly [expr {[$box yMin] - $cy}]
      set ux [expr {[$box xMax] - $cx}]
      set uy [expr {[$box yMax] - $cy}]
      append pin "\n    + LAYER [[$box getTechLayer] getName] ( $lx $ly ) ( $ux $uy )"
    }
    append pin "\n    + $status ( $cx $cy ) N"
  }
  lappend pins "$pin ;"
}
lappend lines "PINS [llength $pins] ;" {*}$pins "END PINS" "END DESIGN"

file mkdir [file dirname $::env(BASE_FLOORPLAN_DEF)]
set out [open $::env(BASE_FLOORPLAN_DEF) w]
puts $out [join $lines "\n"]
close $out
utl::info FLW 975 "[llength $rows] rows and [llength $pins] pins of $::env(BASE_DB) written to $::env(BASE_FLOORPLAN_DEF)"
