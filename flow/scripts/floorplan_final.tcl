# Floorplan of the final revision: the base's macros, strips and scan flops on the base's pins

source [file join [file dirname [info script]] floorplan.tcl]

# Pins back to the base's
# floorplan.tcl places every pin again from the outline. Those shapes are dropped and the
# base's are read back from the floorplan DEF, so that no change to the script can move a pin.
set block [ord::get_db_block]
set signal_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lappend signal_pins $bterm
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
}
read_def -incremental $::env(FLOORPLAN_DEF)

set unplaced {}
foreach bterm $signal_pins {
  if {![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 978 "[llength $unplaced] pins not in the base floorplan: [join [lrange $unplaced 0 9] {, }]"
}
utl::info FLW 979 "[llength $signal_pins] pins placed as in the base"
