FLOW_HOME ?= /opt/orfs/flow
BUILD := $(CURDIR)/build/flow
PYTHON ?= python3

frl_lane_rtl ?= rtl/lib rtl/lane
frl_lane_sdc ?= constraints/frl_lane.sdc
frlrx_rtl ?= rtl/lib rtl/lane rtl/top
frlrx_sdc ?= constraints/frlrx.sdc

# The platform sets DONT_USE_CELLS with '=', so only the command line can extend it. DFFHQx4 has
# no scan twin. Scan flops are barred in synthesis only, so that placement can size them.
dont_use_synth := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
dont_use_pnr := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

stages := synth floorplan place cts grt route finish
common := flow/common/asap7.mk flow/common/parasitics.tcl

# stage inputs, for the content check
frl_lane.synth = $(frl_lane_rtl) $(wildcard $(dir $(frl_lane_sdc))frl_lane.*) $(call orfs_sdc,frl_lane) $(common) flow/frl_lane/config.mk \
  flow/common/scan.tcl flow/frl_lane/scan_swap.tcl
frl_lane.floorplan = $(common) flow/frl_lane/config.mk flow/common/macros.tcl flow/common/pins.tcl \
  flow/frl_lane/rows.tcl flow/frl_lane/macros.tcl flow/frl_lane/pdn.tcl flow/frl_lane/pins.tcl
frl_lane.place = $(common) flow/frl_lane/config.mk flow/common/scan.tcl flow/frl_lane/scan_stitch.tcl
frl_lane.cts = $(common) flow/frl_lane/clock.mk flow/common/clock.tcl flow/frl_lane/tree_prepare.tcl \
  flow/frl_lane/tree_repair.tcl
frl_lane.grt = $(common) flow/frl_lane/route.mk
frl_lane.route = $(common) flow/frl_lane/route.mk
frl_lane.finish = $(common) flow/frl_lane/route.mk flow/common/final_timing.tcl

# The flow copies the SDC into its results, where the SDC's own 'source' of its neighbours would
# fail, so the flow is given a one-line file that sources it in place.
orfs_results = $(BUILD)/$(1)/results/asap7/$(1)/base
orfs_sdc = $(BUILD)/$(1)/$(1).sdc
# Results repeat exactly only at a fixed thread count, so each stage has its own: 4 through
# placement (as CI places both levels), 8 from the clock tree on.
PLACE_CORES := 4
ROUTE_CORES := 8
stage_cores = $(if $(filter synth floorplan place,$(1)),$(PLACE_CORES),$(ROUTE_CORES))
# The flow's own make runs serially (-j1): its stages make files that no rule names, and under a
# parallel make a stage went looking for one before it existed.
orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) NUM_CORES=$(call stage_cores,$(2)) \
  SDC_FILE=$(call orfs_sdc,$(1)) RTL_DIRS="$($(1)_rtl)" \
  DONT_USE_CELLS="$(if $(filter synth,$(2)),$(dont_use_synth),$(dont_use_pnr))"
stamp = $(PYTHON) scripts/flow_stamp.py $(1) $(call orfs_results,$(2)) $(3) \
  $(foreach stage,$(stages),$(stage)="$($(2).$(stage))")

define stage_rule
.PHONY: $(1)-$(2)
$(1)-$(2): $(if $(3),$(1)-$(3))
	@test -f $$($(1)_sdc) || { echo "$(1): constraints $$($(1)_sdc) not found"; exit 1; }
	@mkdir -p $(BUILD)/$(1)
	@echo "source $$(abspath $$($(1)_sdc))" | cmp -s - $$(call orfs_sdc,$(1)) || \
	  echo "source $$(abspath $$($(1)_sdc))" > $$(call orfs_sdc,$(1))
	$$(call stamp,check,$(1),$(2))
	$$(call orfs,$(1),$(2)) $$($(1).$(2).args) $(2)
	$$(if $$($(1).$(2).post),$$(call post_once,$(1),$(2)))
	$$(call stamp,save,$(1),$(2))
endef

# one session of a level's flow with a single corner loaded
corner_args = CORNERS=$(1) $(if $(filter typical,$(1)),TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $$(TYPICAL_BLOCK_LIBS)')

# A stage's own step after the flow's (the top's hold repair after its tree) runs once for each
# result of the flow's stage: it leaves a marker among the stage's results, which the stamp
# check keeps in order with them and removes with them. Run on every call, it rewrote the tree
# stage's database each time a later target was made (run 026).
post_marker = $(call orfs_results,$(1))/$($(1).$(2).post_marker)
post_once = if test ! -f $(call post_marker,$(1),$(2)) -o $(call orfs_results,$(1))/$($(1).$(2).post_after) -nt $(call post_marker,$(1),$(2)); then \
	  $($(1).$(2).post) && touch $(call post_marker,$(1),$(2)); fi

$(eval $(call stage_rule,frl_lane,synth,))
$(eval $(call stage_rule,frl_lane,floorplan,synth))
$(eval $(call stage_rule,frl_lane,place,floorplan))
$(eval $(call stage_rule,frl_lane,cts,place))
$(eval $(call stage_rule,frl_lane,grt,cts))
$(eval $(call stage_rule,frl_lane,route,grt))
$(eval $(call stage_rule,frl_lane,finish,route))

# ECO on the routed partition, into a flow variant of its own that then gets the final report
# and GDS. Each session loads one mode and one corner, as sign-off times them, and starts from
# the database that the session before it wrote. Hold is repaired at FF and TT, then setup and
# slew at SS, in each mode, and a second pass at each corner repairs only what the first broke.
# Hold is repaired to 12 ps, since flat timing reads hold inside a partition up to 6 ps worse
# than the partition alone, and a session agrees with sign-off within 2.2 ps (run 021). The
# second pass repairs to 6 ps, so that a session that finds a miss mends the endpoints near it
# rather than every endpoint that the first pass left between 12 and 16 ps (596 buffers in a
# trial of run 021 at 16 ps, which took utilization over 54%). A session whose route is left
# with markers, or stops with DRT-1231, names the held nets in the way and runs a second time;
# the last route runs a third time, on the whole block's guides, when its second attempt stops.
# A session whose database was made from its input, its scripts and its settings as they stand
# (their checksum is kept beside it) is not run again, so that a stopped ECO goes on from the
# last session it saved. A comparison of dates ran a saved session again once the stamp check
# had touched its input.
# The sessions run a copy of the ECO script taken when the ECO starts: OpenROAD reads a script
# as it runs it, and a session whose script was edited under it went on into the new text and
# failed (run 025). The last session routes the whole
# block once more, to repair the corner spacing that the router does not check against held
# wires.
frl_lane_eco := $(BUILD)/frl_lane/results/asap7/frl_lane/eco
# both passes over every mode and corner, with each pass's hold margin, then the last route
eco_sessions = $(foreach margin,$(1) $(2),$(foreach mode,shift func,$(foreach corner,fast typical slow,$(mode):$(corner):$(margin)))) \
  route:slow:0
frl_lane_eco_sessions := $(call eco_sessions,12,6)
# Hold between the partition's rx and core trees in shift, by corner: a tenth of the top's pin
# arrival for the two spines' derates (225, 270 and 345 ps at FF, TT and SS on run 027's top),
# 5 ps for the alignment of the two pins and 5 ps for flat timing's reading inside a partition.
frl_lane_cross_hold := fast 33 typical 37 slow 45
frl_lane_eco_typical := $$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)
.PHONY: frl_lane-eco
frl_lane-eco: frl_lane-finish
	mkdir -p $(frl_lane_eco)
	cp flow/common/eco.tcl $(frl_lane_eco)/eco_script.tcl
	scripts=$$(cat $(frl_lane_eco)/eco_script.tcl | sha256sum | cut -c1-64); \
	input=$(call orfs_results,frl_lane)/6_final.odb; number=0; \
	for session in $(frl_lane_eco_sessions); do \
	  set -- $$(echo $$session | tr : ' '); number=$$((number + 1)); \
	  output=$(frl_lane_eco)/6_eco_$${number}_$$1_$$2.odb; \
	  digest=$$({ sha256sum < $$input; echo $$scripts $$session; } | sha256sum | cut -c1-64); \
	  if test -f $$output && test "$$(cat $$output.input 2>/dev/null)" = "$$digest"; then input=$$output; continue; fi; \
	  blocked=$(BUILD)/frl_lane/objects/asap7/frl_lane/eco/6_eco_$${number}_$$1_$$2_blocked.txt; \
	  rm -f $$blocked; \
	  for attempt in 1 2 3; do \
	    $(call orfs,frl_lane,finish) FLOW_VARIANT=eco run RUN_SCRIPT=$(frl_lane_eco)/eco_script.tcl \
	      RUN_LOG_NAME_STEM=eco_$${number}_$$1_$$2_$$attempt CORNERS=$$2 TYPICAL_LIB_FILES='$(frl_lane_eco_typical)' \
	      ECO_CROSS_HOLD_MARGIN='$(frl_lane_cross_hold)' \
	      $${4:+DETAILED_ROUTE_END_ITERATION=$$4} ECO_MODE=$$1 ECO_HOLD_MARGIN=$$3 ECO_ATTEMPT=$$attempt ECO_INPUT=$$input ECO_OUTPUT=$$output && break; \
	    test $$attempt = 1 -a -f $$blocked || test $$attempt = 2 -a $$1 = route || exit 1; \
	  done; \
	  test -f $$output || exit 1; \
	  echo $$digest > $$output.input; \
	  input=$$output; \
	done; \
	cp $$input $(frl_lane_eco)/6_1_fill.odb
	cp $(call orfs_results,frl_lane)/6_final.sdc $(frl_lane_eco)/6_1_fill.sdc
	cp $(call orfs_results,frl_lane)/6_final.sdc $(frl_lane_eco)/6_final.sdc
	$(call orfs,frl_lane,finish) FLOW_VARIANT=eco do-6_report do-gds

# The views take the ECO's result as it stands, and run the ECO only when it has none.
$(frl_lane_eco)/6_final.gds:
	$(MAKE) --no-print-directory frl_lane-eco

# Hand-off views of the routed partition, after its ECO: Liberty one corner a session from the
# constraints without a driving cell on the clock ports, LEF, netlist, SPEF and GDS.
frl_lane_handoff := $(BUILD)/frl_lane/views
.PHONY: frl_lane-views
frl_lane-views: $(frl_lane_eco)/6_final.gds
	for corner in slow fast; do \
	  $(call orfs,frl_lane,finish) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=views_$$corner ABSTRACT_MIN_VIEW=1 \
	    CORNERS=$$corner ABSTRACT_SOURCE=6_final ABSTRACT_SDC=$(abspath $(frl_lane_sdc)) ABSTRACT_DIR=$(frl_lane_handoff) || exit 1; \
	done
	cp $(frl_lane_eco)/6_final.gds $(frl_lane_handoff)/frl_lane.gds
	cp $(frl_lane_eco)/6_final.v $(frl_lane_handoff)/frl_lane.v
	cp $(frl_lane_eco)/6_final.spef $(frl_lane_handoff)/frl_lane.spef

# Views of the routed partition before its ECO, one corner a session, on which the top is built
# while the partition's ECO runs. The ECO adds hold buffers inside the partition and leaves its
# tree and pins as they are, so the top's tree is balanced to the same latency; the top's ECO and
# sign-off then read the final views.
frl_lane_routed_views := $(BUILD)/frl_lane/routed_views
.PHONY: frl_lane-routed-views
frl_lane-routed-views: frl_lane-finish
	for corner in slow fast typical; do \
	  $(call orfs,frl_lane,finish) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=routed_views_$$corner ABSTRACT_MIN_VIEW=1 \
	    CORNERS=$$corner TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' ABSTRACT_SOURCE=6_final \
	    ABSTRACT_SDC=$(abspath $(frl_lane_sdc)) ABSTRACT_DIR=$(frl_lane_routed_views) || exit 1; \
	done
	cp $(call orfs_results,frl_lane)/6_final.gds $(frl_lane_routed_views)/frl_lane.gds

# Views of the placed partition for the top, one corner a session. They rest on placement
# parasitics and ideal clocks, so the top's figures from them are estimates.
frl_lane_views := $(BUILD)/frl_lane/abstract
.PHONY: frl_lane-abstract
frl_lane-abstract: frl_lane-place
	for corner in slow fast; do \
	  $(call orfs,frl_lane,place) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    CORNERS=$$corner ABSTRACT_SOURCE=3_place ABSTRACT_SDC=$(abspath $(frl_lane_sdc)) ABSTRACT_DIR=$(frl_lane_views) || exit 1; \
	done
	$(call orfs,frl_lane,place) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_typical \
	  CORNERS=typical TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' ABSTRACT_SOURCE=3_place \
	  ABSTRACT_SDC=$(abspath $(frl_lane_sdc)) ABSTRACT_DIR=$(frl_lane_views)

# The top reads the partition's placed views by default, and the routed partition's hand-off
# views when frlrx_partition names them.
frlrx_partition ?= $(frl_lane_views)
export PARTITION_DIR := $(abspath $(frlrx_partition))
# the partition views that the top's ECO, its final report and its GDS read
frlrx_eco_partition ?= $(frlrx_partition)
frlrx_eco_orfs = $(call orfs,frlrx,finish) PARTITION_DIR=$(abspath $(frlrx_eco_partition))

frlrx.synth = $(frlrx_rtl) $(wildcard $(dir $(frlrx_sdc))frlrx.*) $(call orfs_sdc,frlrx) $(common) flow/frlrx/config.mk \
  flow/common/scan.tcl flow/frlrx/scan_swap.tcl $(frlrx_partition)/frl_lane.lef

$(eval $(call stage_rule,frlrx,synth,))
# the placed partition's views are made only when the top reads them
frlrx-synth: $(if $(filter $(abspath $(frl_lane_views)),$(abspath $(frlrx_partition))),frl_lane-abstract)

frlrx.floorplan = $(common) flow/frlrx/config.mk flow/common/macros.tcl flow/common/pins.tcl \
  flow/frlrx/macros.tcl flow/frlrx/tapcell.tcl flow/frlrx/pdn.tcl flow/frlrx/pins.tcl
frlrx.place = $(common) flow/frlrx/config.mk flow/common/scan.tcl flow/frlrx/scan_stitch.tcl flow/frlrx/clock_roots.tcl flow/frlrx/global_place_post.tcl \
  $(frlrx_partition)/frl_lane_slow.lib $(frlrx_partition)/frl_lane_fast.lib
frlrx.cts = $(common) flow/frlrx/clock.mk flow/common/clock.tcl flow/frlrx/tree_prepare.tcl \
  flow/frlrx/tree_repair.tcl flow/frlrx/tree_report.tcl flow/common/hold_repair.tcl $(frlrx_partition)/frl_lane_typical.lib
# hold repair after the tree, one mode and one corner a session (FF, then SS), on the stage's
# own result; TT is left to the ECO, which sees it between the two
frlrx.cts.post_after = 4_1_cts.odb
frlrx.cts.post_marker = 4_post.done
frlrx.cts.post = $(foreach mode,func shift,$(foreach corner,fast slow, \
  $(call orfs,frlrx,cts) run RUN_SCRIPT=$(CURDIR)/flow/common/hold_repair.tcl RUN_LOG_NAME_STEM=hold_$(mode)_$(corner) \
  HOLD_MODE=$(mode) HOLD_DATABASE=4_cts.odb $(call corner_args,$(corner)) &&)) true
frlrx.grt = $(common) flow/frlrx/route.mk
frlrx.route = $(common) flow/frlrx/route.mk
frlrx.finish = $(common) flow/frlrx/route.mk flow/common/final_timing.tcl flow/frlrx/net_names.tcl
frlrx.finish.args = PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/frlrx/net_names.tcl

$(eval $(call stage_rule,frlrx,floorplan,synth))
$(eval $(call stage_rule,frlrx,place,floorplan))
$(eval $(call stage_rule,frlrx,cts,place))
$(eval $(call stage_rule,frlrx,grt,cts))
$(eval $(call stage_rule,frlrx,route,grt))
$(eval $(call stage_rule,frlrx,finish,route))

# reports on a placed level, without rebuilding it
define report_rules
.PHONY: $(1)-check $(1)-report $(1)-picture
$(1)-check:
	$(PYTHON) scripts/check_floorplan.py $(1)

$(1)-report:
	$$(call orfs,$(1),place) run RUN_SCRIPT=$(CURDIR)/flow/common/place_report.tcl RUN_LOG_NAME_STEM=place_report
	@cat $(BUILD)/$(1)/reports/asap7/$(1)/base/place_summary.rpt

$(1)-picture:
	PICTURE_ODB=$(call orfs_results,$(1))/3_place.odb PICTURE_PNG=$(BUILD)/$(1)/$(1)_place.png PICTURE_WIDTH=$(2) \
	  openroad -python -no_init -no_splash -exit flow/common/picture.py

.PHONY: $(1)-clean
$(1)-clean:
	rm -rf $(BUILD)/$(1)
endef

# The project's own measures of a routed level, for the targets that sign-off does not judge.
# Clocks and hold are read one corner and one mode a session.
define closure_rules
.PHONY: $(1)-closure $(1)-picture-routed
$(1)-closure:
	@failed=0; \
	$(PYTHON) scripts/hold_buffers.py $(1) --odb $(BUILD)/$(1)/results/asap7/$(1)/$(3)/6_final.odb || failed=1; \
	$(PYTHON) scripts/vt_mix.py $(1) --odb $(BUILD)/$(1)/results/asap7/$(1)/$(3)/6_final.odb || failed=1; \
	$(PYTHON) scripts/routing_layers.py $(1) --odb $(BUILD)/$(1)/results/asap7/$(1)/$(3)/6_final.odb || failed=1; \
	for corner in slow typical fast; do \
	  for mode in func shift; do \
	    $$(call orfs,$(1),finish) FLOW_VARIANT=$(3) run RUN_SCRIPT=$(CURDIR)/scripts/clock_timing.tcl \
	      RUN_LOG_NAME_STEM=clock_timing_$$$${corner}_$$$$mode TIMING_CORNER=$$$$corner TIMING_MODE=$$$$mode > /dev/null || failed=1; \
	    grep -h '^\(PASS\|FAIL\)' $(BUILD)/$(1)/logs/asap7/$(1)/$(3)/clock_timing_$$$${corner}_$$$$mode.log; \
	  done; \
	done; \
	test $$$$failed = 0

$(1)-picture-routed:
	PICTURE_ODB=$(BUILD)/$(1)/results/asap7/$(1)/$(3)/6_final.odb PICTURE_PNG=$(BUILD)/$(1)/$(1)_routed.png PICTURE_WIDTH=$(2) \
	  openroad -python -no_init -no_splash -exit flow/common/picture.py
endef

$(eval $(call report_rules,frl_lane,1600))
$(eval $(call closure_rules,frl_lane,800,eco))
$(eval $(call report_rules,frlrx,1200))

# ECO on the routed top, in the same sessions as on the partition. Hold is repaired to 6 ps in
# both passes, since the top's own paths need no room for flat timing inside a partition, and
# each buffer counts against the top's 10% share. The typical corner reads the partition's
# typical view.
frlrx_eco := $(BUILD)/frlrx/results/asap7/frlrx/eco
# Func sessions at SS and FF follow the last route and mend what is still over a limit there:
# on run 026 the divider's scan enable pin, 4.7 ps over the slew limit at SS, and on run 029 one
# cfg_clk to core_clk hop, -0.3 ps of hold at FF, which the session at SS does not time.
# Three alignment sessions come first. Each brings every partition's scan_clk port to its lead
# over the partition's core_clk port in shift on the routed top (flow/frlrx/clock_align.tcl), at
# TT, between the corners. Each later one mends what the one before it missed, since the edits
# are estimated before their wires are routed: on the trial top of run 027 the first left the
# ports 10 to 17 ps short of their lead and the second -5.0 to +8.5 ps from it. Ahead of them
# an alignment session at SS moves the top's own core_clk registers within the partitions'
# band by delay buffers in front of the top's tree chain, from both bands read flat at each
# corner: the tree stage's aim, by the partition view's latency and the placement estimate, left
# them 126.1 ps apart through the hierarchy at SS on run 028. One more alignment session at TT
# follows the last route: on run 030 the last route's third attempt routed every net again and
# left two scan_clk ports 10 ps early against their aim, and hold inside u_lane0 at -0.8 ps at FF.
# Shift sessions at each corner follow it, since its buffers move the partitions' scan_clk pins
# after every shift repair: on run 031 one buffer put u_lane1's pin 9 ps past its aim, and the
# lane inputs into it read -3.7 ps of hold at FF in shift by sign-off.
# One more plain route of the whole top closes the ECO, since the sessions after the last route
# hold every other net as fixed wiring and leave what the router does not check against it: on
# run 032 three of them left one M2 corner-spacing marker, found by sign-off. It runs the router's
# first two passes only (a fourth field of a session gives its DETAILED_ROUTE_END_ITERATION): the
# third pass of a plain route of the routed top stopped on DRT-1231 in runs 030 and 031, and the
# first two leave the routed nets in place but for the markers.
# Sessions at FF in each mode follow it and mend hold below 2 ps, the sessions' agreement with
# sign-off, so that they route nothing where nothing comes near a miss.
frlrx_eco_sessions := align:slow:0 align:typical:0 align:typical:0 align:typical:0 $(call eco_sessions,6,6) \
  align:typical:0 shift:fast:6 shift:typical:6 shift:slow:6 func:slow:6 func:fast:6 route:slow:0:1 shift:fast:2 func:fast:2
frlrx_eco_typical := $$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $$(PARTITION_DIR)/frl_lane_typical.lib
# Outputs keep 36 ps of hold in shift at FF, since flat timing reads their reference register
# 30.0 ps later than the views do (run 042, flow/common/eco.tcl).
frlrx_port_hold := fast 36
# Partition inputs keep 20 ps of hold at FF in both modes, since flat timing read one 13.8 ps
# below the views (run 043, flow/common/eco.tcl).
frlrx_lane_hold := fast 20
.PHONY: frlrx-eco
frlrx-eco: frlrx-finish
	mkdir -p $(frlrx_eco)
	cp flow/common/eco.tcl $(frlrx_eco)/eco_script.tcl
	scripts=$$(cat $(frlrx_eco)/eco_script.tcl flow/frlrx/clock_align.tcl flow/frlrx/clock_pins.tcl scripts/flat_read.tcl | sha256sum | cut -c1-64); \
	input=$(call orfs_results,frlrx)/6_final.odb; number=0; \
	for session in $(frlrx_eco_sessions); do \
	  set -- $$(echo $$session | tr : ' '); number=$$((number + 1)); \
	  output=$(frlrx_eco)/6_eco_$${number}_$$1_$$2.odb; \
	  digest=$$({ sha256sum < $$input; echo $$scripts $$session $(frlrx_port_hold) $(frlrx_lane_hold); } | sha256sum | cut -c1-64); \
	  if test -f $$output && test "$$(cat $$output.input 2>/dev/null)" = "$$digest"; then input=$$output; continue; fi; \
	  blocked=$(BUILD)/frlrx/objects/asap7/frlrx/eco/6_eco_$${number}_$$1_$$2_blocked.txt; \
	  rm -f $$blocked; \
	  for attempt in 1 2 3; do \
	    $(frlrx_eco_orfs) FLOW_VARIANT=eco run RUN_SCRIPT=$(frlrx_eco)/eco_script.tcl \
	      RUN_LOG_NAME_STEM=eco_$${number}_$$1_$$2_$$attempt CORNERS=$$2 TYPICAL_LIB_FILES='$(frlrx_eco_typical)' \
	      ECO_RELEASE_PORTS='rx_data* rx_rst_n*' ECO_CLOCK_SLEW_PS=54 ECO_ALIGN_TCL=$(CURDIR)/flow/frlrx/clock_align.tcl \
	      ECO_PORT_HOLD_MARGIN='$(frlrx_port_hold)' ECO_LANE_HOLD_MARGIN='$(frlrx_lane_hold)' ECO_MIN_VIEWS=$(abspath $(frlrx_eco_partition))/frl_lane_$${2}_min.lib \
	      $${4:+DETAILED_ROUTE_END_ITERATION=$$4} ECO_MODE=$$1 ECO_HOLD_MARGIN=$$3 ECO_ATTEMPT=$$attempt ECO_INPUT=$$input ECO_OUTPUT=$$output && break; \
	    test $$attempt = 1 -a -f $$blocked || test $$attempt = 2 -a $$1 = route || exit 1; \
	  done; \
	  test -f $$output || exit 1; \
	  echo $$digest > $$output.input; \
	  input=$$output; \
	done; \
	cp $$input $(frlrx_eco)/6_1_fill.odb
	SUPPLY_DATABASE=$(frlrx_eco)/6_1_fill.odb openroad -no_init -no_splash -exit flow/common/supply_pins.tcl
	cp $(call orfs_results,frlrx)/6_final.sdc $(frlrx_eco)/6_1_fill.sdc
	cp $(call orfs_results,frlrx)/6_final.sdc $(frlrx_eco)/6_final.sdc
	$(frlrx_eco_orfs) $(frlrx.finish.args) FLOW_VARIANT=eco do-6_report do-gds

# The partition's typical view, for hold at TT at the top. The platform names no typical
# library list, so the session is given one.
.PHONY: frl_lane-typical-view
frl_lane-typical-view:
	$(call orfs,frl_lane,finish) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=views_typical ABSTRACT_MIN_VIEW=1 \
	  CORNERS=typical TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' ABSTRACT_SOURCE=6_final \
	  ABSTRACT_SDC=$(abspath $(frl_lane_sdc)) ABSTRACT_DIR=$(frl_lane_handoff)

# Flat timing of the top with its eight partitions, one corner and one mode a session.
flat_corners := slow typical fast
.PHONY: frlrx-flat frlrx-flat-broken
frlrx-flat:
	@mkdir -p $(BUILD)/frlrx/flat; failed=0; \
	for corner in $(flat_corners); do \
	  for mode in func shift; do \
	    log=$(BUILD)/frlrx/flat/$${corner}_$$mode.log; \
	    FLAT_CORNER=$$corner FLAT_MODE=$$mode sta -no_splash -exit scripts/flat_timing.tcl > $$log 2>&1 || failed=1; \
	    grep -q 'hold worst slack' $$log || { echo "FAIL flat $$mode $$corner: no result, see $$log"; failed=1; }; \
	    grep -h '^\(PASS\|FAIL\)' $$log; \
	  done; \
	done; \
	test $$failed = 0

# A partition whose clock arrives late must fail the flat check.
frlrx-flat-broken:
	@mkdir -p $(BUILD)/frlrx/flat
	! FLAT_CORNER=slow FLAT_MODE=func FLAT_EDIT=tests/cases/flat_timing/late_partition.tcl \
	  sta -no_splash -exit scripts/flat_timing.tcl > $(BUILD)/frlrx/flat/broken.log 2>&1
	grep -h '^FAIL' $(BUILD)/frlrx/flat/broken.log

.PHONY: frlrx-picture-routed
frlrx-picture-routed:
	PICTURE_ODB=$(frlrx_eco)/6_final.odb PICTURE_PNG=$(BUILD)/frlrx/frlrx_routed.png PICTURE_WIDTH=360 \
	  openroad -python -no_init -no_splash -exit flow/common/picture.py

# Every level from its sources to GDS with its ECO, then sign-off and the project's own checks on
# each. A failing check does not stop the others, and the target fails at the end.
.PHONY: signoff
# The top is built on the routed partition's views while the partition's ECO and final views are
# made beside it; the top's ECO then reads the final views.
.PHONY: frl_lane-final-views frlrx-final
frl_lane-final-views:
	$(MAKE) --no-print-directory frl_lane-views
	$(MAKE) --no-print-directory frl_lane-typical-view

frlrx-final:
	$(MAKE) --no-print-directory frl_lane-routed-views
	$(MAKE) --no-print-directory -j2 frl_lane-final-views frlrx-finish frlrx_partition=$(frl_lane_routed_views)
	$(MAKE) --no-print-directory frlrx-eco frlrx_partition=$(frl_lane_routed_views) frlrx_eco_partition=$(frl_lane_handoff)

# The partition's sign-off runs beside the top's ECO, and the top's beside the project's scripts.
signoff:
	$(MAKE) --no-print-directory frl_lane-routed-views
	$(MAKE) --no-print-directory -j2 frl_lane-final-views frlrx-finish frlrx_partition=$(frl_lane_routed_views)
	@failed=0; \
	signoff run signoff/frl_lane.toml --out build/signoff/frl_lane --record -j 6 > build/signoff_frl_lane.log 2>&1 & lane=$$!; \
	$(MAKE) --no-print-directory frlrx-eco frlrx_partition=$(frl_lane_routed_views) frlrx_eco_partition=$(frl_lane_handoff) || failed=1; \
	wait $$lane || failed=1; \
	tail -n 30 build/signoff_frl_lane.log; \
	test $$failed = 0 || exit 1; \
	signoff run signoff/frlrx.toml --out build/signoff/frlrx --record -j 10 > build/signoff_frlrx.log 2>&1 & top=$$!; \
	$(MAKE) --no-print-directory frl_lane-closure || failed=1; \
	$(PYTHON) scripts/check_floorplan.py frl_lane || failed=1; \
	$(PYTHON) scripts/check_floorplan.py frlrx || failed=1; \
	$(PYTHON) scripts/check_floorplan.py frl_lane --odb $(frl_lane_eco)/6_final.odb || failed=1; \
	$(PYTHON) scripts/check_floorplan.py frlrx --odb $(frlrx_eco)/6_final.odb || failed=1; \
	$(PYTHON) scripts/hold_buffers.py frlrx --odb $(frlrx_eco)/6_final.odb || failed=1; \
	$(PYTHON) scripts/vt_mix.py frlrx --odb $(frlrx_eco)/6_final.odb || failed=1; \
	$(PYTHON) scripts/routing_layers.py frlrx --odb $(frlrx_eco)/6_final.odb || failed=1; \
	$(PYTHON) scripts/check_lockups.py --odb $(frlrx_eco)/6_final.odb --lane-odb $(frl_lane_eco)/6_final.odb || failed=1; \
	scripts/xcheck.sh || failed=1; \
	$(PYTHON) scripts/scan_shift.py frl_lane --odb $(frl_lane_eco)/6_final.odb || failed=1; \
	$(PYTHON) scripts/scan_shift.py frlrx --odb $(frlrx_eco)/6_final.odb --lane-odb $(frl_lane_eco)/6_final.odb || failed=1; \
	$(MAKE) --no-print-directory frlrx-flat || failed=1; \
	wait $$top || failed=1; \
	tail -n 30 build/signoff_frlrx.log; \
	test $$failed = 0

# Hand-off of both levels, built from the final databases. A level's ECO runs only when its final
# files are missing, so the hand-off makes no flow run of its own.
handoff := $(CURDIR)/build/handoff
handoff_corners := slow typical fast
handoff_check := $(BUILD)/frlrx/handoff

$(frl_lane_eco)/6_final.odb $(frl_lane_eco)/6_final.v $(frl_lane_eco)/6_final.spef &:
	$(MAKE) --no-print-directory frl_lane-eco

$(frlrx_eco)/6_final.odb $(frlrx_eco)/6_final.gds $(frlrx_eco)/6_final.v $(frlrx_eco)/6_final.spef &:
	$(MAKE) --no-print-directory frlrx-final

# netlists, layouts and parasitics as the final databases have them
define handoff_copies
$(handoff)/$(1)/$(1).v: $($(1)_eco)/6_final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(handoff)/$(1)/$(1).gds: $($(1)_eco)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

# The platform has one extraction rule set with a single density model, so every corner gets the
# same SPEF.
$(handoff)/$(1)/$(1)_%.spef: $($(1)_eco)/6_final.spef
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(eval $(call handoff_copies,frl_lane))
$(eval $(call handoff_copies,frlrx))

# Liberty and LEF, one corner a session, from the constraints without a driving cell. The top's
# sessions read the partition's views from the hand-off itself.
$(handoff)/frl_lane/frl_lane_%.lib: $(frl_lane_eco)/6_final.odb $(frl_lane_eco)/6_final.spef
	$(call orfs,frl_lane,finish) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/common/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_$* ABSTRACT_MIN_VIEW=1 \
	  CORNERS=$* TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' ABSTRACT_SOURCE=6_final \
	  ABSTRACT_SDC=$(abspath $(frl_lane_sdc)) ABSTRACT_DIR=$(handoff)/frl_lane

handoff_top = $(call orfs,frlrx,finish) FLOW_VARIANT=eco PARTITION_DIR=$(handoff)/frl_lane \
  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) $(handoff)/frl_lane/frl_lane_typical.lib'

$(handoff)/frlrx/frlrx_%.lib: $(frlrx_eco)/6_final.odb $(frlrx_eco)/6_final.spef $(handoff)/frl_lane/frl_lane_%.lib
	$(handoff_top) run RUN_SCRIPT=$(CURDIR)/flow/common/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_$* \
	  CORNERS=$* ABSTRACT_SOURCE=6_final ABSTRACT_SDC=$(abspath $(frlrx_sdc)) ABSTRACT_DIR=$(handoff)/frlrx

$(handoff)/frl_lane/frl_lane.lef: $(handoff)/frl_lane/frl_lane_slow.lib
# the minimum-delay views come from the same session as each corner's view
$(foreach corner,$(handoff_corners),$(eval $(handoff)/frl_lane/frl_lane_$(corner)_min.lib: $(handoff)/frl_lane/frl_lane_$(corner).lib ;))
$(handoff)/frlrx/frlrx.lef: $(handoff)/frlrx/frlrx_slow.lib

# The top's constraints of each mode, written flat on the final database with every corner
# loaded, then read back on the hand-off's own files, which must give the same timing.
handoff_partition := $(foreach corner,$(handoff_corners),$(handoff)/frl_lane/frl_lane_$(corner).lib) \
  $(handoff)/frl_lane/frl_lane.lef

$(handoff)/frlrx/frlrx.%.sdc: $(frlrx_eco)/6_final.odb $(frlrx_eco)/6_final.spef $(handoff_partition) \
  $(wildcard constraints/frlrx.*) flow/common/handoff_sdc.tcl
	@mkdir -p $(handoff_check)
	$(handoff_top) run RUN_SCRIPT=$(CURDIR)/flow/common/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$* \
	  CORNERS='$(handoff_corners)' HANDOFF_SDC_SOURCE=$(CURDIR)/constraints/frlrx.$*.sdc \
	  HANDOFF_SDC_OUT=$@ HANDOFF_SDC_FIGURES=$(handoff_check)/$*.figures

handoff_sdc_check = $(handoff_top) run RUN_SCRIPT=$(CURDIR)/flow/common/handoff_sdc_check.tcl \
  CORNERS='$(handoff_corners)' HANDOFF_DIR=$(handoff)/frlrx HANDOFF_SDC_OUT=$(handoff)/frlrx/frlrx.$(1).sdc \
  HANDOFF_SDC_FIGURES=$(handoff_check)/$(1).figures

$(handoff_check)/%.checked: $(handoff)/frlrx/frlrx.%.sdc $(handoff)/frlrx/frlrx.v $(handoff_partition) \
  $(foreach corner,$(handoff_corners),$(handoff)/frlrx/frlrx_$(corner).spef) flow/common/handoff_sdc_check.tcl
	$(call handoff_sdc_check,$*) RUN_LOG_NAME_STEM=handoff_check_$*
	touch $@

handoff_files := $(foreach level,frl_lane frlrx,$(handoff)/$(level)/$(level).v $(handoff)/$(level)/$(level).gds \
  $(handoff)/$(level)/$(level).lef $(foreach corner,$(handoff_corners),$(handoff)/$(level)/$(level)_$(corner).lib \
  $(handoff)/$(level)/$(level)_$(corner).spef)) $(handoff)/frlrx/frlrx.func.sdc $(handoff)/frlrx/frlrx.shift.sdc \
  $(foreach corner,$(handoff_corners),$(handoff)/frl_lane/frl_lane_$(corner)_min.lib)

.PHONY: handoff handoff-broken
handoff: $(handoff_files) $(handoff_check)/func.checked $(handoff_check)/shift.checked
	$(PYTHON) scripts/handoff_manifest.py $(handoff) --source frl_lane=$(frl_lane_eco) --source frlrx=$(frlrx_eco)

# Constraints without their hold exceptions must fail the read-back, and a partition GDS that
# lacks one cell of the one merged into the top must fail the manifest.
handoff-broken: $(handoff_check)/func.checked
	! $(call handoff_sdc_check,func) RUN_LOG_NAME_STEM=handoff_check_broken \
	  HANDOFF_SDC_EDIT=$(CURDIR)/tests/cases/handoff/frlrx_broken.tcl > $(handoff_check)/broken.log 2>&1
	grep -h '^FAIL' $(handoff_check)/broken.log
	rm -rf $(handoff_check)/broken
	mkdir -p $(handoff_check)/broken/frl_lane $(handoff_check)/broken/frlrx
	ln -s $(handoff)/frlrx/* $(handoff_check)/broken/frlrx/
	ln -s $(handoff)/frl_lane/* $(handoff_check)/broken/frl_lane/
	rm $(handoff_check)/broken/frl_lane/frl_lane.gds
	$(PYTHON) tests/cases/handoff/frl_lane_gds_broken.py $(handoff)/frl_lane/frl_lane.gds $(handoff_check)/broken/frl_lane/frl_lane.gds
	! $(PYTHON) scripts/handoff_manifest.py $(handoff_check)/broken

include scan_shift.mk
include ci.mk
include size.mk
