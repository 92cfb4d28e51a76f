# Trigger-mask ECO

MASK = $(BUILD)/mask
MASK_SOURCE = $(MASK)/src
MASK_FROZEN = $(MASK)/frozen
ECO_DIR = $(PROJECT_ROOT)/eco
MASK_PATCHES = $(wildcard $(addprefix $(ECO_DIR)/,rtl.patch model.patch tb.patch tests.patch design.patch))

.PHONY: mask-source

# Patched copy of the frozen sources, and an unpatched copy taken at the same moment
# Each patch must apply exactly: patch fails on a reject, and --fuzz=0 makes any fuzz a reject.
MASK_SOURCE_INPUTS = $(PROJECT_ROOT)/design.json $(wildcard $(PROJECT_ROOT)/rtl/*.sv) \
  $(wildcard $(PROJECT_ROOT)/tb/*) $(wildcard $(PROJECT_ROOT)/model/*.py $(PROJECT_ROOT)/model/*.rst) \
  $(wildcard $(PROJECT_ROOT)/tests/*.sv $(PROJECT_ROOT)/tests/*.v $(PROJECT_ROOT)/tests/cases/*) \
  $(MASK_PATCHES) $(ECO_DIR)/mask_design.py $(ECO_DIR)/eco.mk
$(eval $(call content_stamp,mask_source,$(MASK_SOURCE_INPUTS)))

mask-source: $(MASK_SOURCE)/design.json
$(MASK_SOURCE)/design.json: $(STAMPS)/mask_source.sha256
	@echo "Mask ECO: patched sources in $(MASK_SOURCE)"
	rm -rf $(MASK_SOURCE).new $(MASK_FROZEN).new
	mkdir -p $(MASK_SOURCE).new
	cp -r $(addprefix $(PROJECT_ROOT)/,rtl tb model tests design.json) $(MASK_SOURCE).new/
	find $(MASK_SOURCE).new -name __pycache__ -prune -exec rm -rf {} +
	cp -r $(MASK_SOURCE).new $(MASK_FROZEN).new
	@for file in $(MASK_PATCHES); do \
	  echo "patch $$(basename $$file)"; \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- \
	    -d $(MASK_SOURCE).new -i $$file || exit 1; \
	done
	python3 $(ECO_DIR)/mask_design.py --root $(PROJECT_ROOT) --source $(MASK_SOURCE).new --final $(MASK_SOURCE)
	python3 $(ECO_DIR)/mask_design.py --root $(PROJECT_ROOT) --source $(MASK_FROZEN).new --final $(MASK_FROZEN)
	rm -rf $(MASK_SOURCE) $(MASK_FROZEN)
	mv $(MASK_FROZEN).new $(MASK_FROZEN)
	mv $(MASK_SOURCE).new $(MASK_SOURCE)

# Patched model: unit tests, and the case files that the copy carries
.PHONY: mask-model mask-signoff mask-frozen-bench mask-identity mask-check
mask-model: $(MASK_SOURCE)/design.json
	@echo "Mask ECO: model tests and generated cases"
	cd $(MASK_SOURCE)/model && python3 -m unittest -q
	rm -rf $(MASK)/cases
	cd $(MASK_SOURCE) && python3 model/gen_cases.py --out $(MASK)/cases >/dev/null
	diff -r $(MASK_SOURCE)/tests/cases $(MASK)/cases
	cd $(MASK_SOURCE) && python3 model/tcs_model.py tests/cases/*.vec | tail -1

# Function checks of the patched copy, and the frozen bench on the unpatched copy, so that both
# benches come from one moment of the tree. The extra bench of the ECO configuration is not part of
# the bench check, so it does not run on the unpatched copy.
MASK_CHECKS ?= lock,design,bench,coverage,mutants
MASK_CONFIG = signoff/blesbok_tcs_eco.toml
MASK_SIGNOFF = cd $(PROJECT_ROOT) && signoff run $(MASK_CONFIG) -D source=$(MASK_SOURCE) --only $(MASK_CHECKS) \
  --out $(MASK)/signoff -j $(NUM_CORES)
MASK_FROZEN_BENCH = cd $(PROJECT_ROOT) && signoff run $(MASK_CONFIG) -D source=$(MASK_FROZEN) --only bench \
  --out $(MASK)/signoff_frozen -j $(NUM_CORES)

# Every frozen run on the patched copy, masks clear, must send exactly the frozen words at the
# same times. The check reruns the benches that the two sign-off runs built, with +dump.
MASK_IDENTITY = python3 $(ECO_DIR)/mask_identity.py --frozen $(MASK)/signoff_frozen --patched $(MASK)/signoff \
  --work $(MASK)/identity

mask-signoff: $(MASK_SOURCE)/design.json
	@echo "Mask ECO sign-off: $(MASK_CHECKS)"
	$(MASK_SIGNOFF)

mask-frozen-bench: $(MASK_SOURCE)/design.json
	$(MASK_FROZEN_BENCH)

mask-identity:
	$(MASK_IDENTITY)

# One copy for all of them, even if the tree changes on the way
mask-check: mask-model
	$(MASK_FROZEN_BENCH)
	$(MASK_SIGNOFF)
	$(MASK_IDENTITY)
