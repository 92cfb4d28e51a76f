# Equivalence of a netlist with the RTL

EQCHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
EQCHECK_NETLIST ?= $(EQCHECK_ROOT)/build/synth/blesbok_tcs.v
EQCHECK_NAME ?= synth

.PHONY: eqcheck

# Prove the synthesized netlist, or the flow's with EQCHECK_NETLIST=FILE EQCHECK_NAME=placed
eqcheck: $(EQCHECK_NETLIST)
	$(EQCHECK_ROOT)/tools/eqcheck.sh $(EQCHECK_NAME) $(EQCHECK_NETLIST)
