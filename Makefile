# Muhabura-XPT build

SIGNOFF_OUT ?= build/signoff-runs
LEVELS      := xpt_partition muhabura_xpt
CI_CHECKS   ?= lock,design,bench,mutants,coverage
SIGNOFF_RUNS ?= build/signoff

.DEFAULT_GOAL := test

include flow/flow.mk
include tb/bench.mk
include tests/own.mk
include tests/checks.mk
include flow/handoff.mk

.PHONY: test ci-function ci-function-part ci-function-top ci-flow ci-floorplan ci-rule-tests ci-early

# Run what CI runs: function checks of both levels, the four-state simulation, the partition through placement,
# the early checks
test: ci-function four-state ci-flow ci-floorplan ci-rule-tests ci-early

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
	tests/scan_shift.sh
	tests/four_state.sh
	tests/check_merge_log.sh
	tests/icg_test_enable.sh
	tests/handoff.sh
	tests/flat_timing.sh
	tests/port_slack.sh

# Check constraints and taps before routing
ci-early: part-place top-synth
	signoff run signoff/xpt_partition.toml --early $(PART)/6_place.odb --out $(SIGNOFF_OUT)/xpt_partition.early
	signoff run signoff/muhabura_xpt.toml --early $(TOP)/1_synth.v --out $(SIGNOFF_OUT)/muhabura_xpt.early

.PHONY: signoff signoff-part signoff-top own-checks

# Rebuild both levels to GDS, sign each off and run the project's own checks and the bench's long runs. A level
# that fails signoff does not stop the others, so every figure of a run is recorded; the misses are listed at the end.
SIGNOFF_MISSES := $(SIGNOFF_RUNS)/misses.txt

# The jobs run side by side where their inputs allow: the top's synthesis beside the partition's stages, the
# partition's signoff run and own checks beside the top's stages, and the top's signoff run beside its own checks.
# Each layout stage keeps its own thread count, so its result does not depend on what runs beside it.
SIGNOFF_JOBS ?= 4

signoff:
	@mkdir -p $(SIGNOFF_RUNS)
	@rm -f $(SIGNOFF_MISSES)
	$(MAKE) -k -j$(SIGNOFF_JOBS) SIGNOFF_ORDER=1 signoff-part signoff-top own-checks bench-long-signoff \
	  || echo "make stopped on an error" >> $(SIGNOFF_MISSES)
	@if [ -s $(SIGNOFF_MISSES) ]; then echo "make signoff: misses"; cat $(SIGNOFF_MISSES); exit 1; fi
	@echo "make signoff: every level and check passed"

# Sign off the partition first, because the top's levels check reads its report
signoff-part: part-route
	signoff run signoff/xpt_partition.toml --record --out $(SIGNOFF_RUNS)/xpt_partition \
	  || echo "xpt_partition: signoff did not pass" >> $(SIGNOFF_MISSES)

signoff-top: top-route signoff-part $(BUMPS_TOML)
	signoff run signoff/muhabura_xpt.toml --record --out $(SIGNOFF_RUNS)/muhabura_xpt \
	  || echo "muhabura_xpt: signoff did not pass" >> $(SIGNOFF_MISSES)

# Run the bench's long runs, which the signoff bench leaves out for their length
.PHONY: bench-long-signoff
bench-long-signoff:
	$(MAKE) bench-long || echo "bench: a long run did not pass" >> $(SIGNOFF_MISSES)

# Feed points of the assumed bump map on the top's M9 straps, for the top's IR analysis
BUMPS_TOML := signoff/muhabura_xpt.bumps.toml

$(BUMPS_TOML): $(TOP)/4_pdn.odb flow/scripts/bumps.tcl
	BUMPS_DB=$(TOP)/4_pdn.odb BUMPS_TOML=$@ BUMP_PITCH_X=40 BUMP_PITCH_Y=50 BUMP_PAD_UM=16 \
	  openroad -exit -no_init flow/scripts/bumps.tcl

# The project's own checks on the routed levels: technology rules (the hand-off report), scan shift, four-state
# simulation, flat timing and the targets that signoff does not measure
OWN_OUT := $(SIGNOFF_RUNS)/own

own-checks: tech-rules-part tech-rules-top scan-shift-part scan-shift-top four-state flat-timing targets-part \
  targets-top clock-insertion

# Under make signoff, each own check waits for the routed levels that it reads
ifdef SIGNOFF_ORDER
scan-shift-part targets-part: part-route
scan-shift-top targets-top $(FLAT_RUNS) $(CLOCK_RUNS): part-route top-route
endif

.PHONY: tech-rules-part tech-rules-top
tech-rules-part tech-rules-top: SHELL := /bin/bash
tech-rules-part tech-rules-top: .SHELLFLAGS := -o pipefail -c

tech-rules-part: part-route
	@mkdir -p $(OWN_OUT)
	TECH_RULES_DB=$(PART)/final.odb CLOCK_LAYERS="M5 M6" openroad -exit -no_init scripts/tech_rules_report.tcl \
	  2>&1 | tee $(OWN_OUT)/tech_rules_xpt_partition.rpt

tech-rules-top: top-route
	@mkdir -p $(OWN_OUT)
	TECH_RULES_DB=$(TOP)/final.odb CLOCK_LAYERS="M6 M7" openroad -exit -no_init scripts/tech_rules_report.tcl \
	  2>&1 | tee $(OWN_OUT)/tech_rules_muhabura_xpt.rpt

