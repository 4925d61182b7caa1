# After global placement: edge channels released, scan chains stitched
source [file join [file dirname [info script]] release_edges.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
