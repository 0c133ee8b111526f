# Messina-PAC constraints common to every mode

# Clock uncertainty
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_adc]
set_clock_uncertainty -hold 0.25 [get_clocks clk_adc]
set_clock_uncertainty -setup 0.5 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.5 [get_clocks clk_reg]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Chain A
set rxa_ports [get_ports {rxa_valid rxa_i[*] rxa_q[*]}]
set_input_delay -max 3.2 {*}[at_mean_arrival clk_adc] $rxa_ports
set_input_delay -min 0.0 {*}[at_mean_arrival clk_adc] $rxa_ports

# Chain B
set_input_delay -max 3.6 {*}[at_mean_arrival clk_adc] [get_ports {rxb_in[*]}]
set_input_delay -min 0.0 {*}[at_mean_arrival clk_adc] [get_ports {rxb_in[*]}]
set_output_delay -max 3.6 {*}[at_mean_arrival clk_adc] [get_ports {rxb_out[*]}]
set_output_delay -min 0.0 {*}[at_mean_arrival clk_adc] [get_ports {rxb_out[*]}]

# Event
set evt_ports [get_ports {evt_valid evt_data[*]}]
set_output_delay -max 3.7 {*}[at_mean_arrival clk_core] $evt_ports
set_output_delay -min 0.0 {*}[at_mean_arrival clk_core] $evt_ports

# Register port
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay -max 8.6 {*}[at_mean_arrival clk_reg] $reg_inputs
set_input_delay -min 0.0 {*}[at_mean_arrival clk_reg] $reg_inputs
set_output_delay -max 8.6 {*}[at_mean_arrival clk_reg] $reg_outputs
set_output_delay -min 0.0 {*}[at_mean_arrival clk_reg] $reg_outputs

# Scan data
# Every chain starts and ends on a clk_core flop, so its ports are timed against clk_core.
set_input_delay -max 2.0 {*}[at_mean_arrival clk_core] [get_ports {scan_in[*]}]
set_input_delay -min 0.0 {*}[at_mean_arrival clk_core] [get_ports {scan_in[*]}]
set_output_delay -max 2.0 {*}[at_mean_arrival clk_core] [get_ports {scan_out[*]}]
set_output_delay -min 0.0 {*}[at_mean_arrival clk_core] [get_ports {scan_out[*]}]

# Resets
# The reset pins assert asynchronously and are released through a synchronizer
# in each domain, or drive the flops directly in scan mode. The delay of 0 only
# gives them a clock. Their paths are bounded to one clk_core period, so that
# assertion reaches every flop within a cycle, and have no hold check.
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_adc [get_ports rst_adc_n]
set_input_delay 0.0 -clock clk_reg [get_ports rst_reg_n]
set_max_delay $clk_core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_adc_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_adc_n rst_reg_n}]
