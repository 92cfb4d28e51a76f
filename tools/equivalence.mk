# Equivalence of a netlist with the RTL

EQUIVALENCE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
EQUIVALENCE_NETLIST ?= $(EQUIVALENCE_ROOT)/build/synth/blesbok_tcs.v
EQUIVALENCE_NAME ?= synth
EQUIVALENCE_STAGES ?= $(EQUIVALENCE_ROOT)/build/synth/stages
EQUIVALENCE_DESIGN ?= $(EQUIVALENCE_ROOT)/design.json
EQUIVALENCE_WORK ?= $(EQUIVALENCE_ROOT)/build/eqcheck

.PHONY: equivalence

# Prove the synthesized netlist, or the flow's with EQUIVALENCE_NETLIST=FILE EQUIVALENCE_NAME=placed.
# equivalence_command takes the run's name, the netlist, the synthesis stages, the design.json of
# the RTL (a patched copy's paths count from the project's root) and the work folder.
equivalence_command = $(EQUIVALENCE_ROOT)/tools/eqcheck.sh $(1) $(2) $(3) $(4) $(5)
equivalence: $(EQUIVALENCE_NETLIST)
	$(call equivalence_command,$(EQUIVALENCE_NAME),$(EQUIVALENCE_NETLIST),$(EQUIVALENCE_STAGES), \
	  $(EQUIVALENCE_DESIGN),$(EQUIVALENCE_WORK))
