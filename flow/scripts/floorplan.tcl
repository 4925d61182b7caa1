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
# Names may carry escaped brackets (g_data_bank\[0\]), so the patterns allow a backslash.
set data_macros {}
set tag_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x128"} {
    if {![regexp {g_data_bank\\?\[(\d+)\\?\]\.u_data_bank\.g_way\\?\[(\d+)\\?\]\.u_sram\.u_macro$} $name -> bank way]} {
      utl::error FLW 901 "data macro $name does not follow g_data_bank\[b\].u_data_bank.g_way\[w\]"
    }
    dict set data_macros $bank $way $inst
  } elseif {$master eq "fakeram_256x64"} {
    if {![regexp {g_tag_port\\?\[(\d+)\\?\]\.g_tag_way\\?\[(\d+)\\?\]\.u_tag_way\.u_sram\.u_macro$} $name -> port way]} {
      utl::error FLW 902 "tag macro $name does not follow g_tag_port\[p\].g_tag_way\[w\]"
    }
    dict set tag_macros $port $way $inst
  } elseif {[[$inst getMaster] isBlock]} {
    utl::error FLW 903 "unexpected macro $name ($master)"
  }
}
foreach bank {0 1 2 3} {
  foreach way {0 1 2 3} {
    if {![dict exists $data_macros $bank $way]} {
      utl::error FLW 904 "data macro of bank $bank way $way not found"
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

# Bank columns
# Column k holds bank k: ways 0 and 1 in the north row, ways 2 and 3 in the south row. Each
# pair stands face to face, MY on the west with its pins east and R0 on the east with its pins
# west, around one channel. Neighbouring pairs abut back to back, since those faces have no
# pins. The tag tier stands on the south row in the same columns: port 0's ways 0 and 1, then
# 2 and 3, in columns 0 and 1, and port 1's in columns 2 and 3. The south row's buses cross
# the tier on M5 and M7 over the tag macros.
set data_master [[ord::get_db] findMaster fakeram_256x128]
set tag_master [[ord::get_db] findMaster fakeram_256x64]
set macro_width [expr {[$data_master getWidth] / double($dbu)}]
set data_height [expr {[$data_master getHeight] / double($dbu)}]
set tag_height [expr {[$tag_master getHeight] / double($dbu)}]
set halo_y $::env(MACRO_ROWS_HALO_Y)
set west_strip $::env(HEMIPODE_WEST_STRIP)
set east_strip $::env(HEMIPODE_EAST_STRIP)
set channel [expr {($core_ux - $core_lx - 8 * $macro_width - $west_strip - $east_strip) / 4.0}]
if {$channel < 5.0} {
  utl::error FLW 906 "core is too narrow for the bank columns (channel [format %.2f $channel] um)"
}

# place_macro lifts a macro onto the M4 track step, so that its pins sit on tracks. The
# north row is rounded down to that step beforehand, to stay inside the core.
set track_step [lindex [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridPatternY 0] 2]
set track_step [expr {$track_step / double($dbu)}]
set north_y [expr {floor(($core_uy - $data_height) / $track_step) * $track_step}]
set tier_y [expr {ceil(($core_ly + $data_height + 2 * $halo_y) / $track_step) * $track_step}]
set spine_ly [expr {$tier_y + $tag_height}]
set spine_uy $north_y

set column_width [expr {2 * $macro_width + $channel}]
for {set bank 0} {$bank < 4} {incr bank} {
  set west_x [expr {$core_lx + $west_strip + $bank * $column_width}]
  set east_x [expr {$west_x + $macro_width + $channel}]
  set west_x [expr {round($west_x * $dbu) / double($dbu)}]
  set east_x [expr {round($east_x * $dbu) / double($dbu)}]
  set tag_port [expr {$bank / 2}]
  set tag_way [expr {2 * ($bank % 2)}]
  foreach inst [list [dict get $data_macros $bank 0] [dict get $data_macros $bank 1] \
                     [dict get $data_macros $bank 2] [dict get $data_macros $bank 3] \
                     [dict get $tag_macros $tag_port $tag_way] [dict get $tag_macros $tag_port [expr {$tag_way + 1}]]] \
          x [list $west_x $east_x $west_x $east_x $west_x $east_x] \
          y [list $north_y $north_y $core_ly $core_ly $tier_y $tier_y] \
          orient {MY R0 MY R0 MY R0} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  }
}
utl::info FLW 910 "bank columns placed with strips of $west_strip and $east_strip um and channels of [format %.2f $channel] um"

# Strips and channels
# The pins pull the port queues, the PLB and the miss entries into the west and east strips,
# and timing-driven placement then raises its own density target there. A partial blockage
# over each strip, in every band, caps what the placer may put there. Each data channel is
# capped too, so that 256 flops of the S2 fallback would still fit in it at 65%.
set edge_density $::env(HEMIPODE_EDGE_DENSITY)
set channel_density $::env(HEMIPODE_CHANNEL_DENSITY)
set west_edge [expr {round(($core_lx + $west_strip) * $dbu)}]
set east_edge [expr {round(($core_ux - $east_strip) * $dbu)}]
foreach {lx ux} [list [$core xMin] $west_edge $east_edge [$core xMax]] {
  set blockage [odb::dbBlockage_create $block $lx [$core yMin] $ux [$core yMax]]
  $blockage setMaxDensity $edge_density
}
for {set bank 0} {$bank < 4} {incr bank} {
  set lx [expr {round(($core_lx + $west_strip + $bank * $column_width + $macro_width) * $dbu)}]
  set ux [expr {$lx + round($channel * $dbu)}]
  foreach {ly uy} [list [$core yMin] [expr {round(($core_ly + $data_height) * $dbu)}] \
                        [expr {round($north_y * $dbu)}] [$core yMax]] {
    set blockage [odb::dbBlockage_create $block $lx $ly $ux $uy]
    $blockage setMaxDensity $channel_density
  }
}
utl::info FLW 915 "strips capped at $edge_density% and data channels at $channel_density% placement density"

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

# APB and test on the south edge, under the middle of the die, from where M5 leads over the
# south row and the tier to the spine
set middle_channel [expr {($core_lx + $core_ux) / 2.0}]
set south_pins {scan_in scan_en test_mode presetn pclk apb_psel apb_penable apb_pwrite apb_pprot apb_paddr apb_pstrb apb_pwdata apb_pready apb_pslverr apb_prdata scan_out}
incr placed [place_stretch $block $dbu $south_pins south [expr {$middle_channel - 30.0}] [expr {$middle_channel + 30.0}] M5]

set ports [llength [$block getBTerms]]
if {$placed != $ports} {
  utl::error FLW 913 "$placed of $ports ports placed"
}
utl::info FLW 914 "$placed ports placed by interface"

# Scan flops
source [file join [file dirname [info script]] scan_swap.tcl]
