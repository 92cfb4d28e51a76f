# Checks run on every landing

SIGNOFF_CONFIG = signoff/blesbok_tcs.toml
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci model-test bench-signoff placed-netlist equivalence-placed early-signoff

ci: model-test bench-signoff place check-floorplan equivalence-placed early-signoff
	@echo "CI: model, sign-off function checks, placement, floorplan check, equivalence, early sign-off"
	@echo "CI: $(words $^) steps ran and passed: $^"

# Reference model and its cases
model-test:
	@echo "Model: unit tests and generated cases"
	cd $(PROJECT_ROOT)/model && python3 -m unittest -q
	cd $(PROJECT_ROOT) && python3 model/gen_cases.py --out $(BUILD)/cases >/dev/null
	diff -r $(PROJECT_ROOT)/tests/cases $(BUILD)/cases
	cd $(PROJECT_ROOT) && python3 model/tcs_model.py tests/cases/*.vec | tail -1

# Testbench on the RTL, through the sign-off command
bench-signoff:
	@echo "Sign-off: $(CI_CHECKS)"
	cd $(PROJECT_ROOT) && signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(BUILD)/signoff_ci -j $(NUM_CORES)

# Netlist of the placed layout
placed-netlist: $(BUILD)/place/$(DESIGN).v
$(BUILD)/place/$(DESIGN).v: $(BUILD)/place/$(DESIGN).def
	DB_FILE=$(BUILD)/place/$(DESIGN).odb NETLIST_FILE=$@ $(OPENROAD_EXE) -exit -no_init \
	  $(PROJECT_ROOT)/scripts/write_netlist.tcl

# Placed netlist against the RTL
equivalence-placed: $(BUILD)/place/$(DESIGN).v
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$< EQUIVALENCE_NAME=placed

# Constraints of both modes on the placed layout
early-signoff: $(BUILD)/place/$(DESIGN).def
	cd $(PROJECT_ROOT) && signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/$(DESIGN).def \
	  --out $(BUILD)/signoff_early -j $(NUM_CORES)

# Whole sign-off: the flow to the GDS and the hand-off views, the sign-off
# command and the project's own checks. SIGNOFF_ARGS=--record renews
# runs/signoff.csv from the run.
.PHONY: signoff
signoff: finish handoff
	cd $(PROJECT_ROOT) && signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) | tee $(BUILD)/signoff.log
	$(MAKE) --no-print-directory checks CHECKS_SIGNOFF=$(BUILD)/signoff/$(DESIGN)
	@grep -q "^SIGNOFF PASS" $(BUILD)/signoff.log || \
	  { echo "signoff: the verdict is not SIGNOFF PASS, see $(BUILD)/signoff.log"; exit 1; }
