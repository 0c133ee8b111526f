# Bad change: a spare flop whose clock joins an ungated leaf that already has 8 sinks
set site {u_regfile.overrun_flag$_DFF_PP0_}
set flop [spare sg13g2_sdfrbpq_1 $site]
spare_connect $flop D [pin_net $site D]
spare_connect $flop Q [new_net probe_flop_q]
spare_connect $flop CLK clknet_leaf_126_clk_core
spare_flop_reset $flop clk_core
spare_flop_scan $flop clk_core
