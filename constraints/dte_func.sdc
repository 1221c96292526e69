# Functional mode: core_clk at 1.1 GHz, scan off (ps, fF)

# core_clk
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan is off in this mode: scan_en is low, so the flops take D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

source constraints/dte_environment.sdc

# North edge, scan ports
# The chains still run through functional flops, so their ends keep the reset's north-edge budget.
set_input_delay {*}$outside -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
