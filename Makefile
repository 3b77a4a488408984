SHELL := /bin/bash
export TMPDIR := /tmp

include flow/flow.mk

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
SIGNOFF_OUT = $(BUILD)/signoff

.PHONY: ci model test-model bench-slice bench-top early-slice early-top signoff signoff-slice signoff-top

# what CI runs on every landing, in three groups side by side; the closing
# line counts the steps
CI_GROUPS = "test-model bench-top bench-slice" "slice-place early-slice flow-check" "top-synth early-top"
ci:
	@mkdir -p $(BUILD)/ci
	@index=0; for group in $(CI_GROUPS); do \
	  index=$$((index + 1)); \
	  ( for step in $$group; do \
	      if $(MAKE) --no-print-directory $$step > $(BUILD)/ci/$$step.log 2>&1; then echo "$$step passed"; \
	      else echo "$$step failed"; tail -40 $(BUILD)/ci/$$step.log; fi; \
	    done ) > $(BUILD)/ci/group$$index.txt 2>&1 & \
	done; wait; \
	cat $(BUILD)/ci/group*.txt; \
	passed=$$(cat $(BUILD)/ci/group*.txt | grep -c ' passed$$'); \
	failed=$$(cat $(BUILD)/ci/group*.txt | grep -c ' failed$$'); \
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

early-slice: $(hme_slice_DIR)/9_place.odb
	$(SIGNOFF) run signoff/hme_slice.toml -j $(SIGNOFF_CORES) --early $(hme_slice_DIR)/9_place.odb

early-top: $(hme_top_DIR)/synth.v
	$(SIGNOFF) run signoff/hme_top.toml -j $(SIGNOFF_CORES) --early $(hme_top_DIR)/synth.v

signoff-slice:
	$(SIGNOFF) run signoff/hme_slice.toml -j $(SIGNOFF_CORES)

signoff-top: signoff-slice
	$(SIGNOFF) run signoff/hme_top.toml -j $(SIGNOFF_CORES)

signoff: signoff-top
