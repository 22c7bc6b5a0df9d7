# Muhabura-XPT build

SIGNOFF_OUT ?= build/signoff-runs
LEVELS      := xpt_partition muhabura_xpt

.DEFAULT_GOAL := test

include flow/flow.mk
include tb/bench.mk

.PHONY: test ci-function ci-flow ci-early ci-floorplan

# Run what CI runs: function checks of both levels, the partition through placement, early checks
test: ci-function ci-flow ci-floorplan ci-early

# Check the bench, design files and lock at both levels
ci-function:
	@for level in $(LEVELS); do \
	  echo "== signoff function checks: $$level"; \
	  signoff run signoff/$$level.toml --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/$$level.function || exit 1; \
	done

CI_CHECKS ?= lock,design,bench

# Take the partition through placement
ci-flow: part-place

# Hold the placed partition to the floorplan and scan targets
ci-floorplan: part-place
	CHECK_LEVEL=xpt_partition CHECK_DIR=$(PART) openroad -exit -no_init scripts/check_floorplan.tcl

# Check constraints and taps before routing
ci-early: part-place top-synth
	signoff run signoff/xpt_partition.toml --early $(PART)/6_place.odb
	signoff run signoff/muhabura_xpt.toml --early $(TOP)/1_synth.v
