# Release 1.5 on release 1.4's spares: STATUS.EVENT_NEW and ID revision 0x03
# Cell names such as _33835_ are those of release 1.4's routed database.

# EVENT_NEW flag
# The next state is event_raise | (flag & !(write & is_status & wdata[5])). event_raise is the
# event time gate's enable, and the other flags' clear logic already decodes a STATUS write as
# !(write & is_status).
set flag_site {u_regfile.overrun_flag$_DFF_PP0_}
set event_raise [tap [pin_net {u_regfile.u_event_time_gate.u_cell} GATE] $flag_site]
set status_write_n [tap [pin_net _39598_ A2] $flag_site]
set write_bit [tap {u_bridge.cmd_wdata[5]} $flag_site]

set flag [spare sg13g2_sdfrbpq_1 $flag_site]
set status_write [spare sg13g2_inv_1 $flag_site]
set keep [spare sg13g2_nand2_1 $flag_site]
set hold [spare sg13g2_a21oi_1 $flag_site]
set next [spare sg13g2_inv_1 $flag_site]

spare_connect $flag Q [new_net u_regfile.event_new_flag]
spare_connect $status_write A $status_write_n
spare_connect $status_write Y [new_net u_regfile.event_new_status_write]
spare_connect $keep A u_regfile.event_new_status_write
spare_connect $keep B $write_bit
spare_connect $keep Y [new_net u_regfile.event_new_keep]
spare_connect $hold A1 u_regfile.event_new_flag
spare_connect $hold A2 u_regfile.event_new_keep
spare_connect $hold B1 $event_raise
spare_connect $hold Y [new_net u_regfile.event_new_next_n]
spare_connect $next A u_regfile.event_new_next_n
spare_connect $next Y [new_net u_regfile.event_new_next]
spare_connect $flag D u_regfile.event_new_next
spare_flop $flag clk_core

# STATUS bit 5 and ID bit 8
# Each reply-word bit's register path ends in a NAND3, whose inputs come from far across the
# block. Its output is inverted and merged with the new term in a NAND2, so that only the short
# net from the NAND3 to the reply register is routed again.
set register_read [pin_net _33190_ B1]

proc reply_bit {bit term_net} {
  set reply "u_bridge.reply_word\[$bit\]\$_DFF_P_"
  set old_next [pin_net $reply D]
  set inverter [spare sg13g2_inv_1 $reply]
  set merge [spare sg13g2_nand2_1 $reply]
  spare_connect $inverter A $old_next
  spare_connect $inverter Y [new_net u_bridge.reply_register_$bit]
  spare_connect $merge A u_bridge.reply_register_$bit
  spare_connect $merge B $term_net
  spare_connect $merge Y [new_net u_bridge.reply_next_$bit]
  pin_move $reply D u_bridge.reply_next_$bit
}

set status_term [spare sg13g2_nand3_1 {u_bridge.reply_word[5]$_DFF_P_}]
spare_connect $status_term A [tap {u_regfile.read_select[2]} {u_bridge.reply_word[5]$_DFF_P_}]
spare_connect $status_term B u_regfile.event_new_flag
spare_connect $status_term C [tap $register_read {u_bridge.reply_word[5]$_DFF_P_}]
spare_connect $status_term Y [new_net u_regfile.event_new_read_n]
reply_bit 5 u_regfile.event_new_read_n

set revision_term [spare sg13g2_nand2_1 {u_bridge.reply_word[8]$_DFF_P_}]
spare_connect $revision_term A [tap {u_regfile.read_select[0]} {u_bridge.reply_word[8]$_DFF_P_}]
spare_connect $revision_term B [tap $register_read {u_bridge.reply_word[8]$_DFF_P_}]
spare_connect $revision_term Y [new_net u_regfile.revision_read_n]
reply_bit 8 u_regfile.revision_read_n
