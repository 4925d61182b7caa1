# Power grid of Hemipode-VDC

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bands of the floorplan, from the placed macros: the south row with the tag tier on it, the
# spine, and the north row
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set spine_ly $core_ly
set spine_uy $core_uy
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { set spine_ly [expr {max($spine_ly, [$box yMax] / double($dbu))}] }
    fakeram_256x128 {
      if {[$box yMin] / double($dbu) > ($core_ly + $core_uy) / 2.0} {
        set spine_uy [expr {min($spine_uy, [$box yMin] / double($dbu))}]
      }
    }
  }
}
if {$spine_uy - $spine_ly < 20.0} {
  utl::error FLW 920 "no spine found between the tag tier and the north row"
}

# Core grid
# Rails on M1 and M2 under every row, M5 and M7 stripes over the whole core, and an M8/M9
# mesh whose M9 straps are the block pins. The package model's VDD bumps stand at x = 25 + 50k
# um of the die and its VSS bumps at 50 + 50k, each with a 16 um pad. M9 straps every 10 um,
# VSS at x = 5 + 10k and VDD at 10 + 10k, put two straps of its net under every pad, where the
# 12 um pitch put one or two and left the VSS bumps 18 feed points for 36 on VDD. On r33's
# routed base with only its M8 and M9 drawn again (irB), that took the drop at sign-off's power
# from 3.32% and 4.54% to 2.83% and 3.03%.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.2 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.4 -pitch 12.0 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 3.92

# M6 by band
# The spine holds most of the logic and gets a pair every 5.4 um. Over the macro rows M6 is
# the only free horizontal signal layer, and the macros draw 2.5 or 1.5 mW each, so a pair
# every 16.2 um serves them and the strips and channels beside them (4% of M6 there). A pair
# every 10.8 um (5%) took the drop at sign-off's power from 3.03% to 2.74% on VSS (irG), but
# that build's global route ended in congestion after its timing repair (r35, GRT-0116).
set dense_pitch 5.4
set sparse_pitch 16.2
set bands [list \
  [list $core_ly $spine_ly $sparse_pitch] \
  [list $spine_ly $spine_uy $dense_pitch] \
  [list $spine_uy $core_uy $sparse_pitch]]
foreach band $bands {
  lassign $band band_ly band_uy pitch
  set offset [expr {$band_ly - $core_ly + 0.513}]
  set count [expr {int(($band_uy - $band_ly - 1.0) / $pitch) + 1}]
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch \
    -offset $offset -number_of_straps $count
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the spacing rules of the layout deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM macros
# Their supply pins are M4 straps across the whole macro, which the M5 stripes of the core
# grid cross. The halo keeps the rails clear of the pin edges.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64} \
  -orient {R0 MY} -voltage_domains CORE -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid sram -layers {M4 M5}
