# CLOCK TREE
# A BUFx12 tree with leaf clusters of at most 20 sinks within 25 um keeps the
# port registers on the west edge within 20 ps of the mean arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(BANK_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(BANK_FLOW)/post_cts.tcl
export BANK_SDC = $(SDC_FILE)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 25

# VIEWS
# The typical corner serves only the Liberty view for power at the top.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
