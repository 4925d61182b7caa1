# The edge channels' partial blockages steer global placement only. The detailed placer takes
# any blockage as solid and could not legalise the cells already there, so they go here.
set block [ord::get_db_block]
set released 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
utl::info FLW 916 "$released partial blockages released after global placement"
