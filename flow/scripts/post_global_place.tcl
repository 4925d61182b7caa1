# After global placement: edge channels released, word registers moved to their channels,
# scan chains stitched
source [file join [file dirname [info script]] release_edges.tcl]
source [file join [file dirname [info script]] word_registers.tcl]
move_word_registers [ord::get_db_block]
source [file join [file dirname [info script]] scan_stitch.tcl]
