# Tracks of the final revision, as read from the base floorplan DEF
# Every routing layer must have come with its grid, since none is made here.
set block [ord::get_db_block]
set missing {}
set patterns 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    lappend missing [$layer getName]
    continue
  }
  incr patterns [expr {[$grid getNumGridPatternsX] + [$grid getNumGridPatternsY]}]
}
if {[llength $missing]} {
  utl::error FLW 976 "no tracks from the base floorplan on [join $missing {, }]"
}
utl::info FLW 977 "$patterns track patterns kept from the base floorplan"
