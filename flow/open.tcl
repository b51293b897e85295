# Open a stage's database with the slow-corner views and the platform's routing settings
read_db $::env(INPUT_DB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
set_thread_count $::env(NUM_THREADS)
source $::env(SET_RC_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
