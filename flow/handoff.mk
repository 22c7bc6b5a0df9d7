# Hand-off views of each level

HANDOFF         ?= $(FLOW_BUILD)/handoff
HANDOFF_WORK    := $(HANDOFF)/work
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift

# Runs whose routed results the views come from, and signoff's output folder of each, for the manifests and the
# Liberty check
HANDOFF_PART_RUN     ?= run 30
HANDOFF_PART_COMMIT  ?= 7326182
HANDOFF_PART_SIGNOFF ?= $(SIGNOFF_RUNS)/xpt_partition
HANDOFF_TOP_RUN      ?= run 30
HANDOFF_TOP_COMMIT   ?= 7326182
HANDOFF_TOP_SIGNOFF  ?= $(SIGNOFF_RUNS)/muhabura_xpt

# Liberty check tolerance, in ps: see scripts/handoff_liberty_timing.tcl
HANDOFF_LIBERTY_TOLERANCE ?= 10

.PHONY: handoff handoff-part handoff-top handoff-tests

handoff: handoff-part handoff-top

# One of the hand-off's OpenROAD sessions, run by ORFS with the level's configuration as the flow's stages are, so
# that it has the kit's variables. The log goes to the level's work folder.
handoff_stage = QT_QPA_PLATFORM=offscreen $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/scripts/$(2).tcl RUN_LOG_NAME_STEM=$(3) \
  && cp $(FLOW_BUILD)/$(1)/orfs/logs/asap7/$(1)/base/$(3).log $(HANDOFF_WORK)/$(1)/$(3).log

# Hash a step's inputs into WORK/STEP.inputs, as stage_inputs does: $(3) the routed results and committed files,
# which are not prerequisites, so that a missing routed result stops the step with its name instead of starting the
# flow, and $(4) the hand-off's own files, which are
define handoff_inputs
$(HANDOFF_WORK)/$(1)/$(2).inputs: $(4) FORCE
	@scripts/handoff_inputs.sh $$@ $(3) $(4)
endef

# Steps that both levels share: $(1) level, $(2) timing views of blocks inside it (LIB_STEM), $(3) netlists of blocks
define handoff_level
$(1)_BLOCK_LIBS := $(if $(2),$(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib))
$(1)_SESSION := $(if $(2),HANDOFF_BLOCK_LIB_STEM=$(abspath $(2)))
$(1)_VIEWS   := $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).def $(HANDOFF)/$(1)/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib) \
  $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).physical.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1).$(mode).sdc) \
  $(HANDOFF)/$(1)/$(1).scan.rst

# Copy the layout and the extraction. The kit has one set of extraction rules, so the SPEF of every corner is the
# routed database's one extraction.
$$(eval $$(call handoff_inputs,$(1),copy,$(FLOW_BUILD)/$(1)/final.gds $(FLOW_BUILD)/$(1)/final.def $(FLOW_BUILD)/$(1)/final.spef))
$(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).def $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) &: \
  $(HANDOFF_WORK)/$(1)/copy.inputs
	@mkdir -p $(HANDOFF)/$(1)
	cp $(FLOW_BUILD)/$(1)/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(FLOW_BUILD)/$(1)/final.def $(HANDOFF)/$(1)/$(1).def
	for corner in $(HANDOFF_CORNERS); do cp $(FLOW_BUILD)/$(1)/final.spef $(HANDOFF)/$(1)/$(1)_$$$${corner}.spef || exit 1; done

# Write the netlists with and without the physical-only cells
$$(eval $$(call handoff_inputs,$(1),netlist,$(FLOW_BUILD)/$(1)/final.odb scripts/handoff_netlist.tcl))
$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).physical.v &: $(HANDOFF_WORK)/$(1)/netlist.inputs
	@mkdir -p $(HANDOFF)/$(1)
	HANDOFF_DB=$(abspath $(FLOW_BUILD)/$(1)/final.odb) HANDOFF_NETLIST=$(abspath $(HANDOFF)/$(1)/$(1)) \
	  $$(call handoff_stage,$(1),handoff_netlist,handoff_netlist)

# Write each mode's constraints as OpenSTA reads them on the routed database
$(foreach mode,$(HANDOFF_MODES),$$(eval $$(call handoff_sdc,$(1),$(mode),constraints/$(1).$(mode).sdc,0)))

# Describe the scan chains from the netlist and the shift constraints
$$(eval $$(call handoff_inputs,$(1),scan,$(FLOW_BUILD)/$(1)/final.odb $(FLOW_BUILD)/$(1)/final.v $(3) \
  $$($(1)_BLOCK_LIBS) scripts/handoff_scan.tcl scripts/scan_chains.tcl,$(HANDOFF)/$(1)/$(1).func.sdc \
  $(HANDOFF)/$(1)/$(1).shift.sdc))
$(HANDOFF)/$(1)/$(1).scan.rst: $(HANDOFF_WORK)/$(1)/scan.inputs
	tclsh scripts/scan_chains.tcl $(1) $(HANDOFF_WORK)/$(1)/chains.args $(FLOW_BUILD)/$(1)/final.v $(3) \
	  > $(HANDOFF_WORK)/$(1)/chains.log || { cat $(HANDOFF_WORK)/$(1)/chains.log; exit 1; }
	HANDOFF_DB=$(abspath $(FLOW_BUILD)/$(1)/final.odb) HANDOFF_SDC=$(abspath $(HANDOFF)/$(1)/$(1).shift.sdc) \
	  HANDOFF_FUNC_SDC=$(abspath $(HANDOFF)/$(1)/$(1).func.sdc) \
	  HANDOFF_CHAINS_LOG=$(abspath $(HANDOFF_WORK)/$(1)/chains.log) HANDOFF_SCAN=$(abspath $$@) $$($(1)_SESSION) \
	  $$(call handoff_stage,$(1),handoff_scan,handoff_scan)

# Read every view back, and check the netlist, the LEF and the Liberty against each other and against signoff
$$(eval $$(call handoff_inputs,$(1),readback,scripts/handoff_readback.sh scripts/handoff_ports.tcl \
  scripts/handoff_liberty_timing.tcl $(foreach corner,SS TT FF,$(4)/timing/func/$(corner)/sta.tsv),$$($(1)_VIEWS)))
$(HANDOFF_WORK)/$(1)/readback.log: $(HANDOFF_WORK)/$(1)/readback.inputs
	HANDOFF_LIBERTY_TOLERANCE=$(HANDOFF_LIBERTY_TOLERANCE) scripts/handoff_readback.sh $(1) $(HANDOFF)/$(1) $(4) $(2) \
	  > $$@.new 2>&1 || { cat $$@.new; exit 1; }
	@mv $$@.new $$@
	@cat $$@

# List the views with the run that made them and their checksums, once the read-back passed
$(HANDOFF_WORK)/$(1)/run.txt: FORCE
	@mkdir -p $(HANDOFF_WORK)/$(1)
	@printf '%s\n%s\n' "$(5)" "$(6)" > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
$$(eval $$(call handoff_inputs,$(1),manifest,scripts/handoff_manifest.sh,$$($(1)_VIEWS) \
  $(HANDOFF_WORK)/$(1)/readback.log $(HANDOFF_WORK)/$(1)/run.txt))
$(HANDOFF)/$(1)/$(1).manifest.rst: $(HANDOFF_WORK)/$(1)/manifest.inputs
	scripts/handoff_manifest.sh $(1) $(HANDOFF)/$(1) "$(5)" "$(6)" $(HANDOFF_WORK)/$(1)/readback.log $(7) > $$@.new
	@mv $$@.new $$@
	@echo "Wrote $$@"
endef

# One mode's self-contained SDC: $(1) level, $(2) mode, $(3) project SDC, $(4) whether to drop the clock drivers
define handoff_sdc
$$(eval $$(call handoff_inputs,$(1),sdc_$(2),$(FLOW_BUILD)/$(1)/final.odb $(FLOW_BUILD)/$(1)/final.spef $(3) \
  constraints/$(1).common.sdc /opt/signoff/sdc.tcl $$($(1)_BLOCK_LIBS) scripts/handoff_sdc.tcl))
$(if $(filter views,$(2)),$(HANDOFF_WORK)/$(1),$(HANDOFF)/$(1))/$(1).$(2).sdc: $(HANDOFF_WORK)/$(1)/sdc_$(2).inputs
	@mkdir -p $$(dir $$@)
	HANDOFF_DB=$(abspath $(FLOW_BUILD)/$(1)/final.odb) HANDOFF_SPEF=$(abspath $(FLOW_BUILD)/$(1)/final.spef) \
	  HANDOFF_SDC_IN=$(abspath $(3)) HANDOFF_SDC_OUT=$$(abspath $$@) HANDOFF_MODE=$(2) HANDOFF_NO_CLOCK_DRIVER=$(4) \
	  $$($(1)_SESSION) $$(call handoff_stage,$(1),handoff_sdc,handoff_sdc_$(2))
endef

# Views that are copies of the routed results, by level
handoff_copied = $(1).gds $(1).def $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).spef)

# Partition: the abstract and the timing views are the flow's own
HANDOFF_PART_COPIED := $(call handoff_copied,xpt_partition) xpt_partition.lef \
  $(foreach corner,$(HANDOFF_CORNERS),xpt_partition_$(corner).lib)
$(eval $(call handoff_level,xpt_partition,,,$(HANDOFF_PART_SIGNOFF),$(HANDOFF_PART_RUN),$(HANDOFF_PART_COMMIT),$(HANDOFF_PART_COPIED)))

$(eval $(call handoff_inputs,xpt_partition,views,$(PART_LEF) $(PART_LIBS)))
$(HANDOFF)/xpt_partition/xpt_partition.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/xpt_partition/xpt_partition_$(corner).lib) &: \
  $(HANDOFF_WORK)/xpt_partition/views.inputs
	@mkdir -p $(HANDOFF)/xpt_partition
	cp $(PART_LEF) $(HANDOFF)/xpt_partition/xpt_partition.lef
	for corner in $(HANDOFF_CORNERS); do cp $(PART)/xpt_partition_$${corner}.lib $(HANDOFF)/xpt_partition/ || exit 1; done

handoff-part: $(HANDOFF)/xpt_partition/xpt_partition.manifest.rst

# Top: its own abstract from the routed database, and its own timing views, one corner a session, from its layout
# constraints without a driving cell on the clock ports
HANDOFF_TOP_BLOCK := $(PART)/xpt_partition
HANDOFF_TOP_COPIED := $(call handoff_copied,muhabura_xpt)
$(eval $(call handoff_level,muhabura_xpt,$(HANDOFF_TOP_BLOCK),$(PART)/final.v,$(HANDOFF_TOP_SIGNOFF),$(HANDOFF_TOP_RUN),$(HANDOFF_TOP_COMMIT),$(HANDOFF_TOP_COPIED)))

$(eval $(call handoff_sdc,muhabura_xpt,views,constraints/muhabura_xpt.layout.sdc,1))

$(eval $(call handoff_inputs,muhabura_xpt,abstract,$(TOP)/final.odb scripts/handoff_abstract.tcl))
$(HANDOFF)/muhabura_xpt/muhabura_xpt.lef: $(HANDOFF_WORK)/muhabura_xpt/abstract.inputs
	@mkdir -p $(HANDOFF)/muhabura_xpt
	HANDOFF_DB=$(abspath $(TOP)/final.odb) HANDOFF_LEF=$(abspath $@) \
	  $(call handoff_stage,muhabura_xpt,handoff_abstract,handoff_abstract)

$(eval $(call handoff_inputs,muhabura_xpt,views,$(TOP)/final.odb $(TOP)/final.spef $(muhabura_xpt_BLOCK_LIBS) \
  scripts/handoff_views.tcl,$(HANDOFF_WORK)/muhabura_xpt/muhabura_xpt.views.sdc))
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/muhabura_xpt/muhabura_xpt_$(corner).lib) &: $(HANDOFF_WORK)/muhabura_xpt/views.inputs
	@mkdir -p $(HANDOFF)/muhabura_xpt
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_DB=$(abspath $(TOP)/final.odb) HANDOFF_SPEF=$(abspath $(TOP)/final.spef) \
	  HANDOFF_SDC=$(abspath $(HANDOFF_WORK)/muhabura_xpt/muhabura_xpt.views.sdc) HANDOFF_CORNER=$$corner \
	  HANDOFF_LIB=$(abspath $(HANDOFF)/muhabura_xpt)/muhabura_xpt_$$corner.lib $(muhabura_xpt_SESSION) \
	  $(call handoff_stage,muhabura_xpt,handoff_views,handoff_views_$$corner) || exit 1; \
	done

handoff-top: $(HANDOFF)/muhabura_xpt/muhabura_xpt.manifest.rst

# Show that the read-back checks fail on broken views
handoff-tests:
	tests/handoff.sh
