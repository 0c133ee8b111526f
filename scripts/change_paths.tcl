# Worst functional paths through the logic of an engineering change, at one corner of the final
# layout (openroad -exit -no_init scripts/change_paths.tcl, with FLOW_BUILD and PATHS_CORNER)

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/config.tcl

set corner [env_or PATHS_CORNER slow]
set layout_def $flow_build/final/final.def
set spef $flow_build/handoff/messina_pac_$corner.spef
set change_report $report_dir/change.rpt
set report $report_dir/change_paths_$corner.rpt
foreach file [list $layout_def $spef $change_report] {
  if {![file readable $file]} {
    puts "CHANGE-PATHS FAIL: cannot read $file"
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

# New registers and clock gates from the change stage's report
set registers {}
set handle [open $change_report]
foreach line [split [read $handle] \n] {
  if {[lindex $line 0] eq "added_register"} {
    lappend registers [lindex $line 1]
  }
}
close $handle
if {[llength $registers] == 0} {
  puts "CHANGE-PATHS FAIL: $change_report names no added register"
  exit 1
}
set flops {}
set gates {}
foreach name $registers {
  set cell [get_cells $name]
  if {[string match *lgcp* [get_property [get_lib_cells -of_objects $cell] name]]} {
    lappend gates $cell
  } else {
    lappend flops $cell
  }
}
set reply [get_cells u_bridge.reply_word*]

# Worst path of one kind between the given points
proc worst {check args} {
  set paths [find_timing_paths -path_delay $check {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

set groups [list \
  "into_new_flops" [list -to [get_pins -of_objects $flops -filter "name == D"]] \
  "from_new_flops" [list -from $flops] \
  "into_gate_enables" [list -to [get_pins -of_objects $gates -filter "name == GATE"]] \
  "into_reply_word" [list -to [get_pins -of_objects $reply -filter "name == D"]]]

set output [open $report w]
puts $output "# Functional paths of the change in ns at the $corner corner, $layout_def"
puts $output "# group setup hold setup_start setup_end hold_start hold_end"
set failed 0
foreach {name points} $groups {
  set setup [worst max {*}$points]
  set hold [worst min {*}$points]
  if {$setup eq "" || $hold eq ""} {
    puts $output "$name untimed"
    puts "CHANGE-PATHS: $name has no timed path"
    incr failed
    continue
  }
  lassign $setup setup_slack setup_start setup_end
  lassign $hold hold_slack hold_start hold_end
  set line [format "%s %.3f %.3f %s %s %s %s" $name $setup_slack $hold_slack $setup_start $setup_end \
    $hold_start $hold_end]
  puts $output $line
  puts "CHANGE-PATHS $corner $line"
  if {$setup_slack < 0 || $hold_slack < 0} {
    incr failed
  }
}
close $output
if {$failed > 0} {
  puts "CHANGE-PATHS FAIL: $failed groups untimed or negative at the $corner corner"
  exit 1
}
puts "CHANGE-PATHS PASS: [expr {[llength $groups] / 2}] groups at the $corner corner, report in $report"
