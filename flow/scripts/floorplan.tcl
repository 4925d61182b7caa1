# Floorplan of Hemipode-VDC: macro rows, keep-outs, pins and scan flops

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]

# Macros by instance name
# Names may carry escaped brackets (g_data_way\[0\]), so the patterns allow a backslash.
set data_macros {}
set tag_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x128"} {
    if {![regexp {g_data_way\\?\[(\d+)\\?\]\.u_data_way\.g_bank\\?\[(\d+)\\?\]\.u_sram\.u_macro$} $name -> way bank]} {
      utl::error FLW 901 "data macro $name does not follow g_data_way\[w\].u_data_way.g_bank\[b\]"
    }
    dict set data_macros $way $bank $inst
  } elseif {$master eq "fakeram_256x64"} {
    if {![regexp {g_tag_port\\?\[(\d+)\\?\]\.g_tag_way\\?\[(\d+)\\?\]\.u_tag_way\.u_sram\.u_macro$} $name -> port way]} {
      utl::error FLW 902 "tag macro $name does not follow g_tag_port\[p\].g_tag_way\[w\]"
    }
    dict set tag_macros $port $way $inst
  } elseif {[[$inst getMaster] isBlock]} {
    utl::error FLW 903 "unexpected macro $name ($master)"
  }
}
foreach way {0 1 2 3} {
  foreach bank {0 1 2 3} {
    if {![dict exists $data_macros $way $bank]} {
      utl::error FLW 904 "data macro of way $way bank $bank not found"
    }
  }
}
foreach port {0 1} {
  foreach way {0 1 2 3} {
    if {![dict exists $tag_macros $port $way]} {
      utl::error FLW 905 "tag macro of port $port way $way not found"
    }
  }
}

# Macro rows
# Each row holds eight macros west to east in back-to-back pairs, R0 with its pins to the
# west and MY with its pins to the east, so every pin edge faces one of five channels: the
# west and east ones as set, and three equal interior ones.
# North: way 0 then way 1, banks 0 to 3. South: ways 2 and 3. Tag tier across the middle of
# the spine: port 0 ways 0 to 3 in the west half, port 1 in the east half.
set data_master [[ord::get_db] findMaster fakeram_256x128]
set tag_master [[ord::get_db] findMaster fakeram_256x64]
set macro_width [expr {[$data_master getWidth] / double($dbu)}]
set data_height [expr {[$data_master getHeight] / double($dbu)}]
set tag_height [expr {[$tag_master getHeight] / double($dbu)}]
set west_channel $::env(HEMIPODE_WEST_CHANNEL)
set east_channel $::env(HEMIPODE_EAST_CHANNEL)
set channel [expr {($core_ux - $core_lx - 8 * $macro_width - $west_channel - $east_channel) / 3.0}]
if {$channel < 6.0} {
  utl::error FLW 906 "core is too narrow for the macro rows (channel [format %.2f $channel] um)"
}
set spine_ly [expr {$core_ly + $data_height}]
set spine_uy [expr {$core_uy - $data_height}]
set tag_y [expr {($spine_ly + $spine_uy - $tag_height) / 2.0}]

set north {}
set south {}
set tags {}
foreach bank {0 1 2 3} {
  lappend north [dict get $data_macros 0 $bank]
  lappend south [dict get $data_macros 2 $bank]
  lappend tags [dict get $tag_macros 0 $bank]
}
foreach bank {0 1 2 3} {
  lappend north [dict get $data_macros 1 $bank]
  lappend south [dict get $data_macros 3 $bank]
  lappend tags [dict get $tag_macros 1 $bank]
}

# place_macro lifts a macro onto the M4 track step, so that its pins sit on tracks. The
# north row is rounded down to that step beforehand, to stay inside the core.
set track_step [lindex [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridPatternY 0] 2]
set track_step [expr {$track_step / double($dbu)}]
set north_y [expr {floor(($core_uy - $data_height) / $track_step) * $track_step}]
set tag_y [expr {round($tag_y / $track_step) * $track_step}]
foreach row [list $north $south $tags] y [list $north_y $core_ly $tag_y] {
  for {set slot 0} {$slot < 8} {incr slot} {
    set pair [expr {$slot / 2}]
    set x [expr {$core_lx + $west_channel + $pair * (2 * $macro_width + $channel) + ($slot % 2) * $macro_width}]
    set x [expr {round($x * $dbu) / double($dbu)}]
    set orient [expr {$slot % 2 ? "MY" : "R0"}]
    place_macro -macro_name [[lindex $row $slot] getName] -location [list $x $y] -orientation $orient
  }
}
utl::info FLW 910 "macro rows placed with channels of $west_channel, [format %.2f $channel] and $east_channel um"

# Edge channels
# The pins pull the port queues, the PLB and the miss entries into the west and east channels,
# and timing-driven placement then raises its own density target, so those channels filled to
# 70 to 80%. A partial blockage over each one caps what the placer may put there.
set edge_density $::env(HEMIPODE_EDGE_DENSITY)
set west_edge [expr {round(($core_lx + $west_channel) * $dbu)}]
set east_edge [expr {round(($core_ux - $east_channel) * $dbu)}]
set north_bottom [expr {round($spine_uy * $dbu)}]
set south_top [expr {round($spine_ly * $dbu)}]
foreach {lx ux} [list [$core xMin] $west_edge $east_edge [$core xMax]] {
  foreach {ly uy} [list [$core yMin] $south_top $north_bottom [$core yMax]] {
    set blockage [odb::dbBlockage_create $block $lx $ly $ux $uy]
    $blockage setMaxDensity $edge_density
  }
}
utl::info FLW 915 "edge channels capped at $edge_density% placement density"

# Pins
# Each interface takes one stretch of its edge, filled from the spine outwards in the order of
# its fields, so the request fields lie next to the logic that consumes them first.
proc place_stretch {block dbu patterns edge from to layer} {
  set bterms {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[regexp "^${pattern}(\\\[(\\d+)\\\])?$" $name -> bit index]} {
        lappend found [list [expr {$index eq "" ? 0 : $index}] $name]
      }
    }
    if {![llength $found]} {
      utl::error FLW 911 "no port matches $pattern"
    }
    foreach entry [lsort -integer -index 0 $found] {
      lappend bterms [lindex $entry 1]
    }
  }
  set step [expr {($to - $from) / ([llength $bterms] + 1.0)}]
  if {abs($step) < 0.1} {
    utl::error FLW 912 "[llength $bterms] pins do not fit between $from and $to um"
  }
  set die [$block getDieArea]
  set position $from
  foreach name $bterms {
    set position [expr {$position + $step}]
    switch $edge {
      west { set location [list [expr {[$die xMin] / double($dbu)}] $position]; set size {0.2 0.024} }
      east { set location [list [expr {[$die xMax] / double($dbu)}] $position]; set size {0.2 0.024} }
      south { set location [list $position [expr {[$die yMin] / double($dbu)}]]; set size {0.024 0.2} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
  return [llength $bterms]
}

set port_requests {req_valid req_ready req_write req_id req_domain req_be req_addr req_wdata}
set port_responses {rsp_valid rsp_id rsp_fault rsp_fault_kind rsp_rdata}
set placed 0

# Load/store port 0 in the north half and port 1 in the south half of the west edge
set ls0 [lmap field [concat $port_requests $port_responses] {string cat ls0_ $field}]
set ls1 [lmap field [concat $port_requests $port_responses] {string cat ls1_ $field}]
incr placed [place_stretch $block $dbu $ls0 west $spine_uy $core_uy M4]
incr placed [place_stretch $block $dbu $ls1 west $spine_ly $core_ly M4]

# Walker, refill, clock and reset on the west edge of the spine, clk and rst_n in its middle
set spine_middle [expr {($spine_ly + $spine_uy) / 2.0}]
set walker {plb_req_valid plb_req_ready plb_req_vpn plb_req_domain}
set refill {plb_fill_valid plb_fill_ready plb_fill_kind plb_fill_size plb_fill_domain plb_fill_read plb_fill_write plb_fill_vpn plb_fill_limit}
incr placed [place_stretch $block $dbu {clk rst_n} west [expr {$spine_middle - 1.5}] [expr {$spine_middle + 1.5}] M4]
incr placed [place_stretch $block $dbu $walker west [expr {$spine_middle + 2.0}] $spine_uy M4]
incr placed [place_stretch $block $dbu $refill west [expr {$spine_middle - 2.0}] $spine_ly M4]

# Memory links on the east edge: fill in the north, miss requests at the spine, write-back in the south
set fill {mem_fill_valid mem_fill_credit mem_fill_id mem_fill_beat mem_fill_error mem_fill_data}
set miss {mem_rd_valid mem_rd_credit mem_rd_id mem_rd_addr}
set writeback {mem_wb_valid mem_wb_credit mem_wb_id mem_wb_beat mem_wb_ack_valid mem_wb_ack_id mem_wb_ack_error mem_wb_addr mem_wb_data}
incr placed [place_stretch $block $dbu $fill east $spine_uy $core_uy M4]
incr placed [place_stretch $block $dbu $miss east $spine_ly $spine_uy M4]
incr placed [place_stretch $block $dbu $writeback east $spine_ly $core_ly M4]

# APB and test on the south edge, centred on the middle channel, which leads to the spine
set middle_channel [expr {$core_lx + $west_channel + 4 * $macro_width + 1.5 * $channel}]
set south_pins {scan_in scan_en test_mode presetn pclk apb_psel apb_penable apb_pwrite apb_pprot apb_paddr apb_pstrb apb_pwdata apb_pready apb_pslverr apb_prdata scan_out}
incr placed [place_stretch $block $dbu $south_pins south [expr {$middle_channel - 30.0}] [expr {$middle_channel + 30.0}] M5]

set ports [llength [$block getBTerms]]
if {$placed != $ports} {
  utl::error FLW 913 "$placed of $ports ports placed"
}
utl::info FLW 914 "$placed ports placed by interface"

# Scan flops
source [file join [file dirname [info script]] scan_swap.tcl]
