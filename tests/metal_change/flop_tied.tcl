# Bad change: a spare flop that takes a function but keeps its clock, reset and scan pins on ties
set site {u_regfile.overrun_flag$_DFF_PP0_}
set flop [spare sg13g2_sdfrbpq_1 $site]
spare_connect $flop D [pin_net $site D]
spare_connect $flop Q [new_net probe_flop_q]
