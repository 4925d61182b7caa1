# Useful skew in the ECO stage (eco.tcl)
# A flop whose setup the repair leaves failing gets a buffer on its clock pin, so that it captures
# later, where the paths that it launches and the hold at its data pin can give that time. On r33
# the last such endpoints were u_miss.pick's flops, which capture the fill beat from the
# mem_fill_beat port through 14 gates: their clock arrived 75 ps before the tree's mean, their
# own launch paths had over 400 ps to spare and their data-pin hold over 80 ps (global route
# estimates of r37's database, which equals r33's).
#
# eco_skew master spare rounds margin late prefix: up to `rounds` buffers of cell `master` in
# series before each failing flop's clock pin, one a round, while the flop's worst setup slack
# as a launch and its worst hold slack at the data pin both stay above `spare` (in ps) before
# the buffer, and its clock arrives no later than `late` (in ps) after the mean arrival of the
# clock's registers. The last holds a port register (scripts/clock_report.tcl counts every
# register behind a port, the pick flops among them) within `late` and one buffer's delay after
# the mean, where the limit is 5% of the period (55.6 ps). A flop whose clock already comes
# through such a buffer, of this call or of an earlier ECO round (a cell named eco_skew_*), gets
# another while its setup slack stays under `margin` (in ps), since the routed result reads its
# setup worse than the estimate before the route: r42e's u_miss.pick[7], buffered in the step's
# first pass, read +1.5 ps in its second (the same step's log in r43e) and so took no second
# buffer, and sign-off read -1.6 ps on the routed result (run s6). Other flops get a buffer only
# while they fail. The scan input's hold is left to the hold repair that follows. The buffers
# are named prefix1, prefix2 and so on. Returns the buffers inserted.

proc eco_slack {paths} {
  set worst ""
  foreach path $paths {
    set slack [$path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Mean clock arrival at the registers of a clock, macros and clock gates left out, as
# scripts/clock_report.tcl takes it
proc eco_mean_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || [string match fakeram* $master]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late ne "" && $early ne ""} {
      set sum [expr {$sum + ($late + $early) / 2.0}]
      incr count
    }
  }
  if {!$count} {
    utl::error FLW 975 "ECO skew: no register clock arrival for $clock"
  }
  return [expr {$sum / $count}]
}

# Whether a flop's clock pin is driven by an earlier skew buffer
proc eco_skew_buffered {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match eco_skew_* [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

proc eco_skew {master spare rounds margin late prefix} {
  set spare_s [expr {$spare * 1e-12}]
  set inserted 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set flops {}
    foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 \
                    -endpoint_path_count 1] {
      set pin [[$path vertex] pin]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [[$iterm getMTerm] getName] ne "D"} {
        continue
      }
      set inst [$iterm getInst]
      set clock [$inst findITerm CLK]
      if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
      }
      if {[$path slack] >= 0 && ![eco_skew_buffered $inst]} {
        continue
      }
      lappend flops [list $inst $pin [$path slack]]
    }
    set count 0
    set means [dict create]
    foreach entry $flops {
      lassign $entry inst data_pin slack
      set cell [get_cells -of_objects $data_pin]
      set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
      set clocks [get_property $clock_pin clocks]
      if {[llength $clocks] != 1} {
        continue
      }
      set clock [get_full_name $clocks]
      if {![dict exists $means $clock]} {
        dict set means $clock [eco_mean_arrival $clock]
      }
      set arrival [expr {([get_property $clock_pin arrival_max_rise]
                          + [get_property $clock_pin arrival_min_rise]) / 2.0}]
      set early [expr {[dict get $means $clock] - $arrival}]
      if {$early < -$late} {
        utl::info FLW 972 "ECO skew: [$inst getName] left at [sta::format_time $slack 1] ps\
          (clock [format %.1f $early] ps before the mean)"
        continue
      }
      set launch [eco_slack [find_timing_paths -path_delay max -from $clock_pin \
                               -group_path_count 1 -endpoint_path_count 1]]
      set hold [eco_slack [find_timing_paths -path_delay min -to $data_pin \
                             -group_path_count 1 -endpoint_path_count 1]]
      if {$launch eq "" || $hold eq "" || $launch < $spare_s || $hold < $spare_s} {
        utl::info FLW 973 "ECO skew: [$inst getName] left at [sta::format_time $slack 1] ps\
          (launch slack [sta::format_time $launch 1], hold [sta::format_time $hold 1])"
        continue
      }
      set net [[$inst findITerm CLK] getNet]
      set name $prefix[incr inserted]
      # Without -location: with it the command asked the detailed placer for a legal site and
      # stopped on a floating-point exception (dpl::Opendp::pointOffMacro) on r37's global
      # route database. The buffer goes on the flop's site, and the stage's detailed placement
      # legalises it with the other new cells.
      set result [insert_buffer -buffer_cell $master -net [get_nets [$net getName]] \
                    -load_pins $clock_pin -buffer_name $name -net_name ${name}_clk]
      # The command makes the names unique with a number of its own and returns the instance
      set buffer NULL
      if {$result ne ""} {
        set name [get_full_name $result]
        set buffer [[ord::get_db_block] findInst $name]
      }
      if {$buffer eq "NULL"} {
        utl::error FLW 976 "ECO skew: no buffer was inserted before [$inst getName]'s clock"
      }
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      [[$buffer findITerm Y] getNet] setSigType CLOCK
      incr count
      utl::info FLW 974 "ECO skew: $name before [$inst getName]'s clock (round $round, setup\
        [sta::format_time $slack 1] ps, launch slack [sta::format_time $launch 1],\
        hold [sta::format_time $hold 1], clock [format %.1f $early] ps before the mean)"
    }
    if {!$count} {
      break
    }
  }
  return $inserted
}
