# Messina-PAC scan shift at 25 MHz

# One test clock
# The chip drives all three clock pins from one tester clock while it shifts, so
# the clocks share period and waveform and are timed as one. Chains pass from one
# domain to the next through lockup latches, whose hops get full setup and hold
# checks here. The functional crossings have no path in shift, because scan_en
# selects the scan input of every flop.
create_clock -name clk_core -period 40 -waveform {0 20} [get_ports clk_core]
create_clock -name clk_adc -period 40 -waveform {0 20} [get_ports clk_adc]
create_clock -name clk_reg -period 40 -waveform {0 20} [get_ports clk_reg]

# Shift with reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# The reset bounds in the common constraints count the functional core period
source constraints/core_period.sdc
source constraints/common.sdc
