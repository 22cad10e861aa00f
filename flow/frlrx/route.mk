# no repair after global route, for the reason given in tree_repair.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# final report, with the extracted parasitics read for each corner
export POST_FINAL_REPORT_TCL = $(FLOW_COMMON)/final_timing.tcl

# The router stops after ten passes. Markers left by then have sat on fixed shapes through every
# stubborn pass (run 015), and sign-off's routing and DRC checks report them.
export DETAILED_ROUTE_END_ITERATION = 10
