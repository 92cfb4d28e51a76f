# Hand-off views of the finished layout

HANDOFF = $(BUILD)/handoff
HANDOFF_DB = $(BUILD)/flow/final.odb
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES = func shift
LAYOUT_TOOL = $(OPENROAD_EXE) -threads $(NUM_CORES) -exit -no_init

HANDOFF_VIEWS = $(addprefix $(HANDOFF)/$(DESIGN),.gds .lef .v .pg.v _pads.csv) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef $(HANDOFF)/$(DESIGN)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(DESIGN)_$(mode).sdc)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	@echo "Hand-off views in $(HANDOFF)"

# Take the extraction rules from the routed stages' settings
$(eval $(shell grep '^export ROUTED_RCX_RULES' $(PROJECT_ROOT)/flow/late_stages.mk))
ifeq ($(ROUTED_RCX_RULES),)
  $(error flow/late_stages.mk sets no ROUTED_RCX_RULES)
endif

# Libraries of each sign-off corner. Pads and memories have corners of
# their own, and the memories' fast corner is at -55 C.
KIT_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref
HANDOFF_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
define corner_libraries
$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib $(KIT_LIB_DIR)/sg13g2_io/lib/sg13g2_io_$(2).lib \
  $(foreach macro,$(HANDOFF_MACROS),$(KIT_LIB_DIR)/sg13g2_sram/lib/$(macro)_$(3).lib)
endef
HANDOFF_LIBS_slow_1p08V_125C = $(call corner_libraries,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C)
HANDOFF_LIBS_typ_1p20V_25C = $(call corner_libraries,typ_1p20V_25C,typ_1p2V_3p3V_25C,typ_1p20V_25C)
HANDOFF_LIBS_fast_1p32V_m40C = $(call corner_libraries,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C)

# Layout database and GDS of the finish stage
$(eval $(call content_stamp,handoff_layout,$(HANDOFF_DB),$(BUILD)/flow/final.gds))
$(eval $(call content_stamp,handoff_gds,$(BUILD)/flow/final.gds,$(BUILD)/flow/final.gds))

$(HANDOFF)/$(DESIGN).gds: $(STAMPS)/handoff_gds.sha256
	@mkdir -p $(@D)
	cp $(BUILD)/flow/final.gds $@

# Abstract
HANDOFF_LEF_INPUTS = $(STAMPS)/handoff_layout.sha256 $(PROJECT_ROOT)/scripts/handoff_lef.tcl \
  $(PROJECT_ROOT)/tools/tools.mk
$(eval $(call content_stamp,handoff_lef,$(HANDOFF_LEF_INPUTS),$(STAMPS)/handoff_layout.sha256))

$(HANDOFF)/$(DESIGN).lef: $(STAMPS)/handoff_lef.sha256
	@mkdir -p $(@D)
	DB_FILE=$(HANDOFF_DB) LEF_FILE=$@ $(LAYOUT_TOOL) $(PROJECT_ROOT)/scripts/handoff_lef.tcl

# Netlists without and with supplies
HANDOFF_NETLIST_INPUTS = $(STAMPS)/handoff_layout.sha256 $(PROJECT_ROOT)/scripts/handoff_netlist.tcl \
  $(PROJECT_ROOT)/tools/tools.mk
$(eval $(call content_stamp,handoff_netlist,$(HANDOFF_NETLIST_INPUTS),$(STAMPS)/handoff_layout.sha256))

$(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).pg.v &: $(STAMPS)/handoff_netlist.sha256
	@mkdir -p $(@D)
	DB_FILE=$(HANDOFF_DB) NETLIST_FILE=$(HANDOFF)/$(DESIGN).v POWER_NETLIST_FILE=$(HANDOFF)/$(DESIGN).pg.v \
	  $(LAYOUT_TOOL) $(PROJECT_ROOT)/scripts/handoff_netlist.tcl

# Parasitics at the three corners from one extraction
HANDOFF_SPEF_INPUTS = $(STAMPS)/handoff_layout.sha256 $(PROJECT_ROOT)/scripts/handoff_spef.tcl \
  $(ROUTED_RCX_RULES) $(PROJECT_ROOT)/tools/tools.mk $(PROJECT_ROOT)/tools/layout_settings.tcl
$(eval $(call content_stamp,handoff_spef,$(HANDOFF_SPEF_INPUTS),$(STAMPS)/handoff_layout.sha256))

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef) &: $(STAMPS)/handoff_spef.sha256
	@mkdir -p $(@D)
	DB_FILE=$(HANDOFF_DB) ROUTED_RCX_RULES=$(ROUTED_RCX_RULES) \
	  SLOW_SPEF=$(HANDOFF)/$(DESIGN)_slow_1p08V_125C.spef TYP_SPEF=$(HANDOFF)/$(DESIGN)_typ_1p20V_25C.spef \
	  FAST_SPEF=$(HANDOFF)/$(DESIGN)_fast_1p32V_m40C.spef $(LAYOUT_TOOL) $(PROJECT_ROOT)/scripts/handoff_spef.tcl

# Constraints of each mode in one file
HANDOFF_SDC_INPUTS = $(wildcard $(PROJECT_ROOT)/constraints/*.sdc) $(PROJECT_ROOT)/scripts/handoff_sdc.tcl
$(eval $(call content_stamp,handoff_sdc,$(HANDOFF_SDC_INPUTS)))

$(HANDOFF)/$(DESIGN)_%.sdc: $(STAMPS)/handoff_sdc.sha256
	@mkdir -p $(@D)
	MODE=$* MODE_SDC=$(PROJECT_ROOT)/constraints/$(DESIGN)_$*.sdc HANDOFF_SDC=$@ \
	  tclsh $(PROJECT_ROOT)/scripts/handoff_sdc.tcl

# Timing model at each corner, in a session of its own. With several
# corners loaded, the fast model would take the slow corner's delays.
define liberty_view
HANDOFF_LIBERTY_INPUTS_$(1) = $(STAMPS)/handoff_layout.sha256 $(PROJECT_ROOT)/scripts/handoff_liberty.tcl \
  $(HANDOFF_LIBS_$(1)) $(PROJECT_ROOT)/tools/tools.mk
$$(eval $$(call content_stamp,handoff_liberty_$(1),$$(HANDOFF_LIBERTY_INPUTS_$(1)),$(STAMPS)/handoff_layout.sha256))

$(HANDOFF)/$(DESIGN)_$(1).lib: $(STAMPS)/handoff_liberty_$(1).sha256 $(HANDOFF)/$(DESIGN)_$(1).spef \
  $(HANDOFF)/$(DESIGN)_func.sdc
	@mkdir -p $$(@D)
	DB_FILE=$(HANDOFF_DB) CORNER=$(1) CORNER_LIB_FILES="$(HANDOFF_LIBS_$(1))" \
	  SDC_FILE=$(HANDOFF)/$(DESIGN)_func.sdc SPEF_FILE=$(HANDOFF)/$(DESIGN)_$(1).spef LIBERTY_FILE=$$@ \
	  $(LAYOUT_TOOL) $(PROJECT_ROOT)/scripts/handoff_liberty.tcl
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call liberty_view,$(corner))))

# Pad and bond list
HANDOFF_PADS_INPUTS = $(STAMPS)/handoff_layout.sha256 $(PROJECT_ROOT)/scripts/bond_list.tcl \
  $(PROJECT_ROOT)/tools/tools.mk
$(eval $(call content_stamp,handoff_pads,$(HANDOFF_PADS_INPUTS),$(STAMPS)/handoff_layout.sha256))

$(HANDOFF)/$(DESIGN)_pads.csv: $(STAMPS)/handoff_pads.sha256
	@mkdir -p $(@D)
	DB_FILE=$(HANDOFF_DB) BOND_LIST_FILE=$@ $(LAYOUT_TOOL) $(PROJECT_ROOT)/scripts/bond_list.tcl
