# Bad change: a spare flop whose clock joins a gated leaf, that of code word 0's register
set site {u_regfile.overrun_flag$_DFF_PP0_}
set flop [spare sg13g2_sdfrbpq_1 $site]
spare_connect $flop D [pin_net $site D]
spare_connect $flop Q [new_net probe_flop_q]
spare_connect $flop CLK [pin_net {u_regfile.g_code[0].word_q[0]$_DFF_PP0_} CLK]
spare_flop_reset $flop clk_core
spare_flop_scan $flop clk_core
