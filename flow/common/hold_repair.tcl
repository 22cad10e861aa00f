source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Hold repair after the tree, one mode and one corner a session, with that mode's own
# constraints as sign-off reads them. With both corners loaded, OpenSTA gave cfg_clk, which is
# divided from core_clk, the slow corner's latency up to the divider at FF too, so the
# cfg_clk to core_clk hops looked 36 ps better than sign-off found them at FF and stayed short
# (run 019). The flow's merged constraints with the test pins free also time scan_en and
# scan_in against the functional clocks, which no mode does (13,856 misses at FF, run 014).
set mode $::env(HOLD_MODE)
set corner [lindex $::env(CORNERS) 0]
set database $::env(RESULTS_DIR)/$::env(HOLD_DATABASE)
read_db $database
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
# The platform bars the HB delay cells with every other xp cell. Freed, they took this repair
# from 6,480 BUFx2 (473 um2) to 3,510 HB4xp67 (359 um2) at the top (run 041).
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/$::env(DESIGN_NAME).$mode.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc worst_hold {} {
  get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack
}
set before [worst_hold]

# Repair that reaches the resizer's buffer limit (RSZ-0060, 6,344 buffers in func on the tree of
# run 015) keeps what it inserted, and the flow goes on with the misses left for the ECO.
if { [catch { repair_timing -hold -allow_setup_violations -hold_margin $::env(HOLD_SLACK_MARGIN) } message] } {
  utl::warn FLW 967 "hold repair in $mode at $corner stopped: $message"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
utl::info FLW 978 [format "hold in %s at %s: %.1f ps before repair, %.1f ps after" $mode $corner $before [worst_hold]]

write_db $database
