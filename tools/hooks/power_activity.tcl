# Activity of the workload for the power estimate
# The layout tool's own profile command plays the port VCD through the netlist, from the
# clocks and inputs alone. With -glitch it replays clock edges through the gates with their
# delays, so that glitches count.
set profile_options [list -input_vcd $power_vcd -scope $power_scope]
if {$power_glitch} {
  lappend profile_options -glitch
}
report_power_profile {*}$profile_options >> $report
