# Placement stage

source [file join [file dirname [info script]] config.tcl]
source $flow_dir/scan_chains.tcl
source $flow_dir/guides.tcl
source $flow_dir/spares.tcl

set_thread_count $thread_count
load_stage 3_pdn
set block [ord::get_db_block]
set_routing_layers -signal Metal2-$signal_layer_max -clock [join $yield_trunk_layers -]
set_placement_padding -masters $yield_padded_masters -left $yield_padding_sites -right $yield_padding_sites

# Spare cells, placed and fixed first, so that the logic places around them
place_spares $block

# First placement and scan chains
seed_placement $block
set placement_options [list -density $place_density -skip_initial_place]
if {$timing_driven} {
  lappend placement_options -timing_driven
}
global_placement {*}$placement_options
stitch_scan_chains $scan_chains $lockup_latch $report_dir/scan_chains.txt

# Port buffers and repair
buffer_ports
repair_tie_fanout -separation 2 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation 2 [lindex $tie_low 0]/[lindex $tie_low 1]
tie_spares $block
estimate_parasitics -placement
repair_design
global_connect

detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose

# Macro legality
set errors 0
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "PLACE-ERROR: macro [$inst getName] lies outside the core"
    incr errors
  }
  if {[$box xMin] % 5 != 0 || [$box yMin] % 5 != 0} {
    puts "PLACE-ERROR: macro [$inst getName] is off the 5 nm grid"
    incr errors
  }
  if {![$inst isFixed]} {
    puts "PLACE-ERROR: macro [$inst getName] is not fixed"
    incr errors
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "PLACE-ERROR: macros [$inst getName] and [$other getName] overlap"
      incr errors
    }
  }
}

# Supply connections
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result]} {
    puts "PLACE-ERROR: check_power_grid $net: $result"
    incr errors
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "PLACE-ERROR: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr errors
    }
  }
}

# Slow-corner timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/4_place_timing.rpt
report_checks -path_delay min -group_path_count 5 >> $report_dir/4_place_timing.rpt
report_slack_by_clock 4_place
check_setup -verbose -unconstrained_endpoints > $report_dir/4_place_check_setup.rpt
report_design_area

set handle [open $report_dir/4_place_check_setup.rpt]
set unconstrained 0
foreach line [split [read $handle] \n] {
  if {[regexp {(\d+) unconstrained endpoints} $line -> count]} {
    set unconstrained $count
  }
}
close $handle
puts "PLACE unconstrained endpoints: $unconstrained"
if {$unconstrained > 0} {
  puts "PLACE-ERROR: $unconstrained unconstrained endpoints, listed in $report_dir/4_place_check_setup.rpt"
  incr errors
}

save_stage 4_place
write_verilog $flow_build/4_place.v

if {$errors > 0} {
  puts "PLACE-ERROR: $errors failures"
  exit 1
}
