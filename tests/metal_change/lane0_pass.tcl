# Lane 0 passes at or below the threshold: its pass flop takes the compare through a spare inverter
set flop {u_search.pass[504]$_DFF_P_}
set compare [pin_net $flop D]
set inverter [spare sg13g2_inv_1 $flop]
set inverted [new_net pass_lane0_inverted]
spare_connect $inverter A $compare
spare_connect $inverter Y $inverted
pin_move $flop D $inverted
