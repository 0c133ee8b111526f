# Messina-PAC functional mode

source constraints/core_period.sdc
create_clock -name clk_core -period $clk_core_period [get_ports clk_core]
create_clock -name clk_adc -period 8.012 [get_ports clk_adc]
create_clock -name clk_reg -period 15.625 [get_ports clk_reg]

# Scan held off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/common.sdc
source constraints/crossings.sdc
