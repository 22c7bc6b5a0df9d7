# Partition xpt_partition
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME     = xpt_partition
export DESIGN_NICKNAME = xpt_partition
export PLATFORM        = asap7
export LEVEL_DIR      ?= $(PROJECT_DIR)/build/xpt_partition

# Sources
export RTL_DIR       ?= $(PROJECT_DIR)/rtl
include $(PROJECT_DIR)/flow/xpt_partition/rtl.mk
export VERILOG_FILES  = $(addprefix $(RTL_DIR)/,$(PARTITION_RTL))
export SDC_FILE       = $(PROJECT_DIR)/constraints/xpt_partition.func.sdc
export FLOW_SDC_FILE  = $(SDC_FILE)

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Synthesis
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 941

# Floorplan
export CORE_UTILIZATION = 56
export PARTITION_WIDTH  = 136
export SRAM_MASTER      = fakeram7_256x32
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Technology rules
export CLOCK_LAYERS = M5 M6

# Scan
export SCAN_CHAINS = 2

# Placement
export PLACE_DENSITY = 0.66
export DETAIL_PLACE_MAX_DISPLACEMENT = 500 100

# Clock tree, routing and views
include $(PROJECT_DIR)/flow/xpt_partition/layout.mk
