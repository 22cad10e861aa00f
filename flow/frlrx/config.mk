export DESIGN_NAME = frlrx
export DESIGN_NICKNAME = frlrx

include $(dir $(DESIGN_CONFIG))../common/asap7.mk

export BLOCK_DIR := $(PROJECT_DIR)/flow/frlrx
export PARTITION_DIR ?= $(PROJECT_DIR)/build/flow/frl_lane/abstract

# design
RTL_DIRS ?= rtl/lib rtl/lane rtl/top
export VERILOG_FILES = $(foreach dir,$(RTL_DIRS),$(wildcard $(PROJECT_DIR)/$(dir)/*.sv))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/frlrx.sdc
export SYNTH_BLACKBOXES = frl_lane
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PARTITION_DIR)/frl_lane.lef
# the partition's layout, merged into the top's GDS
export ADDITIONAL_GDS = $(PARTITION_DIR)/frl_lane.gds
# the lane's register files are listed only so that synthesis can read the lane's RTL around the black box
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# The partition's timing views are written one corner a session, and only the placement and
# timing stages read them, so synthesis does not wait for them.
SLOW_LIB_FILES += $(PARTITION_DIR)/frl_lane_slow.lib
FAST_LIB_FILES += $(PARTITION_DIR)/frl_lane_fast.lib
export TYPICAL_BLOCK_LIBS = $(PARTITION_DIR)/frl_lane_typical.lib

# synthesis and scan
export POST_SYNTH_TCL = $(BLOCK_DIR)/scan_swap.tcl

# floorplan
# The core's corners must lie on the site grid counted from the die origin (0.054 by 0.27 um), or
# the floorplan shrinks the core to that grid and loses a row of the 1,166 that the column needs.
# A 232.968 um core is not a whole number of sites, so it is 4,314 sites (232.956 um) wide.
export DIE_AREA = 0 0 234.968 316.82
export CORE_AREA = 1.026 1.08 233.982 315.9
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MACRO_PLACE_HALO = 1 1
export TAPCELL_TCL = $(BLOCK_DIR)/tapcell.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export POST_PDN_TCL = $(BLOCK_DIR)/pins.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/global_place_post.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Settings of the later stages are kept apart, so that a change to them reruns the flow from
# their own stage.
include $(BLOCK_DIR)/clock.mk
include $(BLOCK_DIR)/route.mk
