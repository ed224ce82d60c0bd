# A standalone SDC read back on its routed level and written out as the timer holds it
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# The chip reads the file in a session of its own, so the roles that sign-off and the flow set are dropped
# before it is read.
foreach name { SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE TIMING_ROLE } {
  unset -nocomplain ::env($name)
}

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc $::env(HANDOFF_WRITTEN)
