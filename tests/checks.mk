# Flat timing and the targets that signoff does not measure

CHECKS_BUILD   ?= $(or $(FLOW_BUILD),build)
CHECKS_OUT     ?= $(CHECKS_BUILD)/checks
CHECKS_THREADS ?= 4

# Netlists and parasitics of both levels, from the flow by default. Set FLAT_SIGNOFF_DIR to the --out folder of
# the signoff runs (one NAME folder for each level) to time signoff's own netlists and extraction instead.
FLAT_SIGNOFF_DIR ?=
ifeq ($(FLAT_SIGNOFF_DIR),)
FLAT_TOP_NETLIST         ?= $(CHECKS_BUILD)/muhabura_xpt/final.v
FLAT_PARTITION_NETLIST   ?= $(CHECKS_BUILD)/xpt_partition/final.v
FLAT_TOP_SPEF_SLOW       ?= $(CHECKS_BUILD)/muhabura_xpt/final.spef
FLAT_TOP_SPEF_FAST       ?= $(CHECKS_BUILD)/muhabura_xpt/final.spef
FLAT_PARTITION_SPEF_SLOW ?= $(CHECKS_BUILD)/xpt_partition/final.spef
FLAT_PARTITION_SPEF_FAST ?= $(CHECKS_BUILD)/xpt_partition/final.spef
else
FLAT_TOP_NETLIST         ?= $(FLAT_SIGNOFF_DIR)/muhabura_xpt/layout/final.v
FLAT_PARTITION_NETLIST   ?= $(FLAT_SIGNOFF_DIR)/xpt_partition/layout/final.v
FLAT_TOP_SPEF_SLOW       ?= $(FLAT_SIGNOFF_DIR)/muhabura_xpt/parasitics/slow.spef
FLAT_TOP_SPEF_FAST       ?= $(FLAT_SIGNOFF_DIR)/muhabura_xpt/parasitics/fast.spef
FLAT_PARTITION_SPEF_SLOW ?= $(FLAT_SIGNOFF_DIR)/xpt_partition/parasitics/slow.spef
FLAT_PARTITION_SPEF_FAST ?= $(FLAT_SIGNOFF_DIR)/xpt_partition/parasitics/fast.spef
endif
FLAT_MODES   ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_RUNS    := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner)))

TARGETS_PART_DB ?= $(CHECKS_BUILD)/xpt_partition/final.odb
TARGETS_TOP_DB  ?= $(CHECKS_BUILD)/muhabura_xpt/final.odb

CLOCK_RUNS  := $(subst flat-timing,clock-insertion,$(FLAT_RUNS))
CLOCK_LABEL ?= the routed netlists and parasitics of both levels

.PHONY: flat-timing $(FLAT_RUNS) targets-part targets-top checks-tests clock-insertion $(CLOCK_RUNS) pin-map \
  port-slack

# Keep each run's log, and fail the recipe on the tool's status rather than on tee's
$(FLAT_RUNS) $(CLOCK_RUNS) targets-part targets-top: SHELL := /bin/bash
$(FLAT_RUNS) $(CLOCK_RUNS) targets-part targets-top: .SHELLFLAGS := -o pipefail -c

# Time the flat design once for each mode and corner, in a session of its own
flat-timing: $(FLAT_RUNS)

flat_corner = $(if $(filter %-slow,$*),SLOW,FAST)

$(FLAT_RUNS): flat-timing-%:
	@mkdir -p $(CHECKS_OUT)
	FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(flat_corner)) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF_$(flat_corner)) \
	FLAT_THREADS=$(CHECKS_THREADS) sta -no_init -exit scripts/flat_timing.tcl 2>&1 | tee $(CHECKS_OUT)/$@.log

# Measure clock arrival at the registers of both levels, once for each mode and corner
clock-insertion: $(CLOCK_RUNS)

$(CLOCK_RUNS): clock-insertion-%:
	@mkdir -p $(CHECKS_OUT)
	CLOCK_MODE=$(word 1,$(subst -, ,$*)) CLOCK_CORNER=$(word 2,$(subst -, ,$*)) CLOCK_LABEL="$(CLOCK_LABEL)" \
	CLOCK_TOP_NETLIST=$(FLAT_TOP_NETLIST) CLOCK_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	CLOCK_TOP_SPEF=$(FLAT_TOP_SPEF_$(flat_corner)) CLOCK_PARTITION_SPEF=$(FLAT_PARTITION_SPEF_$(flat_corner)) \
	CLOCK_THREADS=$(CHECKS_THREADS) sta -no_init -exit scripts/clock_insertion.tcl 2>&1 | tee $(CHECKS_OUT)/$@.log

# Write the top's pin map for the integration notes from its floorplan database
PIN_MAP_DB  ?= $(CHECKS_BUILD)/muhabura_xpt/2_floorplan.odb
PIN_MAP_RUN ?= the current build

pin-map:
	PIN_MAP_DB=$(PIN_MAP_DB) PIN_MAP_RUN="$(PIN_MAP_RUN)" PIN_MAP_CSV=doc/pins/muhabura_xpt.csv \
	PIN_MAP_TABLE=doc/pins/muhabura_xpt.inc openroad -exit -no_init scripts/pin_map.tcl

# Write the port-group slack tables of the integration notes from each level's signoff timing check
PORT_SLACK_SIGNOFF ?= $(SIGNOFF_RUNS)
PORT_SLACK_RUN     ?= the current build

port-slack:
	python3 scripts/port_slack.py --level muhabura_xpt --signoff $(PORT_SLACK_SIGNOFF)/muhabura_xpt \
	  --run "$(PORT_SLACK_RUN)" --out doc/slack/muhabura_xpt.inc
	python3 scripts/port_slack.py --level xpt_partition --signoff $(PORT_SLACK_SIGNOFF)/xpt_partition \
	  --run "$(PORT_SLACK_RUN)" --out doc/slack/xpt_partition.inc

# Judge the targets of each level on its routed database
targets-part:
	@mkdir -p $(CHECKS_OUT)
	TARGETS_LEVEL=xpt_partition TARGETS_DB=$(TARGETS_PART_DB) \
	openroad -threads $(CHECKS_THREADS) -exit -no_init scripts/targets_report.tcl 2>&1 | tee $(CHECKS_OUT)/$@.log

targets-top:
	@mkdir -p $(CHECKS_OUT)
	TARGETS_LEVEL=muhabura_xpt TARGETS_DB=$(TARGETS_TOP_DB) TARGETS_PARTITION_DIR=$(dir $(TARGETS_PART_DB)) \
	openroad -threads $(CHECKS_THREADS) -exit -no_init scripts/targets_report.tcl 2>&1 | tee $(CHECKS_OUT)/$@.log

# Show that both checks fail on bad inputs
checks-tests:
	tests/flat_timing.sh
	tests/icg_test_enable.sh
	tests/targets_report.sh
	tests/clock_insertion.sh
	tests/pin_map.sh
	tests/port_slack.sh
	tests/estimated_parasitics.sh
