# Request crossbar whose readiness register is loaded from the slots as they stand before the edge's
# grant, so that a slot granted at the edge still counts as holding its member
s/group_ready_next\[port\] = kept\[port\];/group_ready_next[port] = slot_valid[port];/
s/!(kept\[other\] && slot_mask\[other\]\[port\])/!(slot_valid[other] \&\& slot_mask[other][port])/
