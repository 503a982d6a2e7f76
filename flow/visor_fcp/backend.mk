# CLOCK TREE
# A BUFx12 tree with leaf clusters of at most 20 sinks within 25 um, as in
# the partition, so that both levels' trees have the same buffers.
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 25
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl

# HOLD REPAIR
# Hold repair begins at the tree, so its margin is set here and replaces the
# one of the earlier stages. With the HB delay cells, a margin of 4 ps took
# 1,194 cells where 10 ps with BUFx2 took 3,748.
export HOLD_SLACK_MARGIN = 4

# The routing settings follow in their own file, so that the stamp of the
# tree does not depend on them.
include $(TOP_FLOW)/route.mk
