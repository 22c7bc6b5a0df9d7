# Top muhabura_xpt
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME     = muhabura_xpt
export DESIGN_NICKNAME = muhabura_xpt
export PLATFORM        = asap7
export LEVEL_DIR      ?= $(PROJECT_DIR)/build/muhabura_xpt

# Sources
export RTL_DIR       ?= $(PROJECT_DIR)/rtl
export VERILOG_FILES  = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE       = $(PROJECT_DIR)/constraints/muhabura_xpt.func.sdc
export FLOW_SDC_FILE  = $(SDC_FILE)

# Macros and the routed partition's views
# The FIFO macro's Liberty lets synthesis read the partition's sources, which it then keeps as a black box.
export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export PARTITION_LEF      = $(LEVEL_DIR)/../xpt_partition/xpt_partition.lef
PARTITION_LIB_STEM       ?= xpt_partition
export PARTITION_SLOW_LIB = $(LEVEL_DIR)/../xpt_partition/$(PARTITION_LIB_STEM)_slow.lib
export PARTITION_FAST_LIB = $(LEVEL_DIR)/../xpt_partition/$(PARTITION_LIB_STEM)_fast.lib

# Synthesis
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export SYNTH_BLACKBOXES       = xpt_partition
# Keep every module, because the size threshold cannot cost the partition's black box.
export SYNTH_MINIMUM_KEEP_SIZE =
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 941

# Floorplan
export WEST_COLUMN_WIDTH = 80
export EAST_STRIP_WIDTH  = 4
# Outline height fixed at RTL freeze, in um
export DIE_HEIGHT        = 297.72
# Least channel between partitions, in um; their origins on the pin-track grid make each channel up to 0.19 um wider
export PARTITION_CHANNEL = 1.8
export SRAM_MASTER       = fakeram7_2048x39
export SRAM_LOGIC_COLUMN = 25
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Technology rules
export CLOCK_LAYERS = M6 M7

# Scan
export SCAN_CHAINS = 9

# Placement
export PLACE_DENSITY = 0.66
# Let repair buffers that land over a partition reach the west column or the east strip, in sites and rows
export DETAIL_PLACE_MAX_DISPLACEMENT = 2600 400

# Clock tree and routing
include $(PROJECT_DIR)/flow/muhabura_xpt/layout.mk
