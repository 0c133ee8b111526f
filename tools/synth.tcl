# Messina-PAC synthesis, flat, at the slow corner

set out $env(SYNTH_DIR)
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $env(THREADS)

# Libraries
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/$env(MACRO)_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$env(MACRO).lef

# Cells kept from logic
# Delay cells are left to hold repair in layout, scan flops and lockup latches
# to scan insertion, and clock gates to the RTL's own wrapper. The layout also
# bars sg13g2_dfrbp_2, so synthesis does not hand it one.
set_dont_use {
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_sighold
    sg13g2_dlygate4sd* sg13g2_lgcp_1 sg13g2_slgcp_1
    sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dfrbp_2
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers stay as written, for the register-level checks against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n rst_adc_n rst_reg_n}

# Design, at the RTL's sample width unless a trial names another
set parameters {}
if {[info exists env(SAMPLE_W)] && $env(SAMPLE_W) ne ""} {
    set parameters [list -parameter SAMPLE_W=$env(SAMPLE_W)]
}
read_rtl -top messina_pac {*}$parameters {*}$env(DESIGN_FILES)
link_design

# Clock gates stay even where their enable turns out constant
set gates {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell liberty_cell]
    if {$master ne "" && [get_name $master] eq "sg13g2_slgcp_1"} {
        lappend gates $cell
    }
}
if {![llength $gates]} {
    error "no sg13g2_slgcp_1 clock gates in the design"
}
set_dont_touch $gates
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

synthesize -stages $out/stages

# Results
write_netlist $out/synth.v
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt

set cells 0
set logic 0
set area 0.0
foreach cell [get_cells *] {
    incr cells
    set master [get_property $cell ref_name]
    set area [expr {$area + [get_property $cell area]}]
    if {[get_property $cell is_buffer] || $master in {sg13g2_tiehi sg13g2_tielo}} continue
    incr logic
}
set summary [open $out/cell_summary.txt w]
puts $summary "cells $cells"
puts $summary "logic_cells $logic"
puts $summary [format "area_um2 %.1f" $area]
puts $summary [format "setup_wns_ns %.3f" [worst_slack -max]]
close $summary
