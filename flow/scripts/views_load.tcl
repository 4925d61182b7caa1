# Both corners' libraries and the database, for the views that need both corners
define_corners slow fast
foreach lib $::env(VIEWS_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(VIEWS_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(VIEWS_DB)
