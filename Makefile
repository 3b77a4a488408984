SHELL := /bin/bash
export TMPDIR := /tmp

include flow/flow.mk
include checks/checks.mk
include checks/layout.mk

SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
SIGNOFF_OUT = $(BUILD)/signoff

.PHONY: ci model test-model bench-slice bench-top bench-p3 early-slice early-top signoff signoff-slice signoff-top

# what CI runs on every landing, in four groups side by side; the closing
# line counts the steps
CI_GROUPS = "test-model bench-top" "bench-slice" "slice-place early-slice flow-check bench-p3" "top-synth early-top check-reset-x check-reset-x-bad"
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

# The sign-off command builds the bench with the design's own parameters
# only, so this target builds it again at POSITIONS_PER_CYCLE = 3, from a
# copy of the top whose default is changed, and runs its whole run list. The
# root gates take the kit's clock gate, modelled from its Liberty.
BENCH_P3 = $(BUILD)/bench_p3
BENCH_P3_JOBS ?= 4
BENCH_P3_SOURCES = $(shell python3 -c "import glob, json; \
  design = json.load(open('designs/hme_top.json')); bench = design['bench']['files']; \
  packages = [name for name in design['files'] if name.endswith('_pkg.sv')] + bench[:-1]; \
  modules = [name for name in design['files'] if name not in packages and name != 'rtl/hme_top.sv']; \
  print(' '.join(packages + sorted(glob.glob('tb/macros/*.v')) + ['$(BENCH_P3)/clock_gate.v', '$(BENCH_P3)/hme_top.sv'] \
    + modules + bench[-1:]))")

bench-p3:
	rm -rf $(BENCH_P3)
	mkdir -p $(BENCH_P3)
	sed 's/parameter int POSITIONS_PER_CYCLE = 2$$/parameter int POSITIONS_PER_CYCLE = 3/' rtl/hme_top.sv > $(BENCH_P3)/hme_top.sv
	! cmp -s rtl/hme_top.sv $(BENCH_P3)/hme_top.sv
	python3 -c "import sys; sys.path.insert(0, 'checks'); import kit_cells; \
	  cells = kit_cells.read_cells([name for name in kit_cells.liberty_files() if '_SEQ_RVT_' in name]); \
	  open('$(BENCH_P3)/clock_gate.v', 'w').write(kit_cells.model(cells['ICGx1_ASAP7_75t_R']))"
	verilator --binary -j $(BENCH_P3_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module hme_tb \
	  --Mdir $(BENCH_P3)/obj -o bench $(BENCH_P3_SOURCES) > $(BENCH_P3)/build.log 2>&1 \
	  || { tail -30 $(BENCH_P3)/build.log; exit 1; }
	@runs=0; failed=0; while read -r run; do \
	  runs=$$((runs + 1)); \
	  $(BENCH_P3)/obj/bench $$run < /dev/null > $(BENCH_P3)/run$$runs.log 2>&1; \
	  if grep -q "^BENCH PASS" $(BENCH_P3)/run$$runs.log; then echo "run $$runs ($$run) passed"; \
	  else echo "run $$runs ($$run) failed"; tail -5 $(BENCH_P3)/run$$runs.log; failed=$$((failed + 1)); fi; \
	done < <(python3 -c "import json; print('\n'.join(json.load(open('designs/hme_top.json'))['bench']['plusargs']))"); \
	grep -h "^FIGURE" $(BENCH_P3)/run*.log; \
	echo "bench at P = 3: $$failed of $$runs runs failed"; test $$runs -gt 0 -a $$failed -eq 0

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
