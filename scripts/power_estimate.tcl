# Power of one layout stage at the typical corner, from the port activity of the workload run
# (POWER_STAGE names the stage, POWER_HOOK the script that sets the activity)

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/config.tcl

set stage [env_or POWER_STAGE ""]
if {$stage ni {4_place 5_cts 6_route final}} {
  puts "POWER-ERROR: POWER_STAGE must be 4_place, 5_cts, 6_route or final, not '$stage'"
  exit 1
}
set spef [env_or POWER_SPEF ""]
if {$spef ne "" && $stage ne "final"} {
  puts "POWER-ERROR: an extracted SPEF belongs to the final layout, not to $stage"
  exit 1
}
set power_vcd [env_or POWER_VCD ""]
set power_scope [env_or POWER_SCOPE ""]
set power_glitch [env_or POWER_GLITCH 0]
set activity_hook [env_or POWER_HOOK ""]
if {$power_vcd eq "" || $power_scope eq "" || $activity_hook eq ""} {
  puts "POWER-ERROR: POWER_VCD, POWER_SCOPE and POWER_HOOK must all be set"
  exit 1
}
foreach file [concat $power_vcd $activity_hook $spef] {
  if {![file readable $file]} {
    puts "POWER-ERROR: cannot read $file"
    exit 1
  }
}

set name power_$stage[expr {$power_glitch ? "_glitch" : ""}]
set report $report_dir/$name.rpt
set table $report_dir/$name.tsv
file delete -force $report $table

set_thread_count $thread_count

# Typical corner
set typ_libs [list \
  $cell_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_dir/lib/${macro_master}_typ_1p20V_25C.lib]

# Clocks are ideal before the tree. After it they are propagated, and port budgets count
# from the registers' mean clock arrival.
if {$stage eq "4_place"} {
  load_stage 4_place typ
} else {
  set ::clock_tree_built 1
  load_stage [expr {$stage eq "final" ? "final/final" : $stage}] typ
  set_propagated_clock [all_clocks]
}

# Parasitics
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted, $spef"
} elseif {$stage in {4_place 5_cts}} {
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  estimate_parasitics -global_routing
  set parasitics "global-route estimate"
}

set handle [open $report w]
puts $handle "# Power of $stage at the typical corner (1.20 V, 25 C)"
puts $handle "# Parasitics: $parasitics"
puts $handle "# Activity: $power_vcd, scope $power_scope, glitches [expr {$power_glitch ? {counted} : {not counted}}]"
puts $handle ""
close $handle

# Activity of the workload
source $activity_hook

# A hook that ends without error but sets nothing leaves the timer's default activities,
# so every register output must have an activity from the hook.
set defaulted 0
foreach pin [all_registers -edge_triggered -output_pins] {
  if {[lindex [get_property $pin activity] 2] in {clock input propagated defaulted unknown}} {
    incr defaulted
  }
}
if {$defaulted > 0} {
  puts "POWER-ERROR: $defaulted register outputs kept a default activity after $activity_hook"
  exit 1
}

# Power by group
report_power >> $report
report_power -highest_power_instances 20 >> $report

# Power by instance
set scene [sta::cmd_scene]
set handle [open $table w]
puts $handle "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set sums {0.0 0.0 0.0 0.0}
set count 0
foreach instance [get_cells *] {
  set values [sta::instance_power $instance $scene]
  puts $handle [format "%s\t%s\t%.9e\t%.9e\t%.9e\t%.9e" [get_full_name $instance] \
    [get_property $instance ref_name] {*}$values]
  set sums [lmap sum $sums value $values {expr {$sum + $value}}]
  incr count
}
close $handle

# Total
# The table must add up to the design's own total, or an instance was missed.
lassign $sums internal switching leakage total
set design_total [lindex [sta::design_power $scene] 3]
if {$count == 0 || $total <= 0.0 || abs($total - $design_total) > 1e-6 * $design_total} {
  puts [format "POWER-ERROR: %d instances add up to %.6e W, against a design total of %.6e W" \
    $count $total $design_total]
  exit 1
}
set line [format "POWER total %.2f mW: internal %.2f, switching %.2f, leakage %.3f mW over %d instances" \
  [expr {1e3 * $total}] [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] $count]
set handle [open $report a]
puts $handle $line
close $handle
puts $line
puts "POWER report $report, table $table"
