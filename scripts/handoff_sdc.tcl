# A standalone SDC read back on its routed level and written out as the timer holds it
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc $::env(HANDOFF_WRITTEN)
