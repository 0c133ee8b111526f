# The speed grade of release 2.2 on release 2.1's spares: the input loss one clk_core cycle after
# the last accept, as release 1.6 makes it on release 1.4. Cell names such as _38175_ are those
# of release 2.1's routed database of the speed grade.

# The sequencer's edge detector (u_seq.adc_reset_prev, which holds the level's complement) and
# its input-loss gate _38175_ read the FIFO's synchronized ADC level, whose net also feeds the
# pop. A spare flop holds the level for one cycle, and the two sequencer pins move to its output,
# so that the pop keeps the level and the sequencer sees it a cycle later.
set loss_site {u_seq.adc_reset_prev$_DFF_PP1_}
set level_net [pin_net $loss_site D]
if {[pin_net _38175_ A] ne $level_net} {
  change_fail "_38175_/A is not on the level's net $level_net"
}
if {[pin_net _38175_ B_N] ne [pin_net $loss_site Q]} {
  change_fail "_38175_/B_N is not on the edge detector's output"
}

set held [spare sg13g2_sdfrbpq_1 $loss_site]
spare_connect $held D [tap $level_net $loss_site]
spare_connect $held Q [new_net u_fifo.adc_ready_held]
spare_flop $held clk_core
pin_move $loss_site D u_fifo.adc_ready_held
pin_move _38175_ A u_fifo.adc_ready_held
