# Layout settings from the clock tree to the final layout, by stage of the flow

# Clock tree
# RVT buffers below the BUFx16f root that the clock tree script puts at the die centre, within
# 30 ps of skew, since the port registers must stay within 30 ps of the mean arrival. Our own rule
# goes on the trunks after repair, so the builder applies none.
# Leaves are sized by their load from BUFx4 up and take up to 32 sinks within 40 um. With BUFx12
# alone, 249 leaf buffers of the free-running tree drove about three sinks each and drew 3.3 mW of
# the 5.3 mW at idle. The builder aims at 48 ps, because routing added about 10 ps to its estimate
# of 60 (71.6 ps at TT in trial t2 against the limit of 60).
# The builder spends no skew on data paths. With the branch gates at the root it otherwise left the
# DMA port registers 15 ps after the mean on average and 142 of them over 25 ps after it; without,
# 15 were, for about 37 ps more insertion delay.
export PRE_CTS_TCL = $(DTE_ROOT)/flow/clock_tree.tcl
export POST_CTS_TCL = $(DTE_ROOT)/flow/clock_repair.tcl
export CTS_ARGS = -buf_list "BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R" \
  -root_buf BUFx12_ASAP7_75t_R -tree_buf BUFx12_ASAP7_75t_R -sink_clustering_size 32 -sink_clustering_max_diameter 40 \
  -max_slew 48 -max_skew 30 -useful_skew 0 -apply_ndr none
# The flow drops SDC_FILE before this stage; the repair after the tree reads the SDC again.
export DTE_SDC = $(DTE_ROOT)/constraints/dte_func.sdc
export SKIP_CTS_REPAIR_TIMING = 1

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(DTE_ROOT)/flow/global_route.tcl

# Final layout
export PRE_FINAL_REPORT_TCL = $(DTE_ROOT)/flow/final_rc.tcl
export POST_FINAL_REPORT_TCL = $(DTE_ROOT)/flow/final_corners.tcl
