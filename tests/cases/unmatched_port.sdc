# Functional constraints with one load on ports that do not exist (a fifth DMA port)
source constraints/dte_func.sdc
set_load 4 [get_ports {dma4_ack_data[*]}]
