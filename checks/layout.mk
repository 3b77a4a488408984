LAYOUT_CHECKS = $(BUILD)/checks-layout
LAYOUT_VIEWS = $(LAYOUT_CHECKS)/views
LAYOUT_THREADS ?= 2

.PHONY: check-flat-timing check-flat-timing-bad check-idle-power check-idle-power-bad check-figures check-figures-bad

# netlist and parasitics written from each level's final database
$(LAYOUT_VIEWS)/%.v $(LAYOUT_VIEWS)/%.spef: $(BUILD)/%/final.odb checks/flat_timing_views.tcl
	@mkdir -p $(LAYOUT_VIEWS)
	@echo "views of $*"
	@VIEW_DB=$< VIEW_SPEF=$(LAYOUT_VIEWS)/$*.spef VIEW_NETLIST=$(LAYOUT_VIEWS)/$*.v \
	  $(OPENROAD) -exit -no_init -threads $(LAYOUT_THREADS) checks/flat_timing_views.tcl > $(LAYOUT_VIEWS)/$*.log 2>&1 \
	  || { tail -20 $(LAYOUT_VIEWS)/$*.log; exit 1; }

LAYOUT_VIEW_FILES = $(foreach level,hme_top hme_slice,$(LAYOUT_VIEWS)/$(level).v $(LAYOUT_VIEWS)/$(level).spef)

# expect_failure folder name command pattern
# The command is given a bad input and must fail with the pattern in its output.
define expect_failure
	@mkdir -p $(1)
	@if $(3) > $(1)/$(2).log 2>&1; then cat $(1)/$(2).log; echo "$(2): passed a bad input"; exit 1; fi
	@grep -q -- "$(strip $(4))" $(1)/$(2).log || { tail -20 $(1)/$(2).log; echo "$(2): failed, but not on '$(strip $(4))'"; exit 1; }
	@grep -- "$(strip $(4))" $(1)/$(2).log | head -3
	@echo "$(2): rejected as it must be"
endef

check-flat-timing: $(LAYOUT_VIEW_FILES)
	python3 checks/flat_timing.py --views $(LAYOUT_VIEWS) --jobs $(LAYOUT_THREADS) --out $(LAYOUT_CHECKS)/flat_timing

# Three bad inputs, each in func mode at SS: 600 ps more setup uncertainty
# on clk, a slice copy's parasitics read at an instance that does not exist,
# and a slice parasitics file that is missing.
FLAT_TIMING_BAD = $(LAYOUT_CHECKS)/flat_timing_bad
FLAT_TIMING_ONE = python3 checks/flat_timing.py --views $(LAYOUT_VIEWS) --modes func --corners SS --jobs 1
check-flat-timing-bad: $(LAYOUT_VIEW_FILES)
	@mkdir -p $(FLAT_TIMING_BAD)
	@echo 'set_clock_uncertainty -setup 630 [get_clocks clk]' > $(FLAT_TIMING_BAD)/tight_clock.tcl
	$(call expect_failure,$(FLAT_TIMING_BAD),tight_clock,\
	  $(FLAT_TIMING_ONE) --extra-sdc $(FLAT_TIMING_BAD)/tight_clock.tcl --out $(FLAT_TIMING_BAD)/tight_clock,\
	  func SS: setup slack)
	$(call expect_failure,$(FLAT_TIMING_BAD),wrong_instance,\
	  $(FLAT_TIMING_ONE) --slice-paths "u_slice0 u_slice1 u_slice2 u_slice5" --out $(FLAT_TIMING_BAD)/wrong_instance,\
	  path instance 'u_slice5' not found)
	$(call expect_failure,$(FLAT_TIMING_BAD),missing_spef,\
	  $(FLAT_TIMING_ONE) --slice-spef $(FLAT_TIMING_BAD)/missing.spef --out $(FLAT_TIMING_BAD)/missing_spef,\
	  no parasitics file)

IDLE_POWER_BUILD = $(LAYOUT_CHECKS)/idle_power/obj
check-idle-power: $(LAYOUT_VIEWS)/hme_top.v $(LAYOUT_VIEWS)/hme_slice.v
	python3 checks/idle_power.py --views $(LAYOUT_VIEWS) --build $(IDLE_POWER_BUILD) --out $(LAYOUT_CHECKS)/idle_power

# Two bad idle runs: one cut off where the table clear ends, so that its
# activity is the clear's, and one with CTRL.ENABLE set, so that the root
# gates stay open. Both take the workload run of check-idle-power again
# while its build stands.
IDLE_POWER_BAD = $(LAYOUT_CHECKS)/idle_power_bad
IDLE_POWER_ONE = python3 checks/idle_power.py --views $(LAYOUT_VIEWS) --build $(IDLE_POWER_BUILD)
check-idle-power-bad: $(LAYOUT_VIEWS)/hme_top.v $(LAYOUT_VIEWS)/hme_slice.v
	$(call expect_failure,$(IDLE_POWER_BAD),clear_only,\
	  $(IDLE_POWER_ONE) --idle-cycles 0 --out $(IDLE_POWER_BAD)/clear_only,\
	  engine idle power)
	$(call expect_failure,$(IDLE_POWER_BAD),gates_open,\
	  $(IDLE_POWER_ONE) --idle-plusargs +enable --out $(IDLE_POWER_BAD)/gates_open,\
	  engine idle power)

check-figures: $(hme_slice_DIR)/final.odb $(hme_top_DIR)/final.odb
	python3 checks/figures.py --slice $(hme_slice_DIR)/final.odb --top $(hme_top_DIR)/final.odb --out $(LAYOUT_CHECKS)/figures

# a slice stretched to half as wide again as it is high, and a top whose
# spine has lost its logic, which every pair of neighbouring slices must show
FIGURES_BAD = $(LAYOUT_CHECKS)/figures_bad
check-figures-bad: $(hme_slice_DIR)/final.odb $(hme_top_DIR)/final.odb
	@mkdir -p $(FIGURES_BAD)
	@BAD_DB=$(hme_slice_DIR)/final.odb BAD_OUT=$(FIGURES_BAD)/stretched_slice.odb \
	  $(OPENROAD) -exit -no_init -threads 1 checks/figures_bad.tcl > $(FIGURES_BAD)/stretched_slice.odb.log 2>&1 \
	  || { tail -20 $(FIGURES_BAD)/stretched_slice.odb.log; exit 1; }
	@BAD_DB=$(hme_top_DIR)/final.odb BAD_OUT=$(FIGURES_BAD)/empty_spine.odb \
	  $(OPENROAD) -exit -no_init -threads 1 checks/figures_bad.tcl > $(FIGURES_BAD)/empty_spine.odb.log 2>&1 \
	  || { tail -20 $(FIGURES_BAD)/empty_spine.odb.log; exit 1; }
	$(call expect_failure,$(FIGURES_BAD),stretched_slice,\
	  python3 checks/figures.py --slice $(FIGURES_BAD)/stretched_slice.odb --top $(hme_top_DIR)/final.odb \
	    --out $(FIGURES_BAD)/stretched_slice,\
	  slice outline not near-square)
	$(call expect_failure,$(FIGURES_BAD),empty_spine,\
	  python3 checks/figures.py --slice $(hme_slice_DIR)/final.odb --top $(FIGURES_BAD)/empty_spine.odb \
	    --out $(FIGURES_BAD)/empty_spine,\
	  without logic)
	@for pair in "u_slice0 u_slice1" "u_slice0 u_slice2" "u_slice1 u_slice3" "u_slice2 u_slice3"; do \
	  grep -q "FAIL  $$pair: .*without logic" $(FIGURES_BAD)/empty_spine.log || { echo "empty_spine: $$pair passed"; exit 1; }; \
	done
