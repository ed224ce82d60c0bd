# The top's block model at one mode and corner, written from the flat design so that the constraints'
# derate reaches the paths inside the ports as well. Run with only that corner's libraries loaded.
source scripts/flat_load.tcl

# write_timing_model counts a clock's source latency into the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(MODEL_NAME) $::env(MODEL_LIB)
