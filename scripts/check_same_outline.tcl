# Die, rows, tracks and pins of OUTLINE_DB against OUTLINE_REFERENCE, the base revision's database

foreach variable {OUTLINE_REFERENCE OUTLINE_DB} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    puts "check_same_outline: $variable must name a readable file"
    exit 2
  }
}

proc load_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    puts "check_same_outline: $path holds no design"
    exit 1
  }
  return [$chip getBlock]
}

set reference [load_block $::env(OUTLINE_REFERENCE)]
set block [load_block $::env(OUTLINE_DB)]
set dbu [$block getDbUnitsPerMicron]
set digits [expr {int(ceil(log10($dbu)))}]

proc microns {value} {
  global dbu digits
  return [format %.${digits}f [expr {$value / double($dbu)}]]
}

proc box_text {box} {
  return "([microns [$box xMin]] [microns [$box yMin]]) to ([microns [$box xMax]] [microns [$box yMax]])"
}

# Outline items of one block, each a dict from key to description
proc outline {block} {
  set items {}

  set rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set rows "[microns $x] [microns $y]" \
      "[[$row getSite] getName] [$row getOrient] [$row getSiteCount] sites at [microns [$row getSpacing]] [$row getDirection]"
  }
  dict set items rows $rows

  set tracks {}
  foreach grid [$block getTrackGrids] {
    set patterns {}
    for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
      lappend patterns "X [$grid getGridPatternX $i]"
    }
    for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
      lappend patterns "Y [$grid getGridPatternY $i]"
    }
    dict set tracks [[$grid getTechLayer] getName] [join [lsort $patterns] {, }]
  }
  dict set items tracks $tracks

  # A pin is its direction and every shape of every one of its pins, in any order
  set pins {}
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes "[[$box getTechLayer] getName] [box_text $box]"
      }
    }
    if {![llength $shapes]} {
      set shapes {unplaced}
    }
    dict set pins [$bterm getName] "[$bterm getIoType] [join [lsort $shapes] {, }]"
  }
  dict set items pins $pins
  return $items
}

set rows {}
set misses 0
set differences {}
proc result {name measured wanted faults} {
  upvar rows rows misses misses differences differences
  set pass [expr {![llength $faults]}]
  if {!$pass} {
    incr misses
    set shown [lrange $faults 0 9]
    if {[llength $faults] > 10} {
      lappend shown "... [expr {[llength $faults] - 10}] more"
    }
    lappend differences "$name:" {*}[lmap fault $shown {string cat "  " $fault}]
  }
  lappend rows [list $name $measured $wanted [expr {$pass ? "pass" : "MISS"}]]
}

# Keyed items compared both ways
proc compare {noun here there} {
  set faults {}
  foreach key [lsort -dictionary [dict keys $there]] {
    if {![dict exists $here $key]} {
      lappend faults "$noun $key missing: [dict get $there $key]"
    } elseif {[dict get $here $key] ne [dict get $there $key]} {
      lappend faults "$noun $key: [dict get $here $key], reference [dict get $there $key]"
    }
  }
  foreach key [lsort -dictionary [dict keys $here]] {
    if {![dict exists $there $key]} {
      lappend faults "$noun $key not in the reference: [dict get $here $key]"
    }
  }
  return $faults
}

# Units
set reference_dbu [$reference getDbUnitsPerMicron]
set faults {}
if {$dbu != $reference_dbu} {
  lappend faults "$dbu units a micron against $reference_dbu"
}
result "database units" "$dbu a micron" "$reference_dbu a micron" $faults
if {[llength $faults]} {
  puts "check_same_outline: the databases use different units, nothing else is compared"
  exit 1
}

# Die and core
foreach {name getter} {"die area" getDieArea "core area" getCoreArea} {
  set here [box_text [$block $getter]]
  set there [box_text [$reference $getter]]
  result $name $here $there [expr {$here eq $there ? {} : [list "$here, reference $there"]}]
}

# Rows, tracks and pins
set here [outline $block]
set there [outline $reference]
foreach {name noun unit} {rows "row at" rows tracks "tracks on" layers pins "pin" pins} {
  set faults [compare $noun [dict get $here $name] [dict get $there $name]]
  result $name "[dict size [dict get $here $name]] $unit" "[dict size [dict get $there $name]] $unit" $faults
}

# Report
puts "reference  $::env(OUTLINE_REFERENCE)"
puts "database   $::env(OUTLINE_DB)"
puts [format "%-16s %-48s %-48s %s" item database reference verdict]
foreach row $rows {
  puts [format "%-16s %-48s %-48s %s" {*}$row]
}
foreach line $differences {
  puts $line
}
if {$misses} {
  puts "check_same_outline: $misses of [llength $rows] items differ"
  exit 1
}
puts "check_same_outline: outline, rows, tracks and pins as in the reference"
