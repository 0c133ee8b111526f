# Spare cells of the derivative messina_pac_w32: the plan
# The groups are those of the eight-macro block, and only their places differ. The specification's section "Spare cells" gives the reasons. Keep this
# file to plain 'set NAME VALUE' lines, which the report reads without Tcl.

# Names: spare_g<NN>_<master without the kit prefix>_<k> for the cells of group NN, and
# spare_g<NN>_tie_<k> with its net spare_g<NN>_low_<k> for its tie cells
set spare_prefix spare_g

# One group, row by row from the south, each row as master and count in west-to-east order.
# A master that the yield rules pad keeps one free site on each side, and stands between
# other cells of its row, so that no logic cell can abut it.
set spare_rows {
  {sg13g2_slgcp_1 1 sg13g2_sdfrbpq_1 1 sg13g2_tielo 1 sg13g2_tiehi 1 sg13g2_antennanp 1}
  {sg13g2_mux2_1 1 sg13g2_sdfrbpq_1 1 sg13g2_tielo 2 sg13g2_xor2_1 1}
  {sg13g2_inv_1 2 sg13g2_inv_2 1 sg13g2_buf_2 1 sg13g2_buf_4 1 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_xnor2_1 1 sg13g2_tielo 2}
  {sg13g2_dlygate4sd3_1 2 sg13g2_a22oi_1 1 sg13g2_nand3_1 1 sg13g2_nand4_1 1 sg13g2_tielo 2}
}

# Every input of a group's cells is tied low by one of the group's own tie cells, at most
# this many inputs to a tie cell (the kit's fanout limit). Every output is left unloaded.
# The diode's pin stays open until a change joins it to a wire that breaks the antenna rule.
set spare_tie sg13g2_tielo
set spare_tie_pin L_LO
set spare_tie_fanout 8
set spare_open_inputs {sg13g2_antennanp}

# Group places, as the centres that the flow starts its search for free rows from (um, die
# coordinates). The field above the macro strip has a staggered lattice whose pitch divides the
# core's width, so that its odd rows end on both edges. In the strip, each
# half of the channel has four groups along its macro, and each of the three gaps has a group
# below, beside and above the channel.
set spare_field {391.0 1168.02 6 187.29}
set spare_columns 2
set spare_channel_ys {171.0 214.0}
set spare_channel_fractions {0.125 0.375 0.625 0.875}
set spare_edge_gaps 1
set spare_gap_ys {70.0 192.0 315.0}

# Extra groups where a late change is likely: name, centre x and y (um)
set spare_extra {
  regfile_west 841.0 1032.0
  regfile_east 1033.8 1032.0
  bridge 937.4 1146.0
  register_port 752.8 1141.0
  search_event 1681.0 535.0
  search_threshold 1586.0 635.0
  sequencer 937.4 475.0
  input_west 40.0 680.0
}

# Regions the report counts groups in: name, x1 y1 x2 y2 (um, die coordinates), planned
# groups. A group counts in every region that holds its centre.
set spare_regions {
  core 0.96 3.78 1873.92 1168.02 96
  field 0.96 391.0 1873.92 1168.02 71
  strip_channel 0.96 140.75 1873.92 244.36 19
  strip 0.96 3.78 1873.92 381.33 25
  register_file_bridge 637.44 988.02 1237.44 1168.02 7
  search_event 1493.92 381.33 1873.92 641.33 7
  sequencer 787.44 381.33 1087.44 531.33 3
}

# No logic cell's centre lies farther than this from the outline of a complete group (um)
set spare_reach 100.0

# Clocks whose ungated leaf nets with fewer sinks than this a used spare flop may join
set spare_clocks {clk_core clk_adc clk_reg}
set spare_clock_fanout 8
