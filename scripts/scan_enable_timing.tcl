# Setup and hold bounds of scan_en at every endpoint that it reaches, at one corner
# Reads SCAN_EN_DB with the Liberty files of one corner (SCAN_EN_LIBS) and the flow's SDC
# (SCAN_EN_SDC), with SCAN_EN_SPEF when given and placement estimates otherwise. Fails when an
# endpoint in scan_en's fanout has no setup or no hold path from it, and, with
# SCAN_EN_SLACK = 1, when a slack is negative. SCAN_EN_TREE = 1 times a database whose clock
# trees are built.

foreach variable {SCAN_EN_DB SCAN_EN_LIBS SCAN_EN_SDC SCAN_EN_RC SCAN_EN_CORNER} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "scan_enable_timing: $variable is not set"
    exit 2
  }
}
set judge_slack [expr {[info exists ::env(SCAN_EN_SLACK)] && $::env(SCAN_EN_SLACK) eq "1"}]
set tree [expr {[info exists ::env(SCAN_EN_TREE)] && $::env(SCAN_EN_TREE) eq "1"}]

foreach lib $::env(SCAN_EN_LIBS) {
  read_liberty $lib
}
read_db $::env(SCAN_EN_DB)
set ::clock_tree_built $tree
read_sdc $::env(SCAN_EN_SDC)
if {$tree} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(SCAN_EN_SPEF)] && $::env(SCAN_EN_SPEF) ne ""} {
  read_spef $::env(SCAN_EN_SPEF)
  set parasitics "extracted"
} else {
  source $::env(SCAN_EN_RC)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
set corner $::env(SCAN_EN_CORNER)

# Endpoints that scan_en reaches, by the clock that captures them
set endpoints {}
foreach pin [sta::get_fanout -from [get_ports scan_en] -endpoints_only -flat] {
  dict set endpoints [get_full_name $pin] 1
}
if {![dict size $endpoints]} {
  puts "scan_enable_timing: scan_en reaches no endpoint"
  exit 1
}

# Worst path from scan_en to each endpoint, for setup and for hold
proc worst_paths {delay} {
  set found {}
  foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $delay \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set name [get_full_name [$path pin]]
    set slack [$path slack]
    set target [$path target_clk]
    set clock [expr {$target eq "NULL" ? "none" : [get_name $target]}]
    if {![dict exists $found $name] || $slack < [lindex [dict get $found $name] 0]} {
      dict set found $name [list $slack $clock]
    }
  }
  return $found
}

# Clocks at the clock pins of an endpoint's cell, for the list of endpoints without a path
proc endpoint_clocks {name} {
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    return "port"
  }
  set clocks {}
  foreach pin [get_pins -of_objects [get_cells -of_objects $pins]] {
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_name $clock]
    }
  }
  return [join [lsort -unique $clocks] " "]
}

set failures 0
puts [format "scan_en timing at %s (%s), %d endpoints" $corner $parasitics [dict size $endpoints]]
puts [format "%-6s %-6s %9s %12s %10s" check clock endpoints "worst (ps)" negative]
foreach delay {max min} check {setup hold} {
  set paths [worst_paths $delay]
  set by_clock {}
  foreach {name entry} $paths {
    lassign $entry slack clock
    if {![dict exists $endpoints $name]} continue
    dict update by_clock $clock counts {
      if {![info exists counts]} {
        set counts [list 0 $slack 0]
      }
      lassign $counts count worst negative
      set counts [list [incr count] [expr {min($worst, $slack)}] [expr {$negative + ($slack < 0)}]]
    }
  }
  foreach clock [lsort [dict keys $by_clock]] {
    lassign [dict get $by_clock $clock] count worst negative
    puts [format "%-6s %-6s %9d %12.1f %10d" $check $clock $count [expr {$worst * 1e12}] $negative]
    if {$judge_slack && $negative} {
      incr failures
    }
  }

  # Endpoints without a path: cut by an exception or left unconstrained
  set missing {}
  foreach name [dict keys $endpoints] {
    if {![dict exists $paths $name]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    incr failures
    puts [format "%s: %d endpoints have no path from scan_en, for example" $check [llength $missing]]
    foreach name [lrange [lsort $missing] 0 9] {
      puts "  $name ([endpoint_clocks $name])"
    }
  }
}
if {!$judge_slack} {
  puts "slack not judged (SCAN_EN_SLACK is not 1)"
}

if {$failures} {
  puts "scan_enable_timing: $corner FAIL"
  exit 1
}
puts "scan_enable_timing: $corner pass"
