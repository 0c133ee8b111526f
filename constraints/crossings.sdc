# Messina-PAC functional clock domain crossings

# The three clocks are asynchronous. Each crossing goes through a synchronizer
# or is held stable behind one (FIFO words, request and reply words), so it
# gets no hold check. Its data path is bounded to one clk_core period to keep
# the bits of a Gray pointer or a held word within one capture cycle.
set_max_delay $clk_core_period -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_core]
set_max_delay $clk_core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_adc]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_adc]
set_max_delay $clk_core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay $clk_core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

