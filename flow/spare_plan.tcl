# Spare cells for metal-only changes: the plan
# flow/spares.tcl builds it before global placement, and scripts/spare_report.py checks a
# layout against it. The specification's section "Spare cells" gives the reasons. Keep this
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
# coordinates). The field above the macro strip has a staggered lattice; the strip has three
# groups in the channel under each macro column and one in each gap between the columns,
# below and above the channel.
set spare_field {376.0 1202.04 6 192.72}
set spare_channel_y 195.0
set spare_channel_fractions {0.1667 0.5 0.8333}
set spare_gap_ys {70.0 305.0}

# Extra groups where a late change is likely: name, centre x and y (um)
set spare_extra {
  regfile_west 868.2 1066.0
  regfile_east 1061.0 1066.0
  bridge 964.6 1180.0
  register_port 780.0 1175.0
  search_event 1735.0 520.0
  search_threshold 1640.0 620.0
  sequencer 964.6 460.0
  input_west 40.0 690.0
}

# Regions the report counts groups in: name, x1 y1 x2 y2 (um, die coordinates), planned
# groups. A group counts in every region that holds its centre.
set spare_regions {
  core 0.96 3.78 1928.16 1202.04 89
  field 0.96 386.0 1928.16 1202.04 71
  strip_channel 0.96 140.75 1928.16 245.0 12
  strip_gaps 0.96 3.78 1928.16 366.21 18
  register_file_bridge 664.56 1022.04 1264.56 1202.04 7
  search_event 1548.16 386.21 1928.16 646.21 6
  sequencer 814.56 386.21 1114.56 536.21 3
}

# No logic cell's centre lies farther than this from the outline of a complete group (um)
set spare_reach 100.0

# Clocks whose ungated leaf nets with fewer sinks than this a used spare flop may join
set spare_clocks {clk_core clk_adc clk_reg}
set spare_clock_fanout 8
