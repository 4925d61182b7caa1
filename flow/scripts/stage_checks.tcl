# Checks that stop the flow: illegal macros, open supplies, unconstrained endpoints

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db] getTech]
  set step [$grid getManufacturingGrid]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "$name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $step || [$box yMin] % $step} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [lindex $other 1]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [lindex $other 0]"
      }
    }
    lappend macros [list $name $box]
  }
  if {[llength $macros] != 24} {
    lappend faults "[llength $macros] macros instead of 24"
  }
  foreach fault $faults {
    utl::warn FLW 930 $fault
  }
  if {[llength $faults]} {
    utl::error FLW 931 "[llength $faults] illegal macro placements"
  }
  utl::info FLW 932 "[llength $macros] macros legal"
}

proc check_supplies {floorplanning} {
  set block [ord::get_db_block]

  # Cells added since the grid was built join their supplies by the grid's own rules
  global_connect
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        incr open
        if {$open <= 10} {
          utl::warn FLW 933 "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
        }
      }
    }
  }
  if {$open} {
    utl::error FLW 934 "$open supply pins left open"
  }

  # M8 and M9 carry no resistance in the platform, which stops the grid analysis
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  foreach net {VDD VSS} {
    if {$floorplanning} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
  utl::info FLW 935 "supply pins connected and both grids whole"
}

proc check_constrained {} {
  sta::redirect_string_begin
  check_setup -verbose
  set text [string trim [sta::redirect_string_end]]
  if {$text ne ""} {
    puts $text
    utl::error FLW 936 "timing setup is not clean"
  }
  utl::info FLW 937 "every endpoint constrained"
}
