# Clock insertion, skew and port register arrival of one corner
# Reads CLOCK_DB with the Liberty files of one corner (CLOCK_LIBS), the functional SDC with the
# tree built, and CLOCK_SPEF when given (placement estimates otherwise). Fails when a clock has
# no tree, when a port register lies more than 5% of its period from the mean arrival, or at
# the typical corner when a register clock pin's slew exceeds CLOCK_MAX_SLEW_PS.

foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $::env(CLOCK_RC)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set corner $::env(CLOCK_CORNER)
set failures 0

# Ports whose registers keep to the mean arrival, by clock
set port_groups {
  clk {ls0_* ls1_* plb_req_* plb_fill_* mem_*}
  pclk {apb_*}
}

proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}

proc port_registers {patterns} {
  set inputs [get_ports -quiet -filter {direction == input} $patterns]
  set outputs [get_ports -quiet -filter {direction == output} $patterns]
  set names {}
  if {[llength $inputs]} {
    foreach cell [get_fanout -from $inputs -endpoints_only -only_cells -flat] {
      dict set names [get_full_name $cell] 1
    }
  }
  if {[llength $outputs]} {
    foreach cell [get_fanin -to $outputs -startpoints_only -only_cells -flat] {
      dict set names [get_full_name $cell] 1
    }
  }
  return [dict keys $names]
}

set block [ord::get_db_block]
set clock_buffers 0
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    incr clock_buffers
  }
}

puts [format "%-6s %-6s %8s %9s %9s %9s %9s %10s %12s %11s" Corner Clock Sinks "Min ps" "Mean ps" "Max ps" "Skew ps" "Slew ps" "Port regs" "Port off ps"]
foreach clock {clk pclk} {
  set period [get_property [get_clocks $clock] period]
  set arrivals {}
  set worst_slew 0
  set worst_slew_pin ""
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master] || [string match fakeram* $master]} {
      continue
    }
    set time [arrival $pin]
    if {$time eq ""} {
      puts "clock_report: no clock arrival at [get_full_name $pin]"
      incr failures
      continue
    }
    dict set arrivals [get_full_name $cell] $time
    set slew [get_property $pin slew_max_rise]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin [get_full_name $pin]
    }
  }
  if {![dict size $arrivals]} {
    puts "clock_report: $clock reaches no register"
    incr failures
    continue
  }
  set times [dict values $arrivals]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

  set off 0
  set count 0
  set worst_register ""
  foreach name [port_registers [dict get $port_groups $clock]] {
    if {![dict exists $arrivals $name]} {
      continue
    }
    incr count
    set distance [expr {abs([dict get $arrivals $name] - $mean)}]
    if {$distance > $off} {
      set off $distance
      set worst_register $name
    }
  }
  puts [format "%-6s %-6s %8d %9.1f %9.1f %9.1f %9.1f %10.1f %12d %11.1f" $corner $clock [dict size $arrivals] $low $mean $high [expr {$high - $low}] $worst_slew $count $off]

  puts "       worst clock pin slew at $worst_slew_pin"
  if {!$clock_buffers || $high == 0} {
    puts "clock_report: $clock has no clock tree"
    incr failures
  }
  if {!$count} {
    puts "clock_report: no port register found for $clock"
    incr failures
  }
  if {$off > 0.05 * $period} {
    puts "clock_report: $clock port register $worst_register lies [format %.1f $off] ps from the mean, more than 5% of the period"
    incr failures
  }
  if {$corner eq "typical" && $worst_slew > $::env(CLOCK_MAX_SLEW_PS)} {
    puts "clock_report: $clock pin slew [format %.1f $worst_slew] ps at the typical corner, above $::env(CLOCK_MAX_SLEW_PS) ps"
    incr failures
  }
}

# SRAM clock arrival against the register mean
set macro_times {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [get_pins "[$inst getName]/clk"]
    if {![llength [get_property $pin clocks]]} {
      puts "clock_report: [$inst getName] has no clock"
      incr failures
      continue
    }
    lappend macro_times [arrival $pin]
  }
}
if {[llength $macro_times]} {
  puts [format "%-6s SRAM clocks: %d, %.1f to %.1f ps" $corner [llength $macro_times] [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
} else {
  puts "clock_report: no SRAM clock arrival"
  incr failures
}

if {$failures} {
  puts "clock_report: $corner FAIL ($failures)"
  exit 1
}
puts "clock_report: $corner pass"
exit 0
