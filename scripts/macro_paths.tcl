# Worst slack out of the macros' read data and into their inputs, and the macros' clock lead
# on the read-data flops, at one corner (openroad -exit -no_init scripts/macro_paths.tcl, with
# FLOW_BUILD, FLOW_BLOCK, PATHS_CORNER and PATHS_STAGE):
#   final  the final layout with the hand-off SPEF of the corner
#   cts    the clock tree stage's layout, with placement estimates of the wires
#   place  the placed layout, with placement estimates and ideal clocks, so no lead

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/config.tcl

set corner [env_or PATHS_CORNER slow]
set stage [env_or PATHS_STAGE final]
set spef ""
switch -- $stage {
  final {
    set spef $flow_build/handoff/${design}_$corner.spef
    set def $flow_build/final/final.def
  }
  cts {
    set def $flow_build/5_cts.def
  }
  place {
    set def $flow_build/4_place.def
  }
  default {
    puts "MACRO-PATHS FAIL: PATHS_STAGE must be final, cts or place, not '$stage'"
    exit 1
  }
}
foreach file [list $def $spef] {
  if {$file ne "" && ![file readable $file]} {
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
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $project_dir/constraints/func.sdc
if {$stage eq "place"} {
  source $rc_script
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  if {$spef ne ""} {
    read_spef $spef
  } else {
    source $rc_script
    estimate_parasitics -placement
  }
}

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
puts "MACRO-PATHS $stage $corner read data setup: [worst max -through $read_pins]"
puts "MACRO-PATHS $stage $corner macro inputs setup: [worst max -to $input_pins]"
puts "MACRO-PATHS $stage $corner macro inputs hold: [worst min -to $input_pins]"

# The lead: the macros' mean clock arrival before that of the flops that take their read data
if {$stage ne "place"} {
  proc mean_arrival {pins} {
    set values {}
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne ""} {
        lappend values $arrival
      }
    }
    if {[llength $values] == 0} {
      puts "MACRO-PATHS FAIL: no clock arrival on [llength $pins] pins"
      exit 1
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  set macro_clock_pins [get_pins -of_objects $macro_cells -filter "name == A_CLK || name == B_CLK"]
  set read_flop_clock_pins [get_pins -of_objects [get_cells u_bank*.stored_*] -filter "name == CLK"]
  set macro_mean [mean_arrival $macro_clock_pins]
  set flop_mean [mean_arrival $read_flop_clock_pins]
  puts [format "MACRO-PATHS %s %s clock lead: %.3f ns (macro clock pins %.3f ns, %d read-data flops %.3f ns)" \
    $stage $corner [expr {$flop_mean - $macro_mean}] $macro_mean [llength $read_flop_clock_pins] $flop_mean]
}
puts "MACRO-PATHS PASS"
