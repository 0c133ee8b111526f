# Bad change: a spare flop whose clock joins the gated leaf of the event time registers
set site {u_regfile.overrun_flag$_DFF_PP0_}
set flop [spare sg13g2_sdfrbpq_1 $site]
spare_connect $flop D [pin_net $site D]
spare_connect $flop Q [new_net probe_flop_q]
spare_connect $flop CLK [pin_net {u_regfile.event_time[0]$_DFF_PP0_} CLK]
spare_flop_reset $flop clk_core
spare_flop_scan $flop clk_core
