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

# Whole sign-off of the frozen chip, of revision A (the trigger mask) and of
# revision B (the masked-sample status bit): every flow to the GDS, every set
# of hand-off views, the sign-off command on each configuration and the
# project's checks on each layout. The revisions' layouts are built while the
# frozen chip is judged, and the runs of the command follow each other, since
# each may renew runs/signoff.csv (SIGNOFF_ARGS=--record). It fails unless
# all three verdicts are SIGNOFF PASS.
MASK_SIGNOFF_DIR = $(BUILD)/signoff/$(DESIGN)_eco
REVB_SIGNOFF_DIR = $(BUILD)/signoff/$(DESIGN)_eco_b
.PHONY: signoff signoff-frozen signoff-frozen-checks signoff-mask signoff-mask-checks signoff-revb signoff-revb-checks
signoff: signoff-frozen-checks signoff-mask-checks signoff-revb-checks
	@status=0; for log in $(BUILD)/signoff.log $(BUILD)/signoff_eco.log $(BUILD)/signoff_eco_b.log; do \
	  grep -q "^SIGNOFF PASS" $$log || { echo "signoff: $$log does not end SIGNOFF PASS"; status=1; }; \
	done; \
	$(CHECK_REPORTS_VERIFY) --dir $(BUILD)/checks/reports $(CHECKS) || status=1; \
	$(CHECK_REPORTS_VERIFY) --dir $(MASK)/checks/reports $(CHECKS) base-layers || status=1; \
	$(CHECK_REPORTS_VERIFY) --dir $(REVB)/checks/reports $(CHECKS) base-layers register-paths revb-gatesim \
	  || status=1; \
	exit $$status

signoff-frozen: finish handoff
	cd $(PROJECT_ROOT) && signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) | tee $(BUILD)/signoff.log

signoff-frozen-checks: signoff-frozen
	$(MAKE) --no-print-directory checks CHECKS_SIGNOFF=$(BUILD)/signoff/$(DESIGN)

signoff-mask: mask mask-equivalence | signoff-frozen
	cd $(PROJECT_ROOT) && signoff run $(MASK_CONFIG) -D source=$(MASK_SOURCE) -D mask=$(MASK) \
	  -D layout=$(MASK_FLOW) -D frozen=$(BUILD)/flow --out $(MASK_SIGNOFF_DIR) -j $(NUM_CORES) $(SIGNOFF_ARGS) \
	  | tee $(BUILD)/signoff_eco.log

signoff-mask-checks: signoff-mask
	$(MAKE) --no-print-directory checks CHECKS_SIGNOFF=$(MASK_SIGNOFF_DIR) CHECKS_LAYOUT=$(MASK_FLOW)/final \
	  CHECKS_DIR=$(MASK)/checks CHECKS_TREE=$(MASK_SOURCE) CHECKS_DESIGN=$(MASK_SOURCE)/design.json CHECKS_STAGES=$(MASK)/synth/stages \
	  CHECKS_SPARES_USED=$(MASK_LAYOUT)/spares_used.txt CHECKS_SPARE_DISTANCE=report \
	  CHECKS="$(CHECKS) base-layers" CHECKS_BASE_LAYOUT=$(BUILD)/flow/final

signoff-revb: revb revb-equivalence | signoff-mask
	cd $(PROJECT_ROOT) && signoff run $(REVB_CONFIG) -D source=$(REVB_SOURCE) -D revb=$(REVB) \
	  -D layout=$(REVB_FLOW) -D base=$(MASK_FLOW) --out $(REVB_SIGNOFF_DIR) -j $(NUM_CORES) $(SIGNOFF_ARGS) \
	  | tee $(BUILD)/signoff_eco_b.log

# Revision B's base is revision A's layout, and the clock report judges the
# clock pin of each spare flop that the layout step took
signoff-revb-checks: signoff-revb
	pins=$$(awk '/^taken spare_[0-9]+_flop / { print $$2 "/CLK" }' $(REVB_LAYOUT)/summary.txt); \
	test -n "$$pins" || { echo "signoff-revb-checks: no spare flop taken in $(REVB_LAYOUT)/summary.txt"; exit 1; }; \
	$(MAKE) --no-print-directory checks CHECKS_SIGNOFF=$(REVB_SIGNOFF_DIR) CHECKS_LAYOUT=$(REVB_FLOW)/final \
	  CLOCK_PINS="$$pins" \
	  CHECKS_DIR=$(REVB)/checks CHECKS_TREE=$(REVB_SOURCE) CHECKS_DESIGN=$(REVB_SOURCE)/design.json CHECKS_STAGES=$(REVB)/synth/stages \
	  CHECKS_SPARES_USED=$(REVB_LAYOUT)/spares_used.txt CHECKS_SPARE_DISTANCE=report \
	  CHECKS="$(CHECKS) base-layers" CHECKS_BASE_LAYOUT=$(MASK_FLOW)/final
	flops=$$(awk '/^taken spare_[0-9]+_flop / { print $$2 }' $(REVB_LAYOUT)/summary.txt); \
	report=$(REVB)/checks/reports/register-paths.txt; \
	{ $(MAKE) --no-print-directory register-paths CHECKS_SIGNOFF=$(REVB_SIGNOFF_DIR) CHECKS_LAYOUT=$(REVB_FLOW)/final \
	  REGISTERS="$$flops" 2>&1; echo "exit $$?"; } > $$report.new; \
	mv $$report.new $$report; \
	grep -v "^\[\|^OpenROAD\|^Features\|^This program" $$report; \
	test "$$(tail -1 $$report)" = "exit 0"
	$(MAKE) --no-print-directory revb-gatesim
	$(CHECK_REPORTS_VERIFY) --dir $(REVB)/checks/reports register-paths revb-gatesim
