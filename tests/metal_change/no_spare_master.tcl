# Bad change: a four-input multiplexer, which no spare group holds
set flop {u_search.pass[504]$_DFF_P_}
set select [spare sg13g2_mux4_1 $flop]
spare_connect $select A0 [pin_net $flop D]
