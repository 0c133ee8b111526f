# Clock tree stage

source [file join [file dirname [info script]] config.tcl]

set_thread_count $thread_count
load_stage 4_place {slow fast}
set block [ord::get_db_block]
set_routing_layers -signal Metal2-$signal_layer_max -clock [join $yield_trunk_layers -]
set_placement_padding -masters $yield_padded_masters -left $yield_padding_sites -right $yield_padding_sites
estimate_parasitics -placement

# Trees
# Leaves drive at most eight sinks, because the library limits fanout to 8. The macros'
# clock pins lead the flops by sram_clock_lead: the read path out of a macro and the hold
# at its inputs both gain from an early macro clock, and the accumulate path into the write
# pins has the margin to give. The make flow names a hook that builds this lead as skew;
# without it the tree is balanced.
if {[info exists env(CTS_HOOK)] && $env(CTS_HOOK) ne ""} {
  source $env(CTS_HOOK)
} else {
  clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_size $cts_leaf_fanout -max_skew $cts_max_skew -apply_ndr none
}

# Trunk rule
# A trunk is any clock net that reaches no clock pin of a register, latch, macro or clock gate.
set spacing {}
foreach layer $yield_trunk_layers value $yield_trunk_spacing {
  lappend spacing $layer $value
}
create_ndr -name clock_trunk -spacing $spacing
set trunk_count 0
set leaf_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && ([$master isBlock] || $pin in {CLK GATE_N})} {
      set leaf 1
      break
    }
  }
  if {$leaf} {
    incr leaf_count
  } else {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_count
  }
}
puts "CTS $trunk_count trunk nets with the double-spacing rule, $leaf_count leaf nets"
report_clock_skew

# Port budgets follow the tree, so the constraints are read again once it stands.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# Setup repair may remove a port's buffer and leave the port on logic, which the sign-off
# refuses, so the port nets are held meanwhile.
set port_nets [get_nets -of_objects [get_ports *]]
set_dont_touch $port_nets
repair_timing -setup -setup_margin $setup_margin
unset_dont_touch $port_nets
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_slack_by_clock 5_cts
report_clock_skew
report_design_area

# Shift hold
# In shift the three clocks are one test clock, so the lockup hops and the scan ports have
# hold checks that the functional constraints leave out. The shift constraints replace the
# functional ones for the rest of the session.
read_sdc -mode shift $shift_sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slack_by_clock 5_cts_shift

save_stage 5_cts
