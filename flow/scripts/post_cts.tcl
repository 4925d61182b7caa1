# After the clock tree: SRAM clock pins, constraints with the built tree, timing repair
set block [ord::get_db_block]

# Tree nets that feed clk clock gates
# Such a net leads back to the clk port through buffers only, and there is one near every macro.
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

set gate_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {[from_clk_port $net]} {
      lassign [$inst getLocation] x y
      lappend gate_nets [list $net $x $y]
    }
  }
}

# SRAM clock pins
# Each macro gets a BUFx4 beside the nearest clock gate, on that gate's clock net, so it is
# clocked with the flops around it (within about 40 ps of their mean) and its 25 fF clock pin
# stays off the tree. Clocking the macros earlier would ease their 55 ps input hold, but the
# store data paths into the macros are among the longest, so they keep the register timing.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set index 0
dict for {name clock} $::sram_clocks {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach candidate $gate_nets {
    lassign $candidate net gx gy
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 951 "no clock gate on the clk tree found for $name"
  }
  lassign $best net gx gy
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  set sram_net [odb::dbNet_create $block "sram_clock_$index"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  $buffer setLocation $gx $gy
  $buffer setPlacementStatus PLACED
  incr index
}
utl::info FLW 952 "$index SRAM clock pins joined to the clk tree through their own buffers"

# Clock leaf nets spread over more than 40 um get a second buffer (clock_leaves.tcl)
source [file join [file dirname [info script]] clock_leaves.tcl]
split_wide_leaves $block 40

# Constraints with the built tree
# Port delays now count from the registers' mean clock arrival
set ::clock_tree_built 1
source $::env(HEMIPODE_SDC)
estimate_parasitics -placement
report_clock_skew

# Slew, capacitance and fanout, then setup and hold
# scan_en reaches every scan flop and clock gate. It was a constant during placement, so it is
# buffered only here, where flow.sdc leaves it free.
repair_design_helper
repair_timing_helper
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
if {[catch {detailed_placement} message]} {
  write_db $::env(RESULTS_DIR)/4_1_cts_dpl_failed.odb
  error $message
}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
