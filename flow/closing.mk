# Layout settings from the clock tree to the final layout, by stage of the flow

# Clock tree
# RVT BUFx12 below the BUFx16f root that the clock tree script puts at the die centre, within
# 60 ps of slew and 30 ps of skew, since the port registers must stay within 30 ps of the mean
# arrival. Our own rule goes on the trunks after repair, so the builder applies none.
# The builder spends no skew on data paths. With the branch gates at the root it otherwise left the
# DMA port registers 15 ps after the mean on average and 142 of them over 25 ps after it; without,
# 15 were, for about 37 ps more insertion delay.
export PRE_CTS_TCL = $(DTE_ROOT)/flow/clock_tree.tcl
export POST_CTS_TCL = $(DTE_ROOT)/flow/clock_repair.tcl
export CTS_ARGS = -buf_list BUFx12_ASAP7_75t_R -root_buf BUFx12_ASAP7_75t_R -tree_buf BUFx12_ASAP7_75t_R \
  -max_slew 60 -max_skew 30 -useful_skew 0 -apply_ndr none
# The flow drops SDC_FILE before this stage; the repair after the tree reads the SDC again.
export DTE_SDC = $(DTE_ROOT)/constraints/dte_func.sdc
export SKIP_CTS_REPAIR_TIMING = 1

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(DTE_ROOT)/flow/global_route.tcl

# Final layout
export PRE_FINAL_REPORT_TCL = $(DTE_ROOT)/flow/final_rc.tcl
export POST_FINAL_REPORT_TCL = $(DTE_ROOT)/flow/final_corners.tcl
