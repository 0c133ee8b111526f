# Slack of the paths through the spares of a change in metal alone, and of the same endpoints in
# the release it started from, at one corner. openroad -exit -no_init scripts/metal_paths.tcl runs
# once on the change (PATHS_STEP=change) and then on the release (PATHS_STEP=base), each in a
# session of its own, with FLOW_BUILD the change's build folder, BASE_BUILD the release's and
# PATHS_CORNER.

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/config.tcl

set corner [env_or PATHS_CORNER slow]
set step [env_or PATHS_STEP change]
set base_build [file normalize $::env(BASE_BUILD)]
set build [expr {$step eq "base" ? $base_build : $flow_build}]
set change_report $report_dir/metal_change.rpt
set endpoint_file $report_dir/metal_paths_${corner}_change.txt
set report $report_dir/metal_paths_$corner.rpt
set inputs [list $build/final/final.def $build/handoff/messina_pac_$corner.spef $change_report]
if {$step eq "base"} {
  lappend inputs $endpoint_file
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "METAL-PATHS FAIL: cannot read $file"
    exit 1
  }
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_def $build/final/final.def
set ::clock_tree_built 1
read_sdc $project_dir/constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $build/handoff/messina_pac_$corner.spef

proc worst_into {check pin} {
  set paths [find_timing_paths -path_delay $check -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Changed paths: the endpoints of every path through a used spare's output or through a net
# that the change touched, so that the other loads of a tapped net count too
if {$step eq "change"} {
  set spares {}
  set nets {}
  set handle [open $change_report]
  foreach line [split [read $handle] \n] {
    if {[lindex $line 0] eq "spare"} {
      lappend spares [lindex $line 1]
    } elseif {[lindex $line 0] eq "rerouted"} {
      lappend nets [lindex [split $line] 1]
    }
  }
  close $handle
  if {[llength $spares] == 0 || [llength $nets] == 0} {
    puts "METAL-PATHS FAIL: $change_report names no used spare or no touched net"
    exit 1
  }
  set points {}
  foreach name $spares {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      lappend points $pin
    }
  }
  set endpoints {}
  foreach name $nets {
    set net [get_nets $name]
    lappend points $net
    # Flops clocked from a touched leaf. A spare group's tie net (spare_gNN_low_K, after the
    # spare plan's prefix) is none, although free spare flops have their clock pins on it.
    if {[regexp {^spare_g[0-9]+_(low|high)_[0-9]+$} $name]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        foreach data [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
          if {[get_property $data lib_pin_name] in {D SCD} && [get_full_name $data] ni $endpoints} {
            lappend endpoints [get_full_name $data]
          }
        }
      }
    }
  }
  foreach point $points {
    foreach path [find_timing_paths -path_delay max -through $point -group_path_count 100 -endpoint_path_count 1] {
      set endpoint [get_full_name [get_property $path endpoint]]
      if {$endpoint ni $endpoints} {
        lappend endpoints $endpoint
      }
    }
  }
  if {[llength $endpoints] == 0} {
    puts "METAL-PATHS FAIL: no timed path through the used spares"
    exit 1
  }
  set output [open $endpoint_file w]
  foreach endpoint [lsort $endpoints] {
    set setup [worst_into max [get_pins $endpoint]]
    set hold [worst_into min [get_pins $endpoint]]
    if {$setup eq "" || $hold eq ""} {
      puts "METAL-PATHS FAIL: $endpoint has no timed path at the $corner corner"
      exit 1
    }
    puts $output [format "%s %.3f %.3f" $endpoint $setup $hold]
  }
  close $output
  puts "METAL-PATHS [llength $endpoints] endpoints of the change at the $corner corner in $endpoint_file"
  exit 0
}

# The same endpoints in the release; an endpoint that the change made has none there
set handle [open $endpoint_file]
set lines [split [string trim [read $handle]] \n]
close $handle
set output [open $report w]
puts $output "# Slack in ns of the endpoints of paths through the change's spares, $corner corner"
puts $output "# endpoint setup hold release_setup release_hold"
set failed 0
foreach line $lines {
  lassign $line endpoint setup hold
  set pin [get_pins -quiet $endpoint]
  set base_setup -
  set base_hold -
  if {[llength $pin] > 0} {
    set value [worst_into max $pin]
    set base_setup [expr {$value eq "" ? "-" : [format %.3f $value]}]
    set value [worst_into min $pin]
    set base_hold [expr {$value eq "" ? "-" : [format %.3f $value]}]
  }
  puts $output "$endpoint $setup $hold $base_setup $base_hold"
  if {$setup < 0 || $hold < 0} {
    incr failed
  }
}
close $output
if {$failed > 0} {
  puts "METAL-PATHS FAIL: $failed endpoints of the change miss setup or hold at the $corner corner"
  exit 1
}
puts "METAL-PATHS PASS: [llength $lines] endpoints at the $corner corner, report in $report"
