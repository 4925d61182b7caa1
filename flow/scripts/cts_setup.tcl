# Clock tree setup
source [file join [file dirname [info script]] clock_gate_split.tcl]

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5 and above, which
# have 19, so the builder would otherwise add buffers against a delay that is not there.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The builder would put the 24 macros on a tree of their own, clocked well ahead of the
# registers. They are taken off the clock net here and joined to the register tree after it.
set block [ord::get_db_block]
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    dict set ::sram_clocks [$inst getName] [[$pin getNet] getName]
    $pin disconnect
  }
}
utl::info FLW 950 "[dict size $::sram_clocks] SRAM clock pins taken off the clock net"
