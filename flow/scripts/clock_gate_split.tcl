# Clock gates split by location
# A gate of the RTL can clock a few hundred flops spread over half the core, and the tree
# builder then drives long leaf wires whose slew and skew miss the clock limits. Each gate's
# flops are split into groups of at most 24 flops and 40 um of half-perimeter by repeated
# halving along the wider side, and every group gets its own copy of the gate (the same clock, enable and test enable) at its centre.
# The copies are ICGx4, because a gate now drives its group directly, as a leaf buffer would.

set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set group_size 24
set group_span [expr {40 * [$block getDbUnitsPerMicron]}]

proc split_group {sinks size span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || ([llength $sinks] <= $size && $width + $height <= $span)} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [[$sink getInst] getLocation] $axis] $sink]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_group [lrange $sorted $half end] $size $span]]
}

proc centre {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] sx sy
    incr x $sx
    incr y $sy
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set copies 0
foreach gate $gates {
  set name [$gate getName]
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    utl::error FLW 955 "clock gate $name drives nothing"
  }
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set clock [[$gate findITerm CLK] getNet]
  set enable [[$gate findITerm ENA] getNet]
  set test_enable [[$gate findITerm SE] getNet]
  $gate swapMaster $gate_master

  set index 0
  foreach group [split_group $sinks $group_size $group_span] {
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $gate_master "${name}_split_$index"]
      [$copy findITerm CLK] connect $clock
      [$copy findITerm ENA] connect $enable
      [$copy findITerm SE] connect $test_enable
      set net [odb::dbNet_create $block "[$gated getName]_split_$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        $sink disconnect
        $sink connect $net
      }
      incr copies
    }
    $copy setLocation {*}[centre $group]
    $copy setPlacementStatus PLACED
    incr index
  }
}
utl::info FLW 956 "[llength $gates] clock gates set to [$gate_master getName], $copies copies added"

# Free-running flops
# The builder also leaves flops spread thinly along the edge channels on long leaf wires.
# They get the same grouping, each group behind a clock buffer at its centre.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set root [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    lappend sinks $iterm
  }
}
set index 0
foreach group [split_group $sinks $group_size $group_span] {
  set buffer [odb::dbInst_create $block $buffer_master "clk_group_buffer_$index"]
  set net [odb::dbNet_create $block "clk_group_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  foreach sink $group {
    $sink disconnect
    $sink connect $net
  }
  $buffer setLocation {*}[centre $group]
  $buffer setPlacementStatus PLACED
  incr index
}
utl::info FLW 957 "[llength $sinks] free-running clk flops put behind $index group buffers"
