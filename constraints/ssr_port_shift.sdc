# ssr_port, scan shift and capture

# Clocks
create_clock -name lclk_full -period 891 [get_ports lclk_full]
create_clock -name lclk_half -period 1782 [get_ports lclk_half]
create_clock -name cclk -period 891 [get_ports cclk]
create_clock -name tclk -period 10000 [get_ports tclk]

# Mode
# test_mode switches the lane tree to tclk. scan_en stays free, so that shift and capture are both timed, and
# so do the rate mux's enables, whose gates then only feed the test mux's closed input. In test mode the
# column drives tclk onto the cclk pin as well, but a clock on that pin may not be slower than cclk, so the
# cclk tree is timed on cclk here.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] ssr_port_common.sdc]

# Lane tree against cclk tree
# In the chip both clock pins carry tclk in test mode. The lane tree from the tclk pin is deeper than the
# cclk tree from its pin, so the column brings tclk to the tclk pin ahead of the cclk pin by the difference
# of their mean arrivals at each corner, within 15 ps. The sign-off names the corner in SIGNOFF_ROLE and the
# flow in TIMING_ROLE.
set shift_role slow
foreach variable { SIGNOFF_ROLE TIMING_ROLE } {
  if { [info exists ::env($variable)] } {
    set shift_role $::env($variable)
    break
  }
}
set tclk_lead [dict get { slow 141 typical 106 fast 86 } $shift_role]
set_clock_latency -source -early [expr { -$tclk_lead - 15 }] [get_clocks tclk]
set_clock_latency -source -late [expr { -$tclk_lead + 15 }] [get_clocks tclk]

# During capture both trees run from tclk in the chip, so paths between them are paths of one clock whose
# launch and capture trees differ. Both clocks have an edge at 0, so the hold check at that common edge is
# the capture hold of the chip and stays. For setup the cclk period stands in for tclk's, and half the
# tclk period bounds these paths instead.
set_max_delay 5000 -from [get_clocks tclk] -to [get_clocks cclk]
# The same in the other direction, also with its hold check
set_max_delay 5000 -from [get_clocks cclk] -to [get_clocks tclk]

# Lane inputs
# In test mode the logic around the block runs on tclk too and takes 4000 ps of its period.
set lane_mean [at_mean_arrival tclk]
set lanes [get_ports {lane*_data[*]}]
set_input_delay {*}$lane_mean -max 4000 $lanes
set_input_delay {*}$lane_mean -min 0 $lanes

# Scan ports
# Both chains begin and end in the lane tree, so scan_in and scan_out count against the lane clock only. They
# are routed like the register bus and get its setup budgets, with a minimum of 0: the column's wiring to
# them carries the hold margin, as for the stub outputs.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$lane_mean -max 500 $scan_inputs
set_input_delay {*}$lane_mean -min 0 $scan_inputs

# scan_en reaches both trees.
set scan_enable [get_ports scan_en]
set_input_delay {*}$cclk_mean -max 500 $scan_enable
set_input_delay {*}$cclk_mean -min 0 $scan_enable
set_input_delay {*}$lane_mean -max 500 -add_delay $scan_enable
set_input_delay {*}$lane_mean -min 0 -add_delay $scan_enable

set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$lane_mean -max 714 $scan_outputs
set_output_delay {*}$lane_mean -min 0 $scan_outputs
