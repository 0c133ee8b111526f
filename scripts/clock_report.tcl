# Clock insertion delay and skew for each clock, and utilization, on the final layout
# (openroad -exit -no_init scripts/clock_report.tcl, with FLOW_BUILD and the corner's SPEF)

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/config.tcl

set corner [env_or CLOCK_CORNER slow]
set layout_def [env_or CLOCK_DEF $flow_build/final/final.def]
set spef [env_or CLOCK_SPEF $flow_build/handoff/messina_pac_$corner.spef]
set report [env_or CLOCK_REPORT $report_dir/clock_report_$corner.rpt]
foreach file [list $layout_def $spef] {
  if {![file readable $file]} {
    puts "CLOCK-ERROR: cannot read $file"
    exit 1
  }
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_def $layout_def
set ::clock_tree_built 1
read_sdc $project_dir/constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Latency and skew
# The figures are taken from the timer's own latency report, rising edges, over every clock pin.
sta::redirect_string_begin
report_clock_latency -digits 3
set text [sta::redirect_string_end]
set handle [open $report w]
puts $handle "# Clocks of $layout_def at the $corner corner, from $spef"
set failed 0
foreach clock {clk_core clk_adc clk_reg} {
  set pattern "Clock $clock\nrise -> rise\n.*?\n *(\[0-9.]+) +(\[0-9.]+) latency\n *(\[0-9.]+) skew"
  if {![regexp $pattern $text -> latency_min latency_max skew]} {
    puts $handle "$clock no latency report"
    puts "FAIL $clock: no latency report"
    incr failed
    continue
  }
  puts $handle [format "%s insertion %.3f to %.3f ns, skew %.3f ns" $clock $latency_min $latency_max $skew]
  puts [format "CLOCK %s insertion %.3f to %.3f ns, skew %.3f ns" $clock $latency_min $latency_max $skew]
}

# Flops and SRAM clock pins apart
# Clock gates and lockup latches are left out. The SRAM offset is counted from the flops' mean.
foreach clock {clk_core clk_adc clk_reg} {
  set flops {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $macro_master} {
      lappend macros $arrival
    } else {
      lappend flops $arrival
    }
  }
  if {[llength $flops] == 0} {
    puts $handle "$clock no flop clock pin with an arrival"
    puts "FAIL $clock: no flop clock pin with an arrival"
    incr failed
    continue
  }
  set flops [lsort -real $flops]
  set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  set line [format "%s flops %d, insertion %.3f to %.3f ns, mean %.3f, spread %.3f ns" $clock [llength $flops] \
    [lindex $flops 0] [lindex $flops end] $mean [expr {[lindex $flops end] - [lindex $flops 0]}]]
  if {[llength $macros] > 0} {
    set macros [lsort -real $macros]
    append line [format ", SRAM clock pins %d at %.3f to %.3f ns, %+.3f to %+.3f ns from the flops' mean" \
      [llength $macros] [lindex $macros 0] [lindex $macros end] \
      [expr {[lindex $macros 0] - $mean}] [expr {[lindex $macros end] - $mean}]]
  }
  puts $handle $line
  puts "CLOCK $line"
}

# Utilization
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
puts $handle [format "utilization %.2f%% (cells and macros %.0f um2, core %.0f um2)" $utilization $cell_area $core_area]
puts [format "CLOCK utilization %.2f%%" $utilization]
close $handle

if {$failed > 0} {
  puts "CLOCK FAIL: $failed clocks without a latency report"
  exit 1
}
puts "CLOCK PASS: 3 clocks reported in $report"
