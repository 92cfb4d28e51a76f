# blesbok-tcs build

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(PROJECT_ROOT)/tools/tools.mk
include $(PROJECT_ROOT)/tools/equivalence.mk

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
NUM_CORES ?= 8

# Layout and synthesis threads, pinned: the layout repeats exactly only at one thread count, so
# that a clean rebuild gives the released layout whatever NUM_CORES the checks get
override LAYOUT_THREADS := 7
VIEWER ?= openroad
export FLOW_HOME PDK_ROOT PROJECT_ROOT

# A private build tree may be given with BUILD=FOLDER
BUILD ?= $(PROJECT_ROOT)/build
STAMPS = $(BUILD)/stamps
DESIGN = blesbok_tcs
SYNTH_NETLIST = $(BUILD)/synth/$(DESIGN).v
CONFIG = $(PROJECT_ROOT)/flow/config.mk
ORFS_WORK = $(BUILD)/orfs
orfs_results = $(1)/results/ihp-sg13g2/$(DESIGN)/base
orfs_reports = $(1)/reports/ihp-sg13g2/$(DESIGN)/base
orfs_logs = $(1)/logs/ihp-sg13g2/$(DESIGN)/base
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/$(DESIGN)/base
ORFS_LOGS = $(ORFS_WORK)/logs/ihp-sg13g2/$(DESIGN)/base
ORFS_REPORTS = $(ORFS_WORK)/reports/ihp-sg13g2/$(DESIGN)/base
# The stock flow in a work folder $(1), with the netlist $(2). Its stages follow each other
# whatever -j the top make has, since its do- targets do not name one another.
orfs_in = cd $(1) && $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(1) NUM_CORES=$(LAYOUT_THREADS) \
  SYNTH_NETLIST_FILES=$(2) $(FLOW_OVERRIDES)
ORFS = $(call orfs_in,$(ORFS_WORK),$(SYNTH_NETLIST))

# Settings that a run may override on the command line, hashed with each stage
FLOW_OVERRIDES ?=

.PHONY: all synth floorplan place cts route eco finish picture picture-final check-floorplan \
  clean-layout FORCE
all: place

# Each stage runs again only when the content of its inputs changes. A stamp
# holds the inputs' hashes and is rewritten only when they differ, so that
# make's date check follows content, not dates. The third argument names
# the earlier stage's output, which is brought up to date before hashing.
define content_stamp
$(STAMPS)/$(1).sha256: FORCE | $(3)
	@mkdir -p $$(@D)
	@{ sha256sum $$(sort $(2)); echo "overrides: $$(FLOW_OVERRIDES) threads: $$(LAYOUT_THREADS)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# Synthesis
SYNTH_INPUTS = $(PROJECT_ROOT)/design.json $(wildcard $(PROJECT_ROOT)/rtl/*.sv) \
  $(wildcard $(PROJECT_ROOT)/constraints/*.sdc) \
  $(PROJECT_ROOT)/tools/synth.tcl $(PROJECT_ROOT)/tools/tools.mk
$(eval $(call content_stamp,synth,$(SYNTH_INPUTS)))

synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(STAMPS)/synth.sha256
	@echo "Synthesis: $(DESIGN)"
	@mkdir -p $(@D)
	cd $(PROJECT_ROOT) && $(SYNTH_COMMAND)
	@test -s $@

# Floorplan: pad ring, scan flops, macros, rows and grid
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(wildcard $(PROJECT_ROOT)/constraints/*.sdc) $(CONFIG) \
  $(PROJECT_ROOT)/flow/flow.sdc \
  $(addprefix $(PROJECT_ROOT)/flow/,pad_ring.tcl tracks.tcl fastroute.tcl scan_swap.tcl \
  macros.tcl rows.tcl pdn.tcl) $(PROJECT_ROOT)/tools/tools.mk
$(eval $(call content_stamp,floorplan,$(FLOORPLAN_INPUTS),$(SYNTH_NETLIST)))

floorplan: $(BUILD)/floorplan/$(DESIGN).def
$(BUILD)/floorplan/$(DESIGN).def: $(STAMPS)/floorplan.sha256
	@echo "Floorplan: $(DESIGN)"
	@mkdir -p $(ORFS_WORK) $(@D)
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth do-floorplan
	cp $(ORFS_RESULTS)/2_floorplan.odb $(@D)/$(DESIGN).odb
	cp $(ORFS_RESULTS)/2_floorplan.sdc $(@D)/$(DESIGN).sdc
	DB_FILE=$(@D)/$(DESIGN).odb DEF_FILE=$@ $(OPENROAD_EXE) -exit -no_init $(PROJECT_ROOT)/scripts/write_def.tcl

# Placement: first global placement, scan stitching, global placement, reset trees, detailed
# placement and setup repair
PLACE_INPUTS = $(STAMPS)/floorplan.sha256 $(CONFIG) \
  $(addprefix $(PROJECT_ROOT)/flow/,place_guides.tcl first_place.tcl scan_stitch.tcl spares.tcl \
  reset_tree.tcl wire_rc.tcl place_repair.tcl) $(PROJECT_ROOT)/tools/tools.mk
$(eval $(call content_stamp,place,$(PLACE_INPUTS),$(BUILD)/floorplan/$(DESIGN).def))

place: $(BUILD)/place/$(DESIGN).def
$(BUILD)/place/$(DESIGN).def: $(STAMPS)/place.sha256
	@echo "Placement: $(DESIGN)"
	@mkdir -p $(@D)
	cp $(BUILD)/floorplan/$(DESIGN).odb $(ORFS_RESULTS)/2_floorplan.odb
	cp $(BUILD)/floorplan/$(DESIGN).sdc $(ORFS_RESULTS)/2_floorplan.sdc
	$(ORFS) do-place
	cp $(ORFS_RESULTS)/3_place.odb $(@D)/$(DESIGN).odb
	cp $(ORFS_RESULTS)/3_place.sdc $(@D)/$(DESIGN).sdc
	cp $(ORFS_RESULTS)/scan_chains.txt $(@D)/scan_chains.txt
	cp $(ORFS_REPORTS)/3_place_timing.rpt $(@D)/timing.rpt
	DB_FILE=$(@D)/$(DESIGN).odb DEF_FILE=$@ $(OPENROAD_EXE) -exit -no_init $(PROJECT_ROOT)/scripts/write_def.tcl

# Clock tree: channel branches, trees, repair in both modes
CTS_INPUTS = $(STAMPS)/place.sha256 $(CONFIG) $(PROJECT_ROOT)/flow/flow.sdc \
  $(wildcard $(PROJECT_ROOT)/constraints/*.sdc) \
  $(addprefix $(PROJECT_ROOT)/flow/,late_stages.mk clock_tree.tcl wire_rc.tcl cts_repair.tcl modes.tcl) \
  $(PROJECT_ROOT)/tools/tools.mk $(PROJECT_ROOT)/tools/layout_settings.tcl
$(eval $(call content_stamp,cts,$(CTS_INPUTS),$(BUILD)/place/$(DESIGN).def))

cts: $(BUILD)/cts/$(DESIGN).def
$(BUILD)/cts/$(DESIGN).def: $(STAMPS)/cts.sha256
	@echo "Clock tree: $(DESIGN)"
	@mkdir -p $(@D)
	cp $(BUILD)/place/$(DESIGN).odb $(ORFS_RESULTS)/3_place.odb
	cp $(BUILD)/place/$(DESIGN).sdc $(ORFS_RESULTS)/3_place.sdc
	$(ORFS) do-cts
	cp $(ORFS_RESULTS)/4_cts.odb $(@D)/$(DESIGN).odb
	cp $(ORFS_RESULTS)/4_cts.sdc $(@D)/$(DESIGN).sdc
	cp $(ORFS_REPORTS)/4_cts_timing.rpt $(@D)/timing.rpt
	DB_FILE=$(@D)/$(DESIGN).odb DEF_FILE=$@ $(OPENROAD_EXE) -exit -no_init $(PROJECT_ROOT)/scripts/write_def.tcl

# Routing: global route with repair and antenna repair, detailed route
ROUTE_INPUTS = $(STAMPS)/cts.sha256 $(PROJECT_ROOT)/flow/late_stages.mk \
  $(addprefix $(PROJECT_ROOT)/flow/,global_route.tcl global_route_check.tcl modes.tcl routed_report.tcl extract.tcl)
$(eval $(call content_stamp,route,$(ROUTE_INPUTS),$(BUILD)/cts/$(DESIGN).def))

route: $(BUILD)/route/$(DESIGN).def
$(BUILD)/route/$(DESIGN).def: $(STAMPS)/route.sha256
	@echo "Routing: $(DESIGN)"
	@mkdir -p $(@D)
	cp $(BUILD)/cts/$(DESIGN).odb $(ORFS_RESULTS)/4_cts.odb
	cp $(BUILD)/cts/$(DESIGN).sdc $(ORFS_RESULTS)/4_cts.sdc
	rm -f $(ORFS_REPORTS)/congestion*.rpt
	$(ORFS) do-5_1_grt do-5_2_route
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/routed_report.tcl RUN_LOG_NAME_STEM=5_3_route_report \
	  REPORT_DATABASE=5_2_route.odb REPORT_CONSTRAINTS=5_1_grt.sdc REPORT_NAME=5_2_route_timing.rpt
	cp $(ORFS_REPORTS)/5_2_route_timing.rpt $(@D)/timing.rpt
	cp $(ORFS_RESULTS)/5_2_route.odb $(@D)/$(DESIGN).odb
	cp $(ORFS_RESULTS)/5_1_grt.sdc $(@D)/$(DESIGN).sdc
	cp $(ORFS_LOGS)/5_1_grt.log $(ORFS_LOGS)/5_2_route.log $(@D)/
	DB_FILE=$(@D)/$(DESIGN).odb DEF_FILE=$@ $(OPENROAD_EXE) -exit -no_init $(PROJECT_ROOT)/scripts/write_def.tcl

# ECO: the last setup, hold, limit and antenna repairs on extracted wires
ECO_INPUTS = $(STAMPS)/route.sha256 $(PROJECT_ROOT)/flow/late_stages.mk \
  $(addprefix $(PROJECT_ROOT)/flow/,eco.tcl modes.tcl routed_report.tcl extract.tcl) \
  $(PROJECT_ROOT)/tools/layout_settings.tcl
$(eval $(call content_stamp,eco,$(ECO_INPUTS),$(BUILD)/route/$(DESIGN).def))

eco: $(BUILD)/eco/$(DESIGN).def
$(BUILD)/eco/$(DESIGN).def: $(STAMPS)/eco.sha256
	@echo "ECO: $(DESIGN)"
	@mkdir -p $(@D)
	cp $(BUILD)/route/$(DESIGN).odb $(ORFS_RESULTS)/5_2_route.odb
	cp $(BUILD)/route/$(DESIGN).sdc $(ORFS_RESULTS)/5_1_grt.sdc
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/routed_report.tcl RUN_LOG_NAME_STEM=5_5_eco_report \
	  REPORT_DATABASE=5_4_eco.odb REPORT_CONSTRAINTS=5_4_eco.sdc REPORT_NAME=5_4_eco_timing.rpt
	cp $(ORFS_RESULTS)/5_4_eco.odb $(@D)/$(DESIGN).odb
	cp $(ORFS_RESULTS)/5_4_eco.sdc $(@D)/$(DESIGN).sdc
	cp $(ORFS_REPORTS)/5_4_eco_timing.rpt $(@D)/timing.rpt
	cp $(ORFS_LOGS)/5_4_eco.log $(@D)/eco.log
	DB_FILE=$(@D)/$(DESIGN).odb DEF_FILE=$@ $(OPENROAD_EXE) -exit -no_init $(PROJECT_ROOT)/scripts/write_def.tcl

# Finish: fill cells, the merged layout, seal ring and metal fill
KLAYOUT ?= klayout
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
# Metal1 to Metal5 by GDS layer, filled side by side
METAL_FILL_LAYERS = 8 10 30 50 67
KIT_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout $(KLAYOUT) -n sg13g2 -zz
FINISH_INPUTS = $(STAMPS)/eco.sha256 $(PROJECT_ROOT)/flow/late_stages.mk \
  $(PROJECT_ROOT)/flow/finish.tcl $(PROJECT_ROOT)/flow/routed_report.tcl $(PROJECT_ROOT)/flow/extract.tcl \
  $(PROJECT_ROOT)/tools/layout_settings.tcl \
  $(addprefix $(PROJECT_ROOT)/scripts/,fill_keep_out.py active_fill.drc metal_fill.drc merge_fill.py)
$(eval $(call content_stamp,finish,$(FINISH_INPUTS),$(BUILD)/eco/$(DESIGN).def))

# Finish steps on a routed stage: $(1) the stage's folder with $(DESIGN).odb and .sdc, $(2) the
# stock flow's work folder, $(3) its netlist, $(4) the finish folder, $(5) the folder of final.gds
define finish_steps
@mkdir -p $(4) $(5)
cp $(1)/$(DESIGN).odb $(call orfs_results,$(2))/5_4_eco.odb
cp $(1)/$(DESIGN).sdc $(call orfs_results,$(2))/5_4_eco.sdc
$(call orfs_in,$(2),$(3)) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/finish.tcl RUN_LOG_NAME_STEM=6_finish
$(call orfs_in,$(2),$(3)) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/routed_report.tcl RUN_LOG_NAME_STEM=6_report_final \
  REPORT_DATABASE=6_final.odb REPORT_CONSTRAINTS=6_final.sdc REPORT_NAME=6_final_timing.rpt
cp $(call orfs_reports,$(2))/6_final_timing.rpt $(4)/timing.rpt
rm -f $(call orfs_results,$(2))/6_1_merged.gds $(call orfs_results,$(2))/6_final.gds
$(call orfs_in,$(2),$(3)) do-gds
@echo "Seal ring"
side=$$(awk '/^UNITS DISTANCE MICRONS/ { unit = $$4 } /^DIEAREA/ { print ($$7 - $$3) / unit }' \
  $(call orfs_results,$(2))/6_final.def) && \
  $(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$side -rd height=$$side \
  -rd input=$(call orfs_results,$(2))/6_final.gds -rd output=$(4)/sealed.gds
@echo "Fill"
$(KLAYOUT) -zz -r $(PROJECT_ROOT)/scripts/fill_keep_out.py -rd input=$(4)/sealed.gds \
  -rd corner=$(call orfs_results,$(2))/monitor_corner.txt -rd output=$(4)/kept_out.gds
$(KLAYOUT) -b -r $(PROJECT_ROOT)/scripts/active_fill.drc -rd input=$(4)/kept_out.gds \
  -rd fill_output=$(4)/active_fill.gds
pids=; for layer in $(METAL_FILL_LAYERS); do \
  $(KLAYOUT) -b -r $(PROJECT_ROOT)/scripts/metal_fill.drc -rd input=$(4)/kept_out.gds \
    -rd layer=$$layer -rd fill_output=$(4)/metal_fill_$$layer.gds \
    > $(4)/metal_fill_$$layer.log 2>&1 & pids="$$pids $$!"; \
done; \
status=0; for pid in $$pids; do wait $$pid || status=1; done; \
tail -n 1 $(4)/metal_fill_*.log; exit $$status
$(KLAYOUT) -zz -r $(PROJECT_ROOT)/scripts/merge_fill.py -rd input=$(4)/kept_out.gds \
  -rd fill="$(4)/active_fill.gds $(foreach layer,$(METAL_FILL_LAYERS),$(4)/metal_fill_$(layer).gds)" \
  -rd output=$(4)/$(DESIGN).gds
cp $(call orfs_results,$(2))/6_final.odb $(4)/$(DESIGN).odb
cp $(call orfs_results,$(2))/6_final.def $(4)/$(DESIGN).def
cp $(call orfs_results,$(2))/6_final.sdc $(4)/$(DESIGN).sdc
cp $(4)/$(DESIGN).odb $(5)/final.odb
cp $(4)/$(DESIGN).def $(5)/final.def
cp $(4)/$(DESIGN).gds $(5)/final.gds
DEF_FILE=$(5)/final.def DB_FILE=$(5)/final.open.odb $(VIEWER) -no_init -exit \
  $(PROJECT_ROOT)/scripts/def_to_odb.tcl
endef

finish: $(BUILD)/flow/final.gds
$(BUILD)/flow/final.gds: $(STAMPS)/finish.sha256
	@echo "Finish: $(DESIGN)"
	$(call finish_steps,$(BUILD)/eco,$(ORFS_WORK),$(SYNTH_NETLIST),$(BUILD)/finish,$(@D))

# Layout views read by the open tools
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_LEF_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
LEF_FILES = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
  $(SRAM_LEF_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(SRAM_LEF_DIR)/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
export LEF_FILES

# Trial of the clk tree of the plan on the placed layout (flow/clock_plan.mk,
# runs/clock-03.rst): the tree stage, balanced and measured without timing
# repair, then global routing, measured. CLOCK_TRIAL names the trial's
# folder under build/clock_trial, and CLOCK_TRIAL_SETTINGS gives the
# plan's settings that differ from flow/clock_plan.mk. A trial runs at
# four threads, so that it repeats exactly beside another.
CLOCK_TRIAL ?= plan
CLOCK_TRIAL_SETTINGS ?=
CLOCK_TRIAL_DIR = $(BUILD)/clock_trial/$(CLOCK_TRIAL)
.PHONY: clock-trial
clock-trial: $(BUILD)/place/$(DESIGN).def
	rm -rf $(CLOCK_TRIAL_DIR)
	mkdir -p $(call orfs_results,$(CLOCK_TRIAL_DIR)) $(call orfs_logs,$(CLOCK_TRIAL_DIR)) \
	  $(call orfs_reports,$(CLOCK_TRIAL_DIR))
	cp $(BUILD)/place/$(DESIGN).odb $(call orfs_results,$(CLOCK_TRIAL_DIR))/3_place.odb
	cp $(BUILD)/place/$(DESIGN).sdc $(call orfs_results,$(CLOCK_TRIAL_DIR))/3_place.sdc
	cp -r $(ORFS_WORK)/objects $(CLOCK_TRIAL_DIR)/
	cd $(CLOCK_TRIAL_DIR) && $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/clock_plan.mk WORK_HOME=$(CLOCK_TRIAL_DIR) NUM_CORES=4 \
	  SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) $(CLOCK_TRIAL_SETTINGS) do-cts do-5_1_grt
	cp $(call orfs_reports,$(CLOCK_TRIAL_DIR))/clock_trial.rpt $(CLOCK_TRIAL_DIR)/clock_trial.rpt
	@echo "Settings: $(CLOCK_TRIAL_SETTINGS)" >> $(CLOCK_TRIAL_DIR)/clock_trial.rpt
	@grep -E "^(Tree stage|Global route)[^ ]* (slow|fast):|tree cells" $(CLOCK_TRIAL_DIR)/clock_trial.rpt

# Picture of the placed layout
picture: $(BUILD)/place/$(DESIGN).png
$(BUILD)/place/$(DESIGN).png: $(BUILD)/place/$(DESIGN).def $(PROJECT_ROOT)/scripts/picture.tcl
	DEF_FILE=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -exit \
	  $(PROJECT_ROOT)/scripts/picture.tcl

# Small picture of the final layout for the README
picture-final: $(BUILD)/flow/final.png
$(BUILD)/flow/final.png: $(BUILD)/flow/final.gds $(PROJECT_ROOT)/scripts/picture.tcl
	DEF_FILE=$(BUILD)/flow/final.def IMAGE_FILE=$@ IMAGE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) -no_init -exit $(PROJECT_ROOT)/scripts/picture.tcl

# Picture of the clk tree on the final layout, its nets over the placed cells
.PHONY: picture-clock
picture-clock: $(BUILD)/flow/clock_tree.png
$(BUILD)/flow/clock_tree.png: $(BUILD)/flow/final.gds $(PROJECT_ROOT)/scripts/clock_picture.tcl
	DB_FILE=$(BUILD)/flow/final.open.odb IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) -gui -no_init -exit $(PROJECT_ROOT)/scripts/clock_picture.tcl

# Floorplan and scan targets on the placed layout
FLOORPLAN_CHECK_ITEMS = utilization corner_cells corner_rows corner_routing corner_grid corner_blockage \
  west_strip pad_edges macro_orientation scan_chains tm2_spacing routing_layers macros_legal supplies_connected
# Utilization counts the cells after scan insertion, so it is judged on the floorplan's database
check-floorplan: $(BUILD)/place/$(DESIGN).def
	CHECK_ITEMS=utilization DEF_FILE=$(BUILD)/floorplan/$(DESIGN).def CONFIG_FILE=$(CONFIG) \
	  CHAIN_FILE=$(BUILD)/place/scan_chains.txt INTERFACE_FILE=$(PROJECT_ROOT)/doc/interface.rst \
	  PENDING_FILE=$(PROJECT_ROOT)/signoff/pending \
	  $(VIEWER) -no_init -exit $(PROJECT_ROOT)/scripts/check_floorplan.tcl
	CHECK_ITEMS="$(filter-out utilization,$(FLOORPLAN_CHECK_ITEMS))" DEF_FILE=$< CONFIG_FILE=$(CONFIG) \
	  CHAIN_FILE=$(BUILD)/place/scan_chains.txt INTERFACE_FILE=$(PROJECT_ROOT)/doc/interface.rst \
	  PENDING_FILE=$(PROJECT_ROOT)/signoff/pending \
	  $(VIEWER) -no_init -exit $(PROJECT_ROOT)/scripts/check_floorplan.tcl

clean-layout:
	rm -rf $(ORFS_WORK) $(addprefix $(BUILD)/,floorplan place cts route eco finish flow) \
	  $(addprefix $(STAMPS)/,$(addsuffix .sha256,floorplan place cts route eco finish))
include $(PROJECT_ROOT)/ci.mk
include $(PROJECT_ROOT)/scripts/checks.mk
include $(PROJECT_ROOT)/flow/handoff.mk
include $(PROJECT_ROOT)/eco/eco.mk
include $(PROJECT_ROOT)/eco/layout.mk
include $(PROJECT_ROOT)/eco/revb/revb.mk
include $(PROJECT_ROOT)/tests/register_copy/case.mk
