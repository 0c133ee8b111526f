# Layout settings of the derivative messina_pac_w32, which config.tcl reads after the
# eight-macro block's own. Only what differs stands here.

# One 256x32 macro a bank, I in the low half of each word and Q in the high half
set macro_master RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_lef $sram_dir/lef/$macro_master.lef
set macro_gds $sram_dir/gds/$macro_master.gds
set slow_libs [list \
  $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_dir/lib/${macro_master}_slow_1p08V_125C.lib]
set fast_libs [list \
  $cell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_dir/lib/${macro_master}_fast_1p32V_m55C.lib]
set macro_components {IQ}
set macro_patterns {IQ u_bank*.u_sram.*}

# Floorplan
# Core outline fixed at RTL freeze, from 52% of the frozen netlist with scan flops
# (748,164 um2 of cells and 385,067 um2 of macros, 51.97%). An empty value sizes the core
# from the netlist again.
set frozen_core {1872.96 1164.24}
set channel_rows 22
set row_gaps [env_or ROW_GAPS {1 1 1}]
set mouth_width 40.0

# Spare cells
source $flow_dir/spare_plan_w32.tcl
