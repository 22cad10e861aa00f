# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(BLOCK_DIR)/tree_prepare.tcl
export POST_CTS_TCL = $(BLOCK_DIR)/tree_repair.tcl
export CTS_BUF_DISTANCE = 60
# Left to choose, the tree builder built every level of BUFx24 (750 buffers, 328 um2, run 041).
# A BUFx12 tree met the same insertion targets there, and so did one without the dummy loads that
# balance the leaves (634 cells, 85 um2), with the registers' arrivals spread no wider.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -buf_list $(CTS_BUF_LIST) -dont_use_dummy_load
# the flow's one-line SDC, which sources the constraints in place
export BLOCK_SDC = $(WORK_HOME)/$(DESIGN_NAME).sdc

# timing repair after the tree and at global route
export HOLD_SLACK_MARGIN = 10
