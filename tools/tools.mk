# Synthesis and layout tools

# Layout: the stock flow and every layout script run on this executable
export OPENROAD_EXE := $(shell command -v laypnr)
ifeq ($(OPENROAD_EXE),)
  $(error laypnr is not on PATH)
endif

# Synthesis: run from the project's root, writes $(BUILD)/synth/blesbok_tcs.v.
# synth_command takes another source tree and output folder, as the ECO does.
SYNTH_EXE := $(shell command -v gatesyn)
ifeq ($(SYNTH_EXE),)
  $(error gatesyn is not on PATH)
endif
synth_command = $(SYNTH_EXE) tools/synth.tcl threads=$(LAYOUT_THREADS) src=$(1) out=$(2)
SYNTH_COMMAND = $(SYNTH_EXE) tools/synth.tcl threads=$(LAYOUT_THREADS) out=$(BUILD)/synth
# synth_case_command synthesizes a small case: source folder, output folder, constraints
synth_case_command = $(SYNTH_EXE) tools/synth.tcl threads=$(LAYOUT_THREADS) src=$(1) out=$(2) sdc=$(3)

# Settings that only the layout tool knows, sourced by the flow's hooks
export LAYOUT_SETTINGS_TCL = $(PROJECT_ROOT)/tools/layout_settings.tcl
