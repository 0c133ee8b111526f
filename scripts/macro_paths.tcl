# Worst slack out of the macros' read data and into their inputs on the final layout, with the
# hand-off SPEF of one corner (openroad -exit -no_init scripts/macro_paths.tcl, with FLOW_BUILD,
# FLOW_BLOCK and PATHS_CORNER)

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/config.tcl

set corner [env_or PATHS_CORNER slow]
set spef $flow_build/handoff/${design}_$corner.spef
set def $flow_build/final/final.def
foreach file [list $def $spef] {
  if {![file readable $file]} {
    puts "MACRO-PATHS FAIL: cannot read $file"
    exit 1
  }
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_def $def
set ::clock_tree_built 1
read_sdc $project_dir/constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $spef

set macro_cells [get_cells -filter "ref_name == $macro_master"]
if {[llength $macro_cells] == 0} {
  puts "MACRO-PATHS FAIL: no instance of $macro_master"
  exit 1
}
set read_pins [get_pins -of_objects $macro_cells -filter "name =~ B_DOUT*"]
set input_pins {}
foreach pattern {A_DIN* A_ADDR* A_MEN A_WEN B_ADDR* B_MEN B_REN} {
  set input_pins [concat $input_pins [get_pins -of_objects $macro_cells -filter "name =~ $pattern"]]
}

proc worst {check args} {
  set paths [find_timing_paths -path_delay $check {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts "MACRO-PATHS FAIL: no $check path $args"
    exit 1
  }
  set path [lindex $paths 0]
  return [format "%.3f ns to %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
puts "MACRO-PATHS $corner read data setup: [worst max -through $read_pins]"
puts "MACRO-PATHS $corner macro inputs setup: [worst max -to $input_pins]"
puts "MACRO-PATHS $corner macro inputs hold: [worst min -to $input_pins]"
puts "MACRO-PATHS PASS"
