SHELL := /bin/bash
export TMPDIR := /tmp

include flow/flow.mk
include checks/checks.mk
include checks/layout.mk

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
SIGNOFF_OUT = $(BUILD)/signoff

.PHONY: ci model test-model bench-slice bench-top early-slice early-top signoff signoff-slice signoff-top

# what CI runs on every landing, in four groups side by side; the closing
# line counts the steps
CI_GROUPS = "test-model bench-top" "bench-slice" "slice-place early-slice flow-check" "top-synth early-top check-reset-x check-reset-x-bad"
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
	$(SIGNOFF) run signoff/hme_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/hme_top.bench

bench-slice:
	$(SIGNOFF) run signoff/hme_slice.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/hme_slice.bench

early-slice: $(hme_slice_DIR)/9_place.odb
	$(SIGNOFF) run signoff/hme_slice.toml -j $(SIGNOFF_CORES) --early $(hme_slice_DIR)/9_place.odb

early-top: $(hme_top_DIR)/synth.v
	$(SIGNOFF) run signoff/hme_top.toml -j $(SIGNOFF_CORES) --early $(hme_top_DIR)/synth.v

signoff-slice: slice-gds slice-route slice-views
	$(SIGNOFF) run signoff/hme_slice.toml -j $(SIGNOFF_CORES)

signoff-top: top-gds top-route feed-points
	$(SIGNOFF) run signoff/hme_top.toml -j $(SIGNOFF_CORES)

# the project's own checks beside the sign-off command
OWN_CHECKS = check-reset-x check-reset-x-bad check-scan-slice check-scan-top check-scan-bad \
  check-flat-timing check-flat-timing-bad check-idle-power check-idle-power-bad check-figures check-figures-bad

# every level from a clean checkout to GDS, the sign-off command on each, the
# own checks and the hand-off views; a failing step does not stop the rest,
# and the closing line counts them
signoff:
	@failed=0; for step in signoff-slice signoff-top $(OWN_CHECKS) handoff; do \
	  if $(MAKE) --no-print-directory $$step; then echo "$$step passed"; else echo "$$step failed"; failed=$$((failed + 1)); fi; \
	done; echo "make signoff: $$failed steps failed"; test $$failed -eq 0

# hand-off views of each level: GDS, LEF, Liberty a corner, netlist, SPEF a
# corner and the resolved SDC a mode
HANDOFF = $(BUILD)/handoff
.PHONY: handoff
handoff: slice-gds slice-route slice-views top-gds top-route top-views
	@for level in hme_slice hme_top; do \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp $(BUILD)/$$level/final.gds $(BUILD)/$$level/final.v $(HANDOFF)/$$level/; \
	  cp $(BUILD)/$$level/views/$$level.lef $(BUILD)/$$level/views/$${level}_*.lib $(HANDOFF)/$$level/; \
	  cp $(BUILD)/$$level/reports/final_SS.spef $(BUILD)/$$level/reports/final_FF.spef $(HANDOFF)/$$level/; \
	  LEVEL=$$level OUT_DIR=$(BUILD)/$$level HANDOFF_DIR=$(HANDOFF)/$$level CORNERS=SS \
	    $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/handoff_sdc.tcl > $(HANDOFF)/$$level/sdc.log 2>&1 \
	    || { tail -20 $(HANDOFF)/$$level/sdc.log; exit 1; }; \
	done
	@ls -l $(HANDOFF)/*
