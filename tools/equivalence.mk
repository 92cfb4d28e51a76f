# Equivalence of a netlist with the RTL

EQUIVALENCE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
EQUIVALENCE_NETLIST ?= $(EQUIVALENCE_ROOT)/build/synth/blesbok_tcs.v
EQUIVALENCE_NAME ?= synth

.PHONY: equivalence

# Prove the synthesized netlist, or the flow's with EQUIVALENCE_NETLIST=FILE EQUIVALENCE_NAME=placed
equivalence: $(EQUIVALENCE_NETLIST)
	$(EQUIVALENCE_ROOT)/tools/eqcheck.sh $(EQUIVALENCE_NAME) $(EQUIVALENCE_NETLIST)
