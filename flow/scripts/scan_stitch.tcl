# Scan chains, stitched by location after global placement
# Seven chains take the clk flops and one takes the pclk flops. Each domain's flops are ordered
# by clock gate, and within a gate along horizontal bands in alternate directions, and cut into
# chains of equal length. The second stage of every synchroniser follows its first stage, so a
# first stage feeds only the next flop and no chain ends on one. ASAP7's scan flops have only
# QN, so every chain inverts at each flop.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clk_chains 7
set band [expr {round(10.8 * $dbu)}]

# Clock domain of each scan flop, traced back through clock gates and buffers to a port
proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach input {CLK A} {
      set iterm [$driver findITerm $input]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $root]} {
    utl::error FLW 940 "[$inst getName] is clocked from '$root', not clk or pclk"
  }
  lassign [$inst getLocation] x y
  set gate [[[$inst findITerm CLK] getNet] getName]
  dict lappend domains $root [list $inst [expr {$y / $band}] $x $gate $y]
}

# Order along the bands, then bring each synchroniser's second stage behind its first
proc band_order {entries} {
  set order {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $entries]] {
    lassign $entry inst row x
    dict lappend rows $row [list $inst $x]
  }
  foreach row [lsort -integer [dict keys $rows]] {
    set cells [lsort -integer -index 1 [dict get $rows $row]]
    if {$row % 2} {
      set cells [lreverse $cells]
    }
    foreach cell $cells {
      lappend order [lindex $cell 0]
    }
  }
  return $order
}

# The flow later splits every clock gate's flops into local groups, each on a leaf net of its
# own. Neighbours on a chain that share a leaf net have no skew between them, so each gate's flops
# are chained together, gate after gate, and the shift paths need few hold buffers.
proc gate_order {entries band} {
  set gates {}
  foreach entry $entries {
    dict lappend gates [lindex $entry 3] $entry
  }
  set centres {}
  dict for {gate members} $gates {
    set x 0
    set y 0
    foreach member $members {
      incr x [lindex $member 2]
      incr y [lindex $member 4]
    }
    set count [llength $members]
    lappend centres [list $gate [expr {$y / $count / $band}] [expr {$x / $count}]]
  }
  set order {}
  foreach gate [band_order $centres] {
    lappend order {*}[band_order [dict get $gates $gate]]
  }
  return $order
}

proc pair_synchronisers {order} {
  set block [ord::get_db_block]
  set followers {}
  foreach inst $order {
    set name [$inst getName]
    if {[regexp {^(.*)\.stage1\$} $name -> prefix]} {
      set second ""
      foreach candidate [list "$prefix.stage2\$_DFF_P_" "$prefix.q\$_DFF_P_"] {
        set found [$block findInst $candidate]
        if {$found ne "NULL"} {
          set second $found
        }
      }
      if {$second eq ""} {
        utl::error FLW 941 "no second stage found for $name"
      }
      dict set followers $name $second
    }
  }
  set seconds [dict values $followers]
  set paired {}
  foreach inst $order {
    if {$inst in $seconds} {
      continue
    }
    lappend paired $inst
    if {[dict exists $followers [$inst getName]]} {
      lappend paired [dict get $followers [$inst getName]]
    }
  }
  return $paired
}

proc first_stage {inst} {
  return [regexp {\.stage1\$} [$inst getName]]
}

set clk_order [pair_synchronisers [gate_order [dict get $domains clk] $band]]
set pclk_order [pair_synchronisers [gate_order [dict get $domains pclk] $band]]

# Cut the clk order into chains of equal length, never behind a first stage
set chains {}
set start 0
set total [llength $clk_order]
for {set chain 1} {$chain <= $clk_chains} {incr chain} {
  set end [expr {$chain == $clk_chains ? $total : ($total * $chain) / $clk_chains}]
  while {$end < $total && [first_stage [lindex $clk_order [expr {$end - 1}]]]} {
    incr end
  }
  lappend chains [lrange $clk_order $start [expr {$end - 1}]]
  set start $end
}
lappend chains $pclk_order

# Stitch scan_in[i] through the chain to scan_out[i]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]
set index 0
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 942 "no scan_in or scan_out bit $index"
  }

  set net [$scan_in getNet]
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # The scan output was tied low. It now comes from the last flop through an AND with scan_en,
  # so in functional mode the port stays low and carries no timing path. The gate goes to its
  # pin's x on the core's first row, and legalisation moves it to the nearest free site (into a
  # channel where a macro stands). A chain can end anywhere on the die, and from a gate at the
  # chain's end the wire to the pin is an output port's net that the repairs leave unbuffered
  # (run r26: 436 ps of wire from a gate 290 um from its pin, where setup repair after the tree
  # stopped). From the pin, the long wire is the flop's own net, which they buffer.
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      utl::error FLW 943 "scan_out\[$index\] is driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $out_net
  set pin [$scan_out getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$gate_master getWidth] / 2}]
  set y [[$block getCoreArea] yMin]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  utl::info FLW 944 "scan chain $index: [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
  incr index
}
global_connect
