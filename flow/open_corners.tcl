# Open a stage's database with the slow and fast corners and the platform's routing settings
read_db $::env(INPUT_DB)
define_corners slow fast
foreach lib $::env(LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_CORNER_LIBS) {
  read_liberty -corner fast $lib
}
set_thread_count $::env(NUM_THREADS)
source $::env(SET_RC_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
