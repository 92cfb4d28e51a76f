# Hand-off views of the finished layout

HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES = func shift
LAYOUT_TOOL = $(OPENROAD_EXE) -threads $(LAYOUT_THREADS) -exit -no_init

# Take the extraction rules and the corners' capacitance scales from the
# layout settings
EXTRACTION_SETTINGS = ROUTED_RCX_RULES SLOW_CAP_SCALE FAST_CAP_SCALE
$(foreach name,$(EXTRACTION_SETTINGS),$(eval $(shell grep '^export $(name) ' $(CONFIG))))
ifneq ($(words $(foreach name,$(EXTRACTION_SETTINGS),$(if $($(name)),$(name)))),$(words $(EXTRACTION_SETTINGS)))
  $(error $(CONFIG) lacks one of $(EXTRACTION_SETTINGS))
endif

# The routed stages' extraction reads the layout's views and the flow's folder
HANDOFF_EXTRACTION_ENV = FLOW_DIR=$(PROJECT_ROOT)/flow NUM_CORES=$(LAYOUT_THREADS) \
  TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  ADDITIONAL_LEFS="$(filter-out %/sg13g2_tech.lef %/sg13g2_stdcell.lef,$(LEF_FILES))"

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

# Timing model at each corner, in a session of its own. With several
# corners loaded, the fast model would take the slow corner's delays. $(1) is
# the corner, $(2) to $(4) as for handoff_views.
define liberty_view
$(2)_LIBERTY_INPUTS_$(1) = $(STAMPS)/$(2)_layout.sha256 $(PROJECT_ROOT)/scripts/handoff_liberty.tcl \
  $(HANDOFF_LIBS_$(1)) $(PROJECT_ROOT)/tools/tools.mk
$$(eval $$(call content_stamp,$(2)_liberty_$(1),$$($(2)_LIBERTY_INPUTS_$(1)),$(STAMPS)/$(2)_layout.sha256))

$(3)/$(DESIGN)_$(1).lib: $(STAMPS)/$(2)_liberty_$(1).sha256 $(3)/$(DESIGN)_$(1).spef \
  $(3)/$(DESIGN)_func.sdc
	@mkdir -p $$(@D)
	DB_FILE=$(4)/final.odb CORNER=$(1) CORNER_LIB_FILES="$(HANDOFF_LIBS_$(1))" \
	  SDC_FILE=$(3)/$(DESIGN)_func.sdc SPEF_FILE=$(3)/$(DESIGN)_$(1).spef LIBERTY_FILE=$$@ \
	  $(LAYOUT_TOOL) $(PROJECT_ROOT)/scripts/handoff_liberty.tcl
endef

# Views of one finished layout: $(1) names their stamps, $(2) is their folder
# and $(3) the folder of final.odb, final.def and final.gds. The spares that a
# metal-only change has taken are listed in $(1)_SPARES_USED, which must be
# set before the views are defined; the spare map then reports the distance
# rule unjudged.
define handoff_views
$(1)_VIEWS = $(addprefix $(2)/$(DESIGN),.gds .lef .v .pg.v _pads.csv _spares.csv) \
  $(foreach corner,$(HANDOFF_CORNERS),$(2)/$(DESIGN)_$(corner).spef $(2)/$(DESIGN)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(2)/$(DESIGN)_$(mode).sdc)

# Layout database and GDS of the finish stage
$$(eval $$(call content_stamp,$(1)_layout,$(3)/final.odb,$(3)/final.gds))
$$(eval $$(call content_stamp,$(1)_gds,$(3)/final.gds,$(3)/final.gds))

$(2)/$(DESIGN).gds: $(STAMPS)/$(1)_gds.sha256
	@mkdir -p $$(@D)
	cp $(3)/final.gds $$@

# Abstract
$(1)_LEF_INPUTS = $(STAMPS)/$(1)_layout.sha256 $(PROJECT_ROOT)/scripts/handoff_lef.tcl \
  $(PROJECT_ROOT)/tools/tools.mk
$$(eval $$(call content_stamp,$(1)_lef,$$($(1)_LEF_INPUTS),$(STAMPS)/$(1)_layout.sha256))

$(2)/$(DESIGN).lef: $(STAMPS)/$(1)_lef.sha256
	@mkdir -p $$(@D)
	DB_FILE=$(3)/final.odb LEF_FILE=$$@ $(LAYOUT_TOOL) $(PROJECT_ROOT)/scripts/handoff_lef.tcl

# Netlists without and with supplies
$(1)_NETLIST_INPUTS = $(STAMPS)/$(1)_layout.sha256 $(PROJECT_ROOT)/scripts/handoff_netlist.tcl \
  $(PROJECT_ROOT)/tools/tools.mk
$$(eval $$(call content_stamp,$(1)_netlist,$$($(1)_NETLIST_INPUTS),$(STAMPS)/$(1)_layout.sha256))

$(2)/$(DESIGN).v $(2)/$(DESIGN).pg.v &: $(STAMPS)/$(1)_netlist.sha256
	@mkdir -p $$(@D)
	DB_FILE=$(3)/final.odb NETLIST_FILE=$(2)/$(DESIGN).v POWER_NETLIST_FILE=$(2)/$(DESIGN).pg.v \
	  $(LAYOUT_TOOL) $(PROJECT_ROOT)/scripts/handoff_netlist.tcl

# Parasitics at the three corners from one extraction
$(1)_SPEF_INPUTS = $(STAMPS)/$(1)_layout.sha256 $(PROJECT_ROOT)/scripts/handoff_spef.tcl \
  $(ROUTED_RCX_RULES) $(PROJECT_ROOT)/tools/tools.mk $(PROJECT_ROOT)/tools/layout_settings.tcl
$$(eval $$(call content_stamp,$(1)_spef,$$($(1)_SPEF_INPUTS),$(STAMPS)/$(1)_layout.sha256))

$(foreach corner,$(HANDOFF_CORNERS),$(2)/$(DESIGN)_$(corner).spef) &: $(STAMPS)/$(1)_spef.sha256
	@mkdir -p $$(@D)
	DB_FILE=$(3)/final.odb ROUTED_RCX_RULES=$(ROUTED_RCX_RULES) $(HANDOFF_EXTRACTION_ENV) \
	  SLOW_SPEF=$(2)/$(DESIGN)_slow_1p08V_125C.spef TYP_SPEF=$(2)/$(DESIGN)_typ_1p20V_25C.spef \
	  FAST_SPEF=$(2)/$(DESIGN)_fast_1p32V_m40C.spef $(LAYOUT_TOOL) $(PROJECT_ROOT)/scripts/handoff_spef.tcl

# Constraints of each mode in one file
$(1)_SDC_INPUTS = $(wildcard $(PROJECT_ROOT)/constraints/*.sdc) $(PROJECT_ROOT)/scripts/handoff_sdc.tcl
$$(eval $$(call content_stamp,$(1)_sdc,$$($(1)_SDC_INPUTS)))

$(2)/$(DESIGN)_%.sdc: $(STAMPS)/$(1)_sdc.sha256
	@mkdir -p $$(@D)
	MODE=$$* MODE_SDC=$(PROJECT_ROOT)/constraints/$(DESIGN)_$$*.sdc HANDOFF_SDC=$$@ \
	  tclsh $(PROJECT_ROOT)/scripts/handoff_sdc.tcl

# Pad and bond list
$(1)_PADS_INPUTS = $(STAMPS)/$(1)_layout.sha256 $(PROJECT_ROOT)/scripts/bond_list.tcl \
  $(PROJECT_ROOT)/tools/tools.mk
$$(eval $$(call content_stamp,$(1)_pads,$$($(1)_PADS_INPUTS),$(STAMPS)/$(1)_layout.sha256))

$(2)/$(DESIGN)_pads.csv: $(STAMPS)/$(1)_pads.sha256
	@mkdir -p $$(@D)
	DB_FILE=$(3)/final.odb BOND_LIST_FILE=$$@ $(LAYOUT_TOOL) $(PROJECT_ROOT)/scripts/bond_list.tcl

# Spare map, written only when the spare check passes
$(1)_SPARES_INPUTS = $(3)/final.def $(PROJECT_ROOT)/scripts/spare_check.tcl $(CONFIG) \
  $(PROJECT_ROOT)/tools/tools.mk $($(1)_SPARES_USED)
$$(eval $$(call content_stamp,$(1)_spares,$$($(1)_SPARES_INPUTS),$(3)/final.gds))

$(2)/$(DESIGN)_spares.csv: $(STAMPS)/$(1)_spares.sha256
	@mkdir -p $$(@D)
	DEF_FILE=$(3)/final.def CONFIG_FILE=$(CONFIG) SPARE_MAP_FILE=$$@.new SPARE_USED_FILE=$($(1)_SPARES_USED) \
	  SPARE_DISTANCE=$(if $($(1)_SPARES_USED),report,judge) \
	  $(LAYOUT_TOOL) $(PROJECT_ROOT)/scripts/spare_check.tcl
	mv $$@.new $$@

$$(foreach corner,$$(HANDOFF_CORNERS),$$(eval $$(call liberty_view,$$(corner),$(1),$(2),$(3))))
endef

# Views of the frozen layout
HANDOFF = $(BUILD)/handoff
$(eval $(call handoff_views,handoff,$(HANDOFF),$(BUILD)/flow))

.PHONY: handoff
handoff: $(handoff_VIEWS)
	@echo "Hand-off views in $(HANDOFF)"
