# Release 1.6 on release 1.4's spares: release 1.5's change, then the input loss one clk_core
# cycle after the last accept. Cell names such as _32750_ are those of release 1.4's routed
# database.
source [file join [file dirname [info script]] release_1_5.tcl]

# Input loss after the last accept
# The sequencer's edge detector (u_seq.adc_reset_prev, which holds the level's complement) and
# its input-loss gate _32750_ read the FIFO's synchronized ADC level through a buffer, whose net
# also feeds the pop. A spare flop holds the level for one cycle, and the two sequencer pins move
# to its output, so that the pop keeps the level and the sequencer sees it a cycle later.
set loss_site {u_seq.adc_reset_prev$_DFF_PP1_}
set level_net [pin_net $loss_site D]
if {[pin_net _32750_ A] ne $level_net} {
  change_fail "_32750_/A is not on the level's net $level_net"
}

set held [spare sg13g2_sdfrbpq_1 $loss_site]
spare_connect $held D $level_net
spare_connect $held Q [new_net u_fifo.adc_ready_held]
spare_flop $held clk_core
pin_move $loss_site D u_fifo.adc_ready_held
pin_move _32750_ A u_fifo.adc_ready_held
