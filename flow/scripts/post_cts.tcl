# After the clock tree: SRAM clock pins, constraints with the built tree, timing repair
set block [ord::get_db_block]

# Leaf buffers of the free-running clk tree
# A leaf drives scan flops, and its input leads back to the clk port through buffers only, so
# neither a clock gate nor the pclk tree can take a macro.
proc from_clk_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} {
          return 0
        }
        set next [[$driver findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  set drives_flops 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set drives_flops 1
      break
    }
  }
  set input [[$inst findITerm A] getNet]
  if {$drives_flops && [from_clk_port $input]} {
    set box [$inst getBBox]
    lappend leaves [list $inst $input [$box xMin] [$box yMin]]
  }
}

# SRAM clock pins
# Each macro joins the net that feeds the leaf buffer nearest its clock pin, so its clock comes
# one buffer ahead of the registers around it. That opens the macros' 55 ps input hold window
# without delay cells, and costs the S1 paths into the macros the same few tens of ps.
dict for {name clock} $::sram_clocks {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf buffer input lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 951 "no leaf buffer of the clock tree found for $name"
  }
  $pin connect [lindex $best 1]
}
utl::info FLW 952 "[dict size $::sram_clocks] SRAM clock pins joined to the register tree"

# Constraints with the built tree
# Port delays now count from the registers' mean clock arrival
set ::clock_tree_built 1
source $::env(HEMIPODE_SDC)
estimate_parasitics -placement
report_clock_skew

# Setup and hold repair, then legalisation
repair_timing_helper
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
