SHELL := /bin/bash
export TMPDIR := /tmp

include flow/flow.mk

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
SIGNOFF_OUT = $(BUILD)/signoff

.PHONY: ci model test-model bench-slice bench-top early-slice early-top signoff signoff-slice signoff-top

# what CI runs on every landing; the closing line counts the steps
CI_STEPS = test-model bench-top bench-slice slice-gplace early-slice early-top flow-check
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci step $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

test-model:
	python3 -m pytest -q tests/test_model.py

model:
	$(MAKE) -C model/murphi

bench-top:
	$(SIGNOFF) run signoff/hme_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(SIGNOFF_OUT)/hme_top.bench

bench-slice:
	$(SIGNOFF) run signoff/hme_slice.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(SIGNOFF_OUT)/hme_slice.bench

early-slice: $(hme_slice_DIR)/6_gplace.odb
	$(SIGNOFF) run signoff/hme_slice.toml -j $(SIGNOFF_CORES) --early $(hme_slice_DIR)/6_gplace.odb

early-top: $(hme_top_DIR)/synth.v
	$(SIGNOFF) run signoff/hme_top.toml -j $(SIGNOFF_CORES) --early $(hme_top_DIR)/synth.v

slice-gplace: $(hme_slice_DIR)/6_gplace.odb

signoff-slice:
	$(SIGNOFF) run signoff/hme_slice.toml -j $(SIGNOFF_CORES)

signoff-top: signoff-slice
	$(SIGNOFF) run signoff/hme_top.toml -j $(SIGNOFF_CORES)

signoff: signoff-top
