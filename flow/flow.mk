# Physical flow for the partition and the top

# Leave the including Makefile's default goal alone
flow_default_goal := $(.DEFAULT_GOAL)

FLOW_BUILD     ?= build
FLOW_THREADS   ?= 12
# The top's stages run on a thread count of their own, because the detailed router's result depends on it
TOP_THREADS    ?= 12
FLOW_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
RTL_DIR        ?= $(CURDIR)/rtl
RTL_FILES       = $(sort $(wildcard $(RTL_DIR)/*.sv))
FLOW_SCRIPTS   := flow/scripts

include flow/xpt_partition/rtl.mk
PART_RTL_FILES  = $(addprefix $(RTL_DIR)/,$(PARTITION_RTL))

PART           := $(FLOW_BUILD)/xpt_partition
TOP            := $(FLOW_BUILD)/muhabura_xpt
PART_SDC       := constraints/xpt_partition.func.sdc constraints/xpt_partition.common.sdc
PART_LAYOUT    := flow/xpt_partition/config.mk flow/xpt_partition/layout.mk constraints/xpt_partition.layout.sdc constraints/xpt_partition.common.sdc \
  $(FLOW_SCRIPTS)/libraries.tcl $(FLOW_SCRIPTS)/rules.tcl $(FLOW_SCRIPTS)/figures.tcl $(FLOW_SCRIPTS)/partition_hold.tcl
PART_LEF       := $(PART)/xpt_partition.lef
PART_LIBS      := $(PART)/xpt_partition_slow.lib $(PART)/xpt_partition_typical.lib $(PART)/xpt_partition_fast.lib
PART_EARLY_LIBS := $(PART)/xpt_partition_early_slow.lib $(PART)/xpt_partition_early_fast.lib
PART_VIEWS     := $(PART_LEF) $(PART_LIBS)
TOP_SDC        := constraints/muhabura_xpt.func.sdc constraints/muhabura_xpt.common.sdc
TOP_LAYOUT     := flow/muhabura_xpt/config.mk flow/muhabura_xpt/layout.mk constraints/muhabura_xpt.layout.sdc \
  constraints/muhabura_xpt.common.sdc $(FLOW_SCRIPTS)/libraries.tcl $(FLOW_SCRIPTS)/rules.tcl $(FLOW_SCRIPTS)/figures.tcl \
  $(FLOW_SCRIPTS)/partition_hold.tcl $(PART_LEF)

# ORFS with a level's configuration, build folder and the project's own settings
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(abspath $(FLOW_BUILD)/$(1))/orfs \
  LEVEL_DIR=$(abspath $(FLOW_BUILD)/$(1)) \
  RTL_DIR=$(RTL_DIR) \
  NUM_CORES=$(if $(filter muhabura_xpt,$(1)),$(TOP_THREADS),$(FLOW_THREADS)) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

# One of the project's stages, run by openroad -exit through ORFS, which sets the kit's variables
run_stage = QT_QPA_PLATFORM=offscreen $(call orfs,$(1)) $(4) run RUN_SCRIPT=$(CURDIR)/$(FLOW_SCRIPTS)/$(2).tcl RUN_LOG_NAME_STEM=$(3) \
  && cp $(FLOW_BUILD)/$(1)/orfs/logs/asap7/$(1)/base/$(3).log $(FLOW_BUILD)/$(1)/$(3).log

# Stream a level's final DEF to GDS as ORFS does, from its results folder, because the layer file that it
# generates there finds the LEFs relative to the DEF. The kit has no GDS for the fakeram macros, so they stay
# empty cells. The layer file is written afresh each time, since ORFS does not remake it when the LEF list
# changes. A cell that the layer file's LEFs lack gets a dummy macro of no size, which puts every flipped
# instance of it one row too low (run 10), so the merge log must name no such macro.
orfs_results = $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base
merge_log = $(FLOW_BUILD)/$(1)/orfs/logs/asap7/$(1)/base/6_1_merge.log
stream = rm -f $(FLOW_BUILD)/$(1)/orfs/objects/asap7/$(1)/base/klayout.lyt \
  && cp $(FLOW_BUILD)/$(1)/final.def $(orfs_results)/6_final.def \
  && GDS_ALLOW_EMPTY='fakeram7_.*' $(call orfs,$(1)) do-gds $(2) \
  && scripts/check_merge_log.sh $(merge_log) \
  && cp $(orfs_results)/6_final.gds $(FLOW_BUILD)/$(1)/final.gds

# The kit's LEFs of the other threshold voltages, which the platform adds to ADDITIONAL_LEFS unless the command line
# sets it
VT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Hash a stage's inputs into LEVEL/STAGE.inputs, touching it only when a hash changes. Each stage depends on
# that file rather than on the dates of its inputs, so it reruns only when the content of one of them changes.
define stage_inputs
$(1)/$(2).inputs: $(3) FORCE
	@mkdir -p $(1)
	@sha256sum $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): $(2) inputs changed"; fi
endef

.PHONY: FORCE part-synth part-floorplan part-tech-rules part-pdn part-scan part-place part-cts part-groute part-route \
  part-views part-abstract part-early-views top-synth top-floorplan top-tech-rules top-pdn top-scan top-place top-cts top-groute top-route
FORCE:

# Partition
part-synth: $(PART)/1_synth.v
part-floorplan: $(PART)/2_floorplan.odb
part-tech-rules: $(PART)/3_tech_rules.odb
part-pdn: $(PART)/4_pdn.odb
part-scan: $(PART)/5_scan.odb
part-place: $(PART)/6_place.odb
part-cts: $(PART)/7_cts.odb
part-groute: $(PART)/8_global_route.odb
part-route: $(PART)/final.odb $(PART)/final.gds $(PART)/final.v $(PART)/final.spef
part-views: $(PART_VIEWS)
part-abstract: $(PART_LEF)
part-early-views: $(PART_EARLY_LIBS)

$(eval $(call stage_inputs,$(PART),synth,$(PART_RTL_FILES) flow/xpt_partition/rtl.mk flow/xpt_partition/config.mk $(PART_SDC)))
$(PART)/1_synth.v: $(PART)/synth.inputs
	$(call orfs,xpt_partition) clean_synth
	$(call orfs,xpt_partition) $(abspath $(PART))/orfs/results/asap7/xpt_partition/base/1_2_yosys.v
	cp $(PART)/orfs/results/asap7/xpt_partition/base/1_2_yosys.v $@
	cp $(PART)/orfs/logs/asap7/xpt_partition/base/1_2_yosys.log $(PART)/1_synth.log

$(eval $(call stage_inputs,$(PART),floorplan,$(PART)/1_synth.v $(FLOW_SCRIPTS)/floorplan.tcl \
  $(FLOW_SCRIPTS)/libraries.tcl flow/xpt_partition/config.mk $(PART_SDC)))
$(PART)/2_floorplan.odb: $(PART)/floorplan.inputs
	$(call run_stage,xpt_partition,floorplan,2_floorplan)

$(eval $(call stage_inputs,$(PART),tech_rules,$(PART)/2_floorplan.odb $(FLOW_SCRIPTS)/tech_rules.tcl \
  $(FLOW_SCRIPTS)/rules.tcl))
$(PART)/3_tech_rules.odb: $(PART)/tech_rules.inputs
	$(call run_stage,xpt_partition,tech_rules,3_tech_rules)

$(eval $(call stage_inputs,$(PART),pdn,$(PART)/3_tech_rules.odb $(FLOW_SCRIPTS)/pdn.tcl $(FLOW_SCRIPTS)/rules.tcl \
  $(FLOW_SCRIPTS)/halo_straps.tcl))
$(PART)/4_pdn.odb: $(PART)/pdn.inputs
	$(call run_stage,xpt_partition,pdn,4_pdn)

# Write the abstract from the grid's database, since its pins and obstructions do not depend on the routes
$(eval $(call stage_inputs,$(PART),abstract,$(PART)/4_pdn.odb $(FLOW_SCRIPTS)/abstract.tcl))
$(PART_LEF): $(PART)/abstract.inputs
	$(call run_stage,xpt_partition,abstract,4_abstract)

$(eval $(call stage_inputs,$(PART),scan,$(PART)/4_pdn.odb $(FLOW_SCRIPTS)/scan.tcl $(PART_SDC)))
$(PART)/5_scan.odb: $(PART)/scan.inputs
	$(call run_stage,xpt_partition,scan,5_scan)

$(eval $(call stage_inputs,$(PART),place,$(PART)/5_scan.odb $(FLOW_SCRIPTS)/place.tcl $(FLOW_SCRIPTS)/rules.tcl \
  flow/xpt_partition/config.mk $(PART_SDC)))
$(PART)/6_place.odb: $(PART)/place.inputs
	$(call run_stage,xpt_partition,place,6_place)

$(eval $(call stage_inputs,$(PART),cts,$(PART)/6_place.odb $(FLOW_SCRIPTS)/cts.tcl $(FLOW_SCRIPTS)/scan_order.tcl \
  $(PART_LAYOUT)))
$(PART)/7_cts.odb: $(PART)/cts.inputs
	$(call run_stage,xpt_partition,cts,7_cts)

$(eval $(call stage_inputs,$(PART),groute,$(PART)/7_cts.odb $(FLOW_SCRIPTS)/groute.tcl $(PART_LAYOUT)))
$(PART)/8_global_route.odb: $(PART)/groute.inputs
	$(call run_stage,xpt_partition,groute,8_global_route)

$(eval $(call stage_inputs,$(PART),route,$(PART)/8_global_route.odb $(FLOW_SCRIPTS)/route.tcl $(PART_LAYOUT)))
$(PART)/8_route.odb: $(PART)/route.inputs
	$(call run_stage,xpt_partition,route,8_route)

# Extract the routes in a session of their own, because extraction drops the router's patches from the database in
# memory, and the ECO's detailed router would then have to mend them all
$(eval $(call stage_inputs,$(PART),eco,$(PART)/8_route.odb $(FLOW_SCRIPTS)/extract.tcl $(FLOW_SCRIPTS)/eco.tcl $(PART_LAYOUT)))
$(PART)/final.odb: $(PART)/eco.inputs
	$(call run_stage,xpt_partition,extract,9_extract)
	$(call run_stage,xpt_partition,eco,9_eco)

$(eval $(call stage_inputs,$(PART),finish,$(PART)/final.odb $(FLOW_SCRIPTS)/finish.tcl $(PART_LAYOUT)))
$(PART)/final.def $(PART)/final.v $(PART)/final.spef $(PART)/final.gds &: $(PART)/finish.inputs
	$(call run_stage,xpt_partition,finish,10_finish)
	$(call stream,xpt_partition)

# Write each corner's view in a session of its own. The early views, from the global routes, let the top's stages
# up to detailed routing start before the partition is routed.
$(eval $(call stage_inputs,$(PART),early_views,$(PART)/8_global_route.odb $(FLOW_SCRIPTS)/views.tcl $(PART_LAYOUT)))
$(PART_EARLY_LIBS) &: $(PART)/early_views.inputs
	VIEW_SOURCE=early VIEW_CORNER=slow $(call run_stage,xpt_partition,views,8_views_early_slow)
	VIEW_SOURCE=early VIEW_CORNER=fast $(call run_stage,xpt_partition,views,8_views_early_fast)

$(eval $(call stage_inputs,$(PART),views,$(PART)/final.odb $(PART)/final.spef $(FLOW_SCRIPTS)/views.tcl $(PART_LAYOUT)))
$(PART_LIBS) &: $(PART)/views.inputs
	VIEW_CORNER=slow $(call run_stage,xpt_partition,views,9_views_slow)
	VIEW_CORNER=typical $(call run_stage,xpt_partition,views,9_views_typical)
	VIEW_CORNER=fast $(call run_stage,xpt_partition,views,9_views_fast)

# Top
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-tech-rules: $(TOP)/3_tech_rules.odb
top-pdn: $(TOP)/4_pdn.odb
top-scan: $(TOP)/5_scan.odb
top-place: $(TOP)/6_place.odb
top-cts: $(TOP)/7_cts.odb
top-groute: $(TOP)/8_global_route.odb
top-route: $(TOP)/final.odb $(TOP)/final.gds $(TOP)/final.v $(TOP)/final.spef

$(eval $(call stage_inputs,$(TOP),synth,$(RTL_FILES) flow/muhabura_xpt/config.mk $(TOP_SDC)))
$(TOP)/1_synth.v: $(TOP)/synth.inputs
	$(call orfs,muhabura_xpt) clean_synth
	$(call orfs,muhabura_xpt) $(abspath $(TOP))/orfs/results/asap7/muhabura_xpt/base/1_2_yosys.v
	@# Drop the generate index that the HDL frontend leaves as a parameter on the partition's black box,
	@# because OpenROAD's Verilog reader takes no parameters and the partition has none.
	perl -0pe 's/xpt_partition #\(\s*\.\w+\([^()]*\)\s*\)/xpt_partition/g' \
	  $(TOP)/orfs/results/asap7/muhabura_xpt/base/1_2_yosys.v > $@
	cp $(TOP)/orfs/logs/asap7/muhabura_xpt/base/1_2_yosys.log $(TOP)/1_synth.log

# The top's stages up to detailed routing read the partition's abstract and its final timing views, or with
# TOP_PARTITION_VIEWS=early the views from the partition's global routes, which let the top start before the
# partition is routed. The early views of run 16 put the partition's outputs 28.6 ps (SS) and 15.1 ps (FF) later
# on average than its final views, and the top's tree, balanced to them, would leave the ECO those picoseconds of
# hold to repair. A change in the views alone does not rerun these stages; the ECO and signoff read the final views.
TOP_PARTITION_VIEWS ?= final
ifeq ($(TOP_PARTITION_VIEWS),early)
TOP_EARLY := PARTITION_LIB_STEM=xpt_partition_early
TOP_VIEW_LIBS := $(PART_EARLY_LIBS)
else
TOP_EARLY := PARTITION_LIB_STEM=xpt_partition
TOP_VIEW_LIBS := $(PART_LIBS)
endif

$(eval $(call stage_inputs,$(TOP),floorplan,$(TOP)/1_synth.v $(PART_LEF) \
  $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/libraries.tcl $(FLOW_SCRIPTS)/rules.tcl \
  flow/muhabura_xpt/config.mk $(TOP_SDC)))
$(TOP)/2_floorplan.odb: $(TOP)/floorplan.inputs | $(TOP_VIEW_LIBS)
	$(call run_stage,muhabura_xpt,floorplan,2_floorplan,$(TOP_EARLY))

$(eval $(call stage_inputs,$(TOP),tech_rules,$(TOP)/2_floorplan.odb $(FLOW_SCRIPTS)/tech_rules.tcl \
  $(FLOW_SCRIPTS)/rules.tcl))
$(TOP)/3_tech_rules.odb: $(TOP)/tech_rules.inputs
	$(call run_stage,muhabura_xpt,tech_rules,3_tech_rules,$(TOP_EARLY))

$(eval $(call stage_inputs,$(TOP),pdn,$(TOP)/3_tech_rules.odb $(FLOW_SCRIPTS)/pdn.tcl $(FLOW_SCRIPTS)/rules.tcl \
  $(FLOW_SCRIPTS)/halo_straps.tcl))
$(TOP)/4_pdn.odb: $(TOP)/pdn.inputs
	$(call run_stage,muhabura_xpt,pdn,4_pdn,$(TOP_EARLY))

$(eval $(call stage_inputs,$(TOP),scan,$(TOP)/4_pdn.odb $(FLOW_SCRIPTS)/scan.tcl $(TOP_SDC)))
$(TOP)/5_scan.odb: $(TOP)/scan.inputs
	$(call run_stage,muhabura_xpt,scan,5_scan,$(TOP_EARLY))

$(eval $(call stage_inputs,$(TOP),place,$(TOP)/5_scan.odb $(FLOW_SCRIPTS)/place.tcl $(FLOW_SCRIPTS)/rules.tcl \
  flow/muhabura_xpt/config.mk $(TOP_SDC)))
$(TOP)/6_place.odb: $(TOP)/place.inputs
	$(call run_stage,muhabura_xpt,place,6_place,$(TOP_EARLY))

$(eval $(call stage_inputs,$(TOP),cts,$(TOP)/6_place.odb $(FLOW_SCRIPTS)/cts.tcl $(FLOW_SCRIPTS)/scan_order.tcl \
  $(TOP_LAYOUT)))
$(TOP)/7_cts.odb: $(TOP)/cts.inputs
	$(call run_stage,muhabura_xpt,cts,7_cts,$(TOP_EARLY))

$(eval $(call stage_inputs,$(TOP),groute,$(TOP)/7_cts.odb $(FLOW_SCRIPTS)/groute.tcl $(TOP_LAYOUT)))
$(TOP)/8_global_route.odb: $(TOP)/groute.inputs
	$(call run_stage,muhabura_xpt,groute,8_global_route,$(TOP_EARLY))

$(eval $(call stage_inputs,$(TOP),route,$(TOP)/8_global_route.odb $(FLOW_SCRIPTS)/route.tcl $(TOP_LAYOUT)))
$(TOP)/8_route.odb: $(TOP)/route.inputs
	$(call run_stage,muhabura_xpt,route,8_route,$(TOP_EARLY))

# Extract the routes in a session of their own, because extraction drops the router's patches from the database in
# memory, and the ECO's detailed router would then have to mend them all
$(eval $(call stage_inputs,$(TOP),eco,$(TOP)/8_route.odb $(FLOW_SCRIPTS)/extract.tcl $(FLOW_SCRIPTS)/eco.tcl $(TOP_LAYOUT) \
  $(PART_LIBS)))
$(TOP)/final.odb: $(TOP)/eco.inputs
	$(call run_stage,muhabura_xpt,extract,9_extract)
	$(call run_stage,muhabura_xpt,eco,9_eco)

$(eval $(call stage_inputs,$(TOP),finish,$(TOP)/final.odb $(FLOW_SCRIPTS)/finish.tcl $(TOP_LAYOUT) $(PART_LIBS) \
  $(PART)/final.gds))
$(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef $(TOP)/final.gds &: $(TOP)/finish.inputs
	$(call run_stage,muhabura_xpt,finish,10_finish)
	$(call stream,muhabura_xpt,ADDITIONAL_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeram7_2048x39.lef $(VT_LEFS) $(abspath $(PART))/xpt_partition.lef")

.DEFAULT_GOAL := $(flow_default_goal)
