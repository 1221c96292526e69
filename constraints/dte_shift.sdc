# Scan mode: shift and capture on core_clk at 100 MHz through the same pin (ps, fF)

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

source constraints/dte_environment.sdc

# North edge, scan ports
# The tester's scan pins reach the north edge through the die's test wiring, given 40% of the
# shift period in each direction.
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# scan_en is not held by case analysis here. The tester drives it like scan_in and changes it between
# the last shift edge and the capture edge, which is timed only when it is free, at the SE pin of every
# scan flop and every clock gate. Capture then runs at the shift clock and is timed here as well.
set_input_delay {*}$outside -max 4000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
