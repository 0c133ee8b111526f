# Clock trees with the SRAM clock lead built as skew, by the layout tool's own tree option
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $macro_master"] -filter "name =~ *_CLK"]
set_clock_latency $sram_clock_lead $sram_clock_pins
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_leaf_fanout -max_skew $cts_max_skew -apply_ndr none -latency_as_skew
