# Layout settings of the speed grade messina_pac_f166, the eight-macro block with clk_core
# at 166.4 MHz, which config.tcl reads after the eight-macro block's own. Only what differs
# stands here. The outline, pins, power grid, macros' places and the spare plan are the
# eight-macro block's.

# Clock tree
# The macros' read path (B_DOUT to the read-data flops) and the accumulate's write path (read-data
# flop, adder, saturation and clear-select into A_DIN) share one clock. At 6.0096 ns the eight-macro
# block's lead of 0.15 ns left the read side at -0.09 ns after the tree, against +0.92 ns on the
# write side. A lead of 0.45 ns gave +0.39 and +0.67 ns on the first layout, but its deeper tree
# took 185 more clock buffers and put the power with glitches at 65.99 mW, over its goal. At 0.30 ns
# the read side keeps about as much as the code bus.
set sram_clock_lead [env_or SRAM_CLOCK_LEAD -0.30]
# The rotating code's bus into the eight trees' first stage kept +0.10 ns after the tree, and the
# code's own inputs more than 1.2 ns, so a lead on u_code's flops moves slack onto the bus.
set code_clock_lead [env_or CODE_CLOCK_LEAD -0.20]
