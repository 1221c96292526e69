# Scan shift mode: core_clk at 100 MHz through the same pin (ps, fF)

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Shift mode: scan_en is high, so every flop takes SI and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

source constraints/dte_environment.sdc

# North edge, scan ports
# The tester's scan pins reach the north edge through the die's test wiring, given 40% of the
# shift period in each direction.
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
