# Clock trees with the SRAM clock lead built as skew, by the layout tool's own tree option
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $macro_master"] -filter "name =~ *_CLK"]
set_clock_latency $sram_clock_lead $sram_clock_pins

# Trees start at the clock ports and at each gate that drives more sinks than a leaf may.
# A gate with a leaf's load or less drives its registers itself.
set tree_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend tree_nets [get_full_name $source]
  }
}
set gates_alone 0
foreach gate [get_cells -filter "ref_name == sg13g2_slgcp_1"] {
  set gated_net [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]
  set sinks [llength [get_pins -of_objects $gated_net -filter "direction == input"]]
  if {$sinks > $cts_leaf_fanout} {
    lappend tree_nets [get_full_name $gated_net]
  } else {
    incr gates_alone
  }
}
puts "CTS trees on [llength $tree_nets] nets, $gates_alone gates drive their registers alone"

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -clk_nets $tree_nets \
  -sink_clustering_size $cts_leaf_fanout -max_skew $cts_max_skew -apply_ndr none -latency_as_skew
