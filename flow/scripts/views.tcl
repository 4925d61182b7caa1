# Hand-off views of a routed database: netlists, abstract and parasitics
set design hemipode_vdc
set out $::env(VIEWS_OUT)

source [file join [file dirname [info script]] views_load.tcl]
set block [ord::get_db_block]

# Netlists
# Filler and tap cells have no function, so they stay out of the logical netlist. The
# power-aware netlist keeps every cell, with its supply connections.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_pg.v

# Abstract
write_abstract_lef -bloat_occupied_layers $out/$design.lef

set lef_pins {}
set lef [open $out/$design.lef]
foreach line [split [read $lef] "\n"] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    dict set lef_pins $name 1
  }
}
close $lef
set missing {}
foreach bterm [$block getBTerms] {
  if {![dict exists $lef_pins [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  utl::error FLW 971 "Abstract lacks [llength $missing] of [llength [$block getBTerms]] pins: [lrange $missing 0 9]"
}
utl::info FLW 972 "Abstract names all [llength [$block getBTerms]] pins"

# Parasitics
# The platform's RCX rules hold one extraction model, which serves both timing corners, so both
# SPEF files carry the same extraction. An unrouted database (VIEWS_PARASITICS=placement) gets
# placement estimates instead, which prove only the mechanics.
if {$::env(VIEWS_PARASITICS) eq "extracted"} {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {!$routed} {
    utl::error FLW 973 "$::env(VIEWS_DB) has no routed net to extract"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
  write_spef $out/${design}_slow.spef
  file copy -force $out/${design}_slow.spef $out/${design}_fast.spef
} else {
  # The functional SDC names the clock nets, which take the clock wire RC
  source $::env(VIEWS_RC)
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_CONSTRAINTS)/func.sdc
  estimate_parasitics -placement -spef_file $out/$design.spef
}
