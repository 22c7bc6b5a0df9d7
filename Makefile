# Muhabura-XPT build

SIGNOFF_OUT ?= build/signoff-runs
LEVELS      := xpt_partition muhabura_xpt
CI_CHECKS   ?= lock,design,bench,mutants

.DEFAULT_GOAL := test

include flow/flow.mk
include tb/bench.mk

.PHONY: test ci-function ci-function-part ci-function-top ci-flow ci-floorplan ci-rule-tests ci-early

# Run what CI runs: function checks of both levels, the partition through placement, the early checks
test: ci-function ci-flow ci-floorplan ci-rule-tests ci-early

# Check the lock, design files, bench and mutants at each level
ci-function: ci-function-part ci-function-top

ci-function-part:
	signoff run signoff/xpt_partition.toml --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/xpt_partition.function

ci-function-top:
	signoff run signoff/muhabura_xpt.toml --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/muhabura_xpt.function

# Take the partition through placement and synthesize the top
ci-flow: part-place top-synth

# Hold the placed partition to the floorplan and scan targets
ci-floorplan: part-place
	CHECK_LEVEL=xpt_partition CHECK_DIR=$(PART) openroad -exit -no_init scripts/check_floorplan.tcl

# Show that the project's own checks fail on bad inputs
ci-rule-tests: part-place
	tests/tech_rules_report.sh
	tests/check_floorplan.sh

# Check constraints and taps before routing
ci-early: part-place top-synth
	signoff run signoff/xpt_partition.toml --early $(PART)/6_place.odb --out $(SIGNOFF_OUT)/xpt_partition.early
	signoff run signoff/muhabura_xpt.toml --early $(TOP)/1_synth.v --out $(SIGNOFF_OUT)/muhabura_xpt.early
