# Clock of the small layouts in tests/cases
create_clock -name core_clk -period 909 [get_ports core_clk]
