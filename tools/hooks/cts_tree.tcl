# Clock trees with the SRAM clock lead built as skew, by the layout tool's own tree option
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $macro_master"] -filter "name =~ *_CLK"]
set_clock_latency $sram_clock_lead $sram_clock_pins
# A level may also lead the rotating code's flops, where it sets code_clock_lead
if {$code_clock_lead != 0.0} {
  set code_clock_pins {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[string match $code_clock_cells [get_full_name [get_cells -of_objects $pin]]]} {
      lappend code_clock_pins $pin
    }
  }
  if {[llength $code_clock_pins] == 0} {
    error "no clock pin of a register matches $code_clock_cells"
  }
  puts "CTS code clock lead $code_clock_lead ns on [llength $code_clock_pins] register clock pins"
  set_clock_latency $code_clock_lead $code_clock_pins
}
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_leaf_fanout -max_skew $cts_max_skew -apply_ndr none -latency_as_skew
