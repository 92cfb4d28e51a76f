# Revision B: masked-sample status bit, on revision A's masks

REVB = $(BUILD)/revb
REVB_SOURCE = $(REVB)/src
REVB_BASE_SOURCE = $(REVB)/base
REVB_DIR = $(ECO_DIR)/revb
REVB_PATCHES = $(wildcard $(addprefix $(REVB_DIR)/,rtl.patch model.patch tb.patch tests.patch design.patch))
REVB_CONFIG = signoff/blesbok_tcs_eco_b.toml

.PHONY: revb-source revb-model revb-signoff revb-base-bench revb-identity revb-check

# Copy of the frozen sources with revision A's patches and then B's, and one with A's alone
# Both come from one moment of the tree, and every patch must apply exactly.
REVB_SOURCE_INPUTS = $(MASK_SOURCE_INPUTS) $(REVB_PATCHES) $(REVB_DIR)/revb.mk
$(eval $(call content_stamp,revb_source,$(REVB_SOURCE_INPUTS)))

revb-source: $(REVB_SOURCE)/design.json
$(REVB_SOURCE)/design.json: $(STAMPS)/revb_source.sha256
	@echo "Revision B: patched sources in $(REVB_SOURCE)"
	rm -rf $(REVB_SOURCE).new $(REVB_BASE_SOURCE).new
	mkdir -p $(REVB_SOURCE).new
	cp -r $(addprefix $(PROJECT_ROOT)/,rtl tb model tests design.json) $(REVB_SOURCE).new/
	find $(REVB_SOURCE).new -name __pycache__ -prune -exec rm -rf {} +
	@for file in $(MASK_PATCHES); do \
	  echo "patch revision A $$(basename $$file)"; \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- \
	    -d $(REVB_SOURCE).new -i $$file || exit 1; \
	done
	cp -r $(REVB_SOURCE).new $(REVB_BASE_SOURCE).new
	@for file in $(REVB_PATCHES); do \
	  echo "patch revision B $$(basename $$file)"; \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- \
	    -d $(REVB_SOURCE).new -i $$file || exit 1; \
	done
	python3 $(ECO_DIR)/mask_design.py --root $(PROJECT_ROOT) --source $(REVB_SOURCE).new --final $(REVB_SOURCE)
	python3 $(ECO_DIR)/mask_design.py --root $(PROJECT_ROOT) --source $(REVB_BASE_SOURCE).new \
	  --final $(REVB_BASE_SOURCE)
	rm -rf $(REVB_SOURCE) $(REVB_BASE_SOURCE)
	mv $(REVB_BASE_SOURCE).new $(REVB_BASE_SOURCE)
	mv $(REVB_SOURCE).new $(REVB_SOURCE)

# Model tests and the case files of the copy
revb-model: $(REVB_SOURCE)/design.json
	@echo "Revision B: model tests and generated cases"
	cd $(REVB_SOURCE)/model && python3 -m unittest -q
	rm -rf $(REVB)/cases
	cd $(REVB_SOURCE) && python3 model/gen_cases.py --out $(REVB)/cases >/dev/null
	diff -r $(REVB_SOURCE)/tests/cases $(REVB)/cases
	cd $(REVB_SOURCE) && python3 model/tcs_model.py tests/cases/*.vec | tail -1

# Function checks of the copy, and revision A's bench on A's copy, for the identity of the words
REVB_CHECKS ?= lock,design,bench,coverage,mutants
REVB_SIGNOFF = cd $(PROJECT_ROOT) && signoff run $(REVB_CONFIG) -D source=$(REVB_SOURCE) --only $(REVB_CHECKS) \
  --out $(REVB)/signoff -j $(NUM_CORES)
REVB_BASE_BENCH = cd $(PROJECT_ROOT) && signoff run $(MASK_CONFIG) -D source=$(REVB_BASE_SOURCE) --only bench \
  --out $(REVB)/signoff_base -j $(NUM_CORES)
REVB_IDENTITY = python3 $(ECO_DIR)/mask_identity.py --frozen $(REVB)/signoff_base --patched $(REVB)/signoff \
  --work $(REVB)/identity

revb-signoff: $(REVB_SOURCE)/design.json
	@echo "Revision B sign-off: $(REVB_CHECKS)"
	$(REVB_SIGNOFF)

revb-base-bench: $(REVB_SOURCE)/design.json
	$(REVB_BASE_BENCH)

revb-identity:
	$(REVB_IDENTITY)

revb-check: revb-model
	$(REVB_BASE_BENCH)
	$(REVB_SIGNOFF)
	$(REVB_IDENTITY)

# Synthesis of the copy, with the frozen chip's script
REVB_SYNTH = $(REVB)/synth/$(DESIGN).v
REVB_SYNTH_INPUTS = $(STAMPS)/revb_source.sha256 \
  $(wildcard $(PROJECT_ROOT)/constraints/*.sdc) $(PROJECT_ROOT)/tools/synth.tcl $(PROJECT_ROOT)/tools/tools.mk
$(eval $(call content_stamp,revb_synth,$(REVB_SYNTH_INPUTS),$(REVB_SOURCE)/design.json))

.PHONY: revb revb-synth revb-patch revb-layout revb-finish revb-handoff revb-equivalence revb-picture \
  revb-layout-signoff clean-revb
revb: revb-finish revb-handoff

revb-synth: $(REVB_SYNTH)
$(REVB_SYNTH): $(STAMPS)/revb_synth.sha256
	@echo "Revision B: synthesis of $(REVB_SOURCE)"
	@mkdir -p $(@D)
	cd $(PROJECT_ROOT) && $(call synth_command,$(REVB_SOURCE),$(@D))
	@test -s $@

# Functional patch: the changed cones of the new netlist against revision A's layout
REVB_LAYOUT = $(REVB)/layout
REVB_FLOW = $(REVB)/flow
REVB_ORFS_WORK = $(REVB)/orfs
REVB_ORFS = $(call orfs_in,$(REVB_ORFS_WORK),$(REVB_SYNTH))
REVB_ORFS_RESULTS = $(call orfs_results,$(REVB_ORFS_WORK))
REVB_START = $(MASK_FLOW)/final.odb
REVB_START_SDC = $(MASK)/finish/$(DESIGN).sdc
REVB_PATCH_INPUTS = $(REVB_SYNTH) $(STAMPS)/mask_finish.sha256 $(ECO_DIR)/mask_patch.py $(REVB_DIR)/revb.mk \
  $(PROJECT_ROOT)/scripts/write_netlist.tcl $(MASK_LIBERTY)
$(eval $(call content_stamp,revb_patch,$(REVB_PATCH_INPUTS),$(REVB_SYNTH) $(MASK_FLOW)/final.gds))

# Nets are matched over 32,768 random patterns. Over 4,096, a net of the frozen layout that differs
# from the term's refuse input only on rarer patterns took its place, and the sign-off's
# equivalence check found answer_data[3] wrong (run eco-b-08).
REVB_PATCH_ROUNDS = 32768

revb-patch: $(REVB_LAYOUT)/patch.tcl
$(REVB_LAYOUT)/patch.tcl: $(STAMPS)/revb_patch.sha256
	@echo "Revision B: patch"
	@mkdir -p $(@D)
	DB_FILE=$(REVB_START) NETLIST_FILE=$(@D)/base.v $(OPENROAD_EXE) -exit -no_init \
	  $(PROJECT_ROOT)/scripts/write_netlist.tcl
	python3 $(ECO_DIR)/mask_patch.py --frozen $(@D)/base.v --revised $(REVB_SYNTH) \
	  $(addprefix --liberty ,$(MASK_LIBERTY)) --prefix revb_eco --nearest-copies --rounds $(REVB_PATCH_ROUNDS) \
	  --patch $@ --report $(@D)/patch.txt

# Layout: the patch built from the spares that revision A left free, on A's routed database
REVB_LAYOUT_INPUTS = $(STAMPS)/revb_patch.sha256 $(REVB_START_SDC) $(ECO_DIR)/mask_layout.tcl \
  $(ECO_DIR)/layout.mk $(REVB_DIR)/revb.mk \
  $(CONFIG) $(addprefix $(PROJECT_ROOT)/flow/,late_stages.mk modes.tcl flow.sdc) \
  $(wildcard $(PROJECT_ROOT)/constraints/*.sdc) $(PROJECT_ROOT)/tools/layout_settings.tcl \
  $(PROJECT_ROOT)/tools/tools.mk $(MASK_LAYOUT)/spares_used.txt
$(eval $(call content_stamp,revb_layout,$(REVB_LAYOUT_INPUTS),$(REVB_LAYOUT)/patch.tcl))

revb-layout: $(REVB_LAYOUT)/$(DESIGN).odb
$(REVB_LAYOUT)/$(DESIGN).odb: $(STAMPS)/revb_layout.sha256
	@echo "Revision B: layout"
	@mkdir -p $(REVB_ORFS_RESULTS)
	cp $(REVB_START) $(REVB_ORFS_RESULTS)/mask_start.odb
	cp $(REVB_START_SDC) $(REVB_ORFS_RESULTS)/mask_start.sdc
	$(REVB_ORFS) run RUN_SCRIPT=$(ECO_DIR)/mask_layout.tcl RUN_LOG_NAME_STEM=mask_layout MASK_PREFIX=revb_eco \
	  MASK_PATCH_TCL=$(@D)/patch.tcl MASK_SUMMARY=$(@D)/summary.txt MASK_SPARES_USED=$(@D)/spares_taken.txt
	cat $(MASK_LAYOUT)/spares_used.txt $(@D)/spares_taken.txt > $(@D)/spares_used.txt
	cp $(call orfs_logs,$(REVB_ORFS_WORK))/mask_layout.log $(@D)/layout.log
	cp $(REVB_ORFS_RESULTS)/mask_layout.sdc $(@D)/$(DESIGN).sdc
	cp $(REVB_ORFS_RESULTS)/mask_layout.odb $@

# Finish, as for the frozen chip and revision A
REVB_FINISH_INPUTS = $(STAMPS)/revb_layout.sha256 $(filter-out $(STAMPS)/eco.sha256,$(FINISH_INPUTS))
$(eval $(call content_stamp,revb_finish,$(REVB_FINISH_INPUTS),$(REVB_LAYOUT)/$(DESIGN).odb))

revb-finish: $(REVB_FLOW)/final.gds
$(REVB_FLOW)/final.gds: $(STAMPS)/revb_finish.sha256
	@echo "Revision B: finish"
	$(call finish_steps,$(REVB_LAYOUT),$(REVB_ORFS_WORK),$(REVB_SYNTH),$(REVB)/finish,$(@D))

# Hand-off views, with the spare map after A and B
revb_handoff_SPARES_USED = $(REVB_LAYOUT)/spares_used.txt
$(eval $(call handoff_views,revb_handoff,$(REVB)/handoff,$(REVB_FLOW)))

revb-handoff: $(revb_handoff_VIEWS)
	@echo "Revision B: hand-off views in $(REVB)/handoff"

# Equivalence of the final netlist with B's RTL
$(REVB_FLOW)/final.v: $(REVB_FLOW)/final.gds $(PROJECT_ROOT)/scripts/write_netlist.tcl
	DB_FILE=$(REVB_FLOW)/final.odb NETLIST_FILE=$@ $(OPENROAD_EXE) -exit -no_init \
	  $(PROJECT_ROOT)/scripts/write_netlist.tcl

revb-equivalence: $(REVB_FLOW)/final.v
	$(call equivalence_command,revb,$<,$(REVB)/synth/stages,$(REVB_SOURCE)/design.json,$(REVB)/equivalence)

revb-picture: $(REVB_FLOW)/eco_area.png
$(REVB_FLOW)/eco_area.png: $(REVB_FLOW)/final.gds $(PROJECT_ROOT)/scripts/eco_picture.tcl
	DB_FILE=$(REVB_FLOW)/final.open.odb SUMMARY_FILE=$(REVB_LAYOUT)/summary.txt IMAGE_FILE=$@ \
	  QT_QPA_PLATFORM=offscreen $(VIEWER) -gui -no_init -exit $(PROJECT_ROOT)/scripts/eco_picture.tcl

clean-revb:
	rm -rf $(addprefix $(REVB)/,synth layout orfs finish flow handoff equivalence) \
	  $(wildcard $(STAMPS)/revb_*.sha256)

# Layout, timing and logic checks of B's layout
REVB_LAYOUT_CHECKS ?= $(MASK_LAYOUT_CHECKS)
revb-layout-signoff: $(REVB_FLOW)/final.gds
	cd $(PROJECT_ROOT) && signoff run $(REVB_CONFIG) -D source=$(REVB_SOURCE) -D revb=$(REVB) \
	  -D layout=$(REVB_FLOW) -D base=$(MASK_FLOW) --only $(REVB_LAYOUT_CHECKS) \
	  --out $(REVB)/signoff_layout -j $(NUM_CORES)

# Broken copies of revision B, each of which must fail the masked-status runs
# The bench check runs only the runs of design.json, so each copy's list is set to the extra bench's
# runs of test=masked.
REVB_BROKEN = hold clear reset
REVB_STATUS_RUNS = python3 -c 'import json, sys, tomllib; \
  config = tomllib.load(open("$(REVB_CONFIG)", "rb")); \
  print(json.dumps([run for bench in config["extra_bench"] for run in bench["plusargs"] if "+test=masked" in run.split()]))'

.PHONY: revb-broken
revb-broken: $(REVB_SOURCE)/design.json
	@cd $(PROJECT_ROOT) && for name in $(REVB_BROKEN); do \
	  copy=$(REVB)/broken_$$name; \
	  echo "Revision B: broken copy $$name in $$copy"; \
	  rm -rf $$copy && mkdir -p $$copy || exit 1; \
	  cp -r $(addprefix $(REVB_SOURCE)/,rtl tb model tests design.json) $$copy/ || exit 1; \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- \
	    -d $$copy -i $(REVB_DIR)/broken_$$name.patch || exit 1; \
	  runs=$$($(REVB_STATUS_RUNS)) || exit 1; \
	  test "$$runs" != "[]" || { echo "revb-broken: no test=masked run in $(REVB_CONFIG)"; exit 1; }; \
	  sed "s#$$(realpath $(REVB_SOURCE))/#$$(realpath $$copy)/#g" $(REVB_SOURCE)/design.json | \
	    jq --argjson runs "$$runs" '.bench.plusargs = $$runs' > $$copy/design.json || exit 1; \
	  signoff run $(REVB_CONFIG) -D source=$$copy --only bench --out $$copy/signoff -j $(NUM_CORES) \
	    > $$copy/signoff.log 2>&1; \
	  status=$$?; \
	  tail -1 $$copy/signoff.log; \
	  grep -h "ERROR.*MASKED" $$copy/signoff/bench/run.*.log | head -4; \
	  if [ $$status -eq 0 ] || ! grep -q "ERROR.*MASKED" $$copy/signoff/bench/run.*.log; then \
	    echo "REVB BROKEN FAIL: copy $$name was not caught by a MASKED check"; exit 1; \
	  fi; \
	  echo "Revision B: broken copy $$name fails, as it must"; \
	done
	@echo "REVB BROKEN PASS: every broken copy fails the masked-status runs"

# The extra bench on the synthesized and final netlists
# The sign-off command's gate-level runs take the runs of design.json alone, so a copy of the
# patched sources lists the extra bench's runs (the trigger-mask and masked-status runs) instead.
REVB_EXTRA_RUNS = python3 -c 'import json, tomllib; \
  config = tomllib.load(open("$(REVB_CONFIG)", "rb")); \
  print(json.dumps([run for bench in config["extra_bench"] for run in bench["plusargs"]]))'
REVB_GATESIM = $(REVB)/gatesim_extra

.PHONY: revb-gatesim
revb-gatesim: $(REVB_FLOW)/final.gds
	@echo "Revision B: the extra bench on the netlists"
	rm -rf $(REVB_GATESIM) && mkdir -p $(REVB_GATESIM)
	cp -r $(addprefix $(REVB_SOURCE)/,rtl tb model tests design.json) $(REVB_GATESIM)/
	cd $(PROJECT_ROOT) && runs=$$($(REVB_EXTRA_RUNS)) && test "$$runs" != "[]" && \
	  sed "s#$$(realpath $(REVB_SOURCE))/#$$(realpath $(REVB_GATESIM))/#g" $(REVB_SOURCE)/design.json | \
	  jq --argjson runs "$$runs" '.bench.plusargs = $$runs' > $(REVB_GATESIM)/design.json
	cd $(PROJECT_ROOT) && signoff run $(REVB_CONFIG) -D source=$(REVB_GATESIM) -D revb=$(REVB) \
	  -D layout=$(REVB_FLOW) -D base=$(MASK_FLOW) --only gatesim --out $(REVB_GATESIM)/signoff -j $(NUM_CORES) \
	  > $(REVB_GATESIM)/signoff.log 2>&1; status=$$?; \
	  mkdir -p $(REVB)/checks/reports; \
	  { grep "gatesim\|SIGNOFF" $(REVB_GATESIM)/signoff.log; echo "exit $$status"; } \
	    | tee $(REVB)/checks/reports/revb-gatesim.txt; \
	  test $$status -eq 0 && grep -q "^PASS  gatesim" $(REVB_GATESIM)/signoff.log
