# Shared by both modes: port environment, port budgets and derates (ps, fF)

# Port environment
# Every port, the clock included, is driven as from the neighbour's port buffer. The load is that of
# the neighbour's BUFx4 input (0.51 fF) behind about 18 um of M4 (0.19 fF/um), rounded up to 4 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have only a typical view, so their arcs get twice the derate of the cells.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# West edge, DMA ports 0 to 3
set_input_delay {*}$outside -max 450 [get_ports {dma*_req_valid dma*_req_desc[*] dma*_ack_ready}]
set_input_delay {*}$outside -min 0 [get_ports {dma*_req_valid dma*_req_desc[*] dma*_ack_ready}]
set_output_delay {*}$outside -max 450 [get_ports {dma*_req_ready dma*_ack_valid dma*_ack_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {dma*_req_ready dma*_ack_valid dma*_ack_data[*]}]

# East edge, mesh ports 0 to 3
set_input_delay {*}$outside -max 320 [get_ports {mesh*_req_valid mesh*_req_desc[*] mesh*_ack_ready}]
set_input_delay {*}$outside -min 0 [get_ports {mesh*_req_valid mesh*_req_desc[*] mesh*_ack_ready}]
set_output_delay {*}$outside -max 320 [get_ports {mesh*_req_ready mesh*_ack_valid mesh*_ack_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {mesh*_req_ready mesh*_ack_valid mesh*_ack_data[*]}]

# South edge, log records
set_input_delay {*}$outside -max 500 [get_ports log_ready]
set_input_delay {*}$outside -min 0 [get_ports log_ready]
set_output_delay {*}$outside -max 500 [get_ports {log_valid log_record[*]}]
set_output_delay {*}$outside -min 0 [get_ports {log_valid log_record[*]}]

# South edge, events
set_input_delay {*}$outside -max 400 [get_ports evt_ready]
set_input_delay {*}$outside -min 0 [get_ports evt_ready]
set_output_delay {*}$outside -max 400 [get_ports {evt_valid evt_record[*]}]
set_output_delay {*}$outside -min 0 [get_ports {evt_valid evt_record[*]}]

# North edge, reset
# The synchronous reset comes from the die's reset register of this quadrant. We give its wire to the
# north edge 400 ps, as for the event port, and the reset goes straight into a register here.
set_input_delay {*}$outside -max 400 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]
