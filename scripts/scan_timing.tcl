# Shift-mode slack of the scan ports and the lockup hops, at one corner of the final layout
# (openroad -exit -no_init scripts/scan_timing.tcl, with FLOW_BUILD, SCAN_CORNER and SCAN_SPEF)

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/config.tcl

set corner [env_or SCAN_CORNER slow]
set layout_def [env_or SCAN_DEF $flow_build/final/final.def]
set spef [env_or SCAN_SPEF $flow_build/handoff/messina_pac_$corner.spef]
set report [env_or SCAN_REPORT $report_dir/scan_timing_$corner.rpt]
foreach file [list $layout_def $spef] {
  if {![file readable $file]} {
    puts "SCAN-TIMING FAIL: cannot read $file"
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
read_sdc $project_dir/constraints/shift.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Worst path of one kind through the given points
proc worst {check args} {
  set paths [find_timing_paths -path_delay $check {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return [list [get_property $path slack] $start $end]
}

set handle [open $report w]
puts $handle "# Shift-mode slack in ns at the $corner corner, $layout_def"
puts $handle "# item setup hold setup_start setup_end"
set items 0
set failed 0
proc record {name setup hold} {
  upvar handle handle items items failed failed
  if {$setup eq "" || $hold eq ""} {
    puts $handle "$name untimed"
    puts "SCAN-TIMING: $name has no timed path"
    incr failed
    return
  }
  lassign $setup setup_slack setup_start setup_end
  set hold_slack [lindex $hold 0]
  puts $handle [format "%s %.3f %.3f %s %s" $name $setup_slack $hold_slack $setup_start $setup_end]
  if {$setup_slack < 0 || $hold_slack < 0} {
    incr failed
  }
  incr items
}

foreach port [lsort -dictionary [lmap port [get_ports scan_in*] {get_name $port}]] {
  record $port [worst max -from [get_ports $port]] [worst min -from [get_ports $port]]
}
foreach port [lsort -dictionary [lmap port [get_ports scan_out*] {get_name $port}]] {
  record $port [worst max -to [get_ports $port]] [worst min -to [get_ports $port]]
}
set latches [get_cells scan_lockup_* -filter "ref_name == $lockup_latch"]
if {[llength $latches] == 0} {
  puts "SCAN-TIMING FAIL: no lockup latch in the layout"
  exit 1
}
foreach latch [lsort -dictionary [lmap latch $latches {get_name $latch}]] {
  set data [get_pins $latch/D]
  set output [get_pins $latch/Q]
  record "$latch/in" [worst max -to $data] [worst min -to $data]
  record "$latch/out" [worst max -from [get_pins $latch/GATE_N] -through $output] \
    [worst min -from [get_pins $latch/GATE_N] -through $output]
}
close $handle

puts "SCAN-TIMING $items items at $corner in $report"
if {$failed > 0} {
  puts "SCAN-TIMING FAIL: $failed items negative or untimed"
  exit 1
}
puts "SCAN-TIMING PASS"
