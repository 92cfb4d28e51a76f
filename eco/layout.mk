# Trigger-mask ECO: synthesis, layout, finish and hand-off

MASK_SYNTH = $(MASK)/synth/$(DESIGN).v
MASK_LAYOUT = $(MASK)/layout
MASK_FLOW = $(MASK)/flow
MASK_ORFS_WORK = $(MASK)/orfs
MASK_ORFS = $(call orfs_in,$(MASK_ORFS_WORK),$(MASK_SYNTH))
MASK_ORFS_RESULTS = $(call orfs_results,$(MASK_ORFS_WORK))
FROZEN_SDC = $(BUILD)/finish/$(DESIGN).sdc

.PHONY: mask mask-synth mask-patch mask-layout mask-finish mask-handoff mask-equivalence mask-picture \
  mask-layout-signoff clean-mask
mask: mask-finish mask-handoff

# Synthesis of the patched sources, with the frozen chip's script
# The patched copy's content is that of the mask_source stamp. A wildcard over the copy itself
# would find nothing when make starts on a clean build, and the files on the next call.
MASK_SYNTH_INPUTS = $(STAMPS)/mask_source.sha256 \
  $(wildcard $(PROJECT_ROOT)/constraints/*.sdc) $(PROJECT_ROOT)/tools/synth.tcl $(PROJECT_ROOT)/tools/tools.mk
$(eval $(call content_stamp,mask_synth,$(MASK_SYNTH_INPUTS),$(MASK_SOURCE)/design.json))

mask-synth: $(MASK_SYNTH)
$(MASK_SYNTH): $(STAMPS)/mask_synth.sha256
	@echo "Mask ECO: synthesis of $(MASK_SOURCE)"
	@mkdir -p $(@D)
	cd $(PROJECT_ROOT) && $(call synth_command,$(MASK_SOURCE),$(@D))
	@test -s $@

# Functional patch: the changed cones of the new netlist against the frozen layout's
MASK_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(HANDOFF_MACROS),$(KIT_LIB_DIR)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib) \
  $(KIT_LIB_DIR)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
MASK_PATCH_INPUTS = $(MASK_SYNTH) $(BUILD)/flow/final.odb $(ECO_DIR)/mask_patch.py \
  $(PROJECT_ROOT)/scripts/write_netlist.tcl $(MASK_LIBERTY)
$(eval $(call content_stamp,mask_patch,$(MASK_PATCH_INPUTS),$(MASK_SYNTH) $(BUILD)/flow/final.gds))

mask-patch: $(MASK_LAYOUT)/patch.tcl
$(MASK_LAYOUT)/patch.tcl: $(STAMPS)/mask_patch.sha256
	@echo "Mask ECO: patch"
	@mkdir -p $(@D)
	DB_FILE=$(BUILD)/flow/final.odb NETLIST_FILE=$(@D)/frozen.v $(OPENROAD_EXE) -exit -no_init \
	  $(PROJECT_ROOT)/scripts/write_netlist.tcl
	python3 $(ECO_DIR)/mask_patch.py --frozen $(@D)/frozen.v --revised $(MASK_SYNTH) \
	  $(addprefix --liberty ,$(MASK_LIBERTY)) --patch $@ --report $(@D)/patch.txt

# Layout: the patch built from spare cells and routed on the frozen database, in metal only.
# A long net over a limit takes a chain of spare buffers with steps of at most 220 um, since steps
# of 300 um left revision A's chain at 1.17 and 1.40 ns of slew, over the layout's limit of 1 ns
# (run eco-07). Each buffer counts as 60 um of wire in the choice of the way.
export MASK_PREFIX = mask_eco
export MASK_BUFFER_REACH = 220
export MASK_BUFFER_COST = 60
MASK_LAYOUT_INPUTS = $(STAMPS)/mask_patch.sha256 $(FROZEN_SDC) $(ECO_DIR)/mask_layout.tcl $(ECO_DIR)/layout.mk \
  $(CONFIG) $(addprefix $(PROJECT_ROOT)/flow/,late_stages.mk modes.tcl flow.sdc) \
  $(wildcard $(PROJECT_ROOT)/constraints/*.sdc) $(PROJECT_ROOT)/tools/layout_settings.tcl \
  $(PROJECT_ROOT)/tools/tools.mk
$(eval $(call content_stamp,mask_layout,$(MASK_LAYOUT_INPUTS),$(MASK_LAYOUT)/patch.tcl))

mask-layout: $(MASK_LAYOUT)/$(DESIGN).odb
$(MASK_LAYOUT)/$(DESIGN).odb: $(STAMPS)/mask_layout.sha256
	@echo "Mask ECO: layout"
	@mkdir -p $(MASK_ORFS_RESULTS)
	cp $(BUILD)/flow/final.odb $(MASK_ORFS_RESULTS)/mask_start.odb
	cp $(FROZEN_SDC) $(MASK_ORFS_RESULTS)/mask_start.sdc
	$(MASK_ORFS) run RUN_SCRIPT=$(ECO_DIR)/mask_layout.tcl RUN_LOG_NAME_STEM=mask_layout \
	  MASK_PATCH_TCL=$(@D)/patch.tcl MASK_SUMMARY=$(@D)/summary.txt MASK_SPARES_USED=$(@D)/spares_used.txt
	cp $(call orfs_logs,$(MASK_ORFS_WORK))/mask_layout.log $(@D)/layout.log
	cp $(MASK_ORFS_RESULTS)/mask_layout.sdc $(@D)/$(DESIGN).sdc
	cp $(MASK_ORFS_RESULTS)/mask_layout.odb $@

# Finish: the frozen chip's fill cells, GDS, seal ring and metal fill
MASK_FINISH_INPUTS = $(STAMPS)/mask_layout.sha256 $(filter-out $(STAMPS)/eco.sha256,$(FINISH_INPUTS))
$(eval $(call content_stamp,mask_finish,$(MASK_FINISH_INPUTS),$(MASK_LAYOUT)/$(DESIGN).odb))

mask-finish: $(MASK_FLOW)/final.gds
$(MASK_FLOW)/final.gds: $(STAMPS)/mask_finish.sha256
	@echo "Mask ECO: finish"
	$(call finish_steps,$(MASK_LAYOUT),$(MASK_ORFS_WORK),$(MASK_SYNTH),$(MASK)/finish,$(@D))

# Hand-off views of the ECO's layout
mask_handoff_SPARES_USED = $(MASK_LAYOUT)/spares_used.txt
$(eval $(call handoff_views,mask_handoff,$(MASK)/handoff,$(MASK_FLOW)))

mask-handoff: $(mask_handoff_VIEWS)
	@echo "Mask ECO: hand-off views in $(MASK)/handoff"

# Equivalence of the ECO's final netlist with the patched RTL
$(MASK_FLOW)/final.v: $(MASK_FLOW)/final.gds $(PROJECT_ROOT)/scripts/write_netlist.tcl
	DB_FILE=$(MASK_FLOW)/final.odb NETLIST_FILE=$@ $(OPENROAD_EXE) -exit -no_init \
	  $(PROJECT_ROOT)/scripts/write_netlist.tcl

mask-equivalence: $(MASK_FLOW)/final.v
	$(call equivalence_command,mask,$<,$(MASK)/synth/stages,$(MASK_SOURCE)/design.json,$(MASK)/equivalence)

# Picture of the changed area
mask-picture: $(MASK_FLOW)/eco_area.png
$(MASK_FLOW)/eco_area.png: $(MASK_FLOW)/final.gds $(PROJECT_ROOT)/scripts/eco_picture.tcl
	DB_FILE=$(MASK_FLOW)/final.open.odb SUMMARY_FILE=$(MASK_LAYOUT)/summary.txt IMAGE_FILE=$@ \
	  QT_QPA_PLATFORM=offscreen $(VIEWER) -gui -no_init -exit $(PROJECT_ROOT)/scripts/eco_picture.tcl

clean-mask:
	rm -rf $(addprefix $(MASK)/,synth layout orfs finish flow handoff equivalence) \
	  $(wildcard $(STAMPS)/mask_*.sha256)

# Sign-off of the ECO's layout, timing and logic, with every path in the build folder
MASK_LAYOUT_CHECKS ?= frozen,placement,macros,grid,routing,antenna,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,equiv,rtl,structure,crossings,goals
mask-layout-signoff: $(MASK_FLOW)/final.gds
	cd $(PROJECT_ROOT) && signoff run $(MASK_CONFIG) -D source=$(MASK_SOURCE) -D mask=$(MASK) \
	  -D layout=$(MASK_FLOW) -D frozen=$(BUILD)/flow --only $(MASK_LAYOUT_CHECKS) \
	  --out $(MASK)/signoff_layout -j $(NUM_CORES)
