# clk_core's period, which each level sets: 7.142 ns for the eight-macro block
# and the derivative, 6.0096 ns for the speed grade messina_pac_f166. The make
# flow takes it from the level's design file and the sign-off from the level's
# mode variables, as CLK_CORE_PERIOD. Every bound below that counts one core
# period (the crossings' and the resets') follows it. The constraints stop
# where a level has not set it.
if {![info exists ::env(CLK_CORE_PERIOD)] || $::env(CLK_CORE_PERIOD) eq ""} {
  error "CLK_CORE_PERIOD is not set: each level sets clk_core's period"
}
set clk_core_period $::env(CLK_CORE_PERIOD)
