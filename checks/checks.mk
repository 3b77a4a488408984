CHECKS_DIR = $(BUILD)/checks

# databases that the scan checks read, each level's final one
SCAN_SLICE_DB ?= $(hme_slice_DIR)/final.odb
SCAN_TOP_DB ?= $(hme_top_DIR)/final.odb

.PHONY: check-reset-x check-reset-x-bad check-scan-slice check-scan-top check-scan-bad

check-reset-x:
	python3 checks/reset_x.py --out $(CHECKS_DIR)/reset_x

# The reset check must reject a copy of the RTL whose AXI4-Lite interface
# state has lost its reset.
check-reset-x-bad:
	rm -rf $(CHECKS_DIR)/reset_x_bad
	mkdir -p $(CHECKS_DIR)/reset_x_bad
	cp -r rtl $(CHECKS_DIR)/reset_x_bad/rtl
	sed -i '0,/state <= IDLE;/{//d}' $(CHECKS_DIR)/reset_x_bad/rtl/hme_axil.sv
	! cmp -s rtl/hme_axil.sv $(CHECKS_DIR)/reset_x_bad/rtl/hme_axil.sv
	@if python3 checks/reset_x.py --rtl $(CHECKS_DIR)/reset_x_bad/rtl --out $(CHECKS_DIR)/reset_x_bad \
	    > $(CHECKS_DIR)/reset_x_bad/check.log 2>&1; then \
	  echo "the reset check passed RTL without the interface state reset"; exit 1; \
	fi
	grep -q "^RESET X FAIL" $(CHECKS_DIR)/reset_x_bad/check.log
	grep -q "^unknown s_axil_awready" $(CHECKS_DIR)/reset_x_bad/check.log
	@echo "the reset check rejects RTL without the interface state reset"

check-scan-slice: $(SCAN_SLICE_DB)
	python3 checks/scan_flush.py hme_slice $(SCAN_SLICE_DB) --out $(CHECKS_DIR)/scan_slice

check-scan-top: $(SCAN_TOP_DB) $(SCAN_SLICE_DB)
	python3 checks/scan_flush.py hme_top $(SCAN_TOP_DB) $(SCAN_SLICE_DB) --out $(CHECKS_DIR)/scan_top

# The scan check must reject a slice netlist in which one flop's scan input
# is left open.
check-scan-bad: $(SCAN_SLICE_DB)
	rm -rf $(CHECKS_DIR)/scan_bad
	mkdir -p $(CHECKS_DIR)/scan_bad
	DATABASE=$(SCAN_SLICE_DB) NETLIST=$(CHECKS_DIR)/scan_bad/hme_slice.v \
	  openroad -exit -no_init -threads 2 checks/write_netlist.tcl > $(CHECKS_DIR)/scan_bad/write_netlist.log 2>&1
	sed -E '0,/\.SI\([^)]+\)/s//.SI()/' $(CHECKS_DIR)/scan_bad/hme_slice.v > $(CHECKS_DIR)/scan_bad/hme_slice_cut.v
	! cmp -s $(CHECKS_DIR)/scan_bad/hme_slice.v $(CHECKS_DIR)/scan_bad/hme_slice_cut.v
	@if python3 checks/scan_flush.py hme_slice $(CHECKS_DIR)/scan_bad/hme_slice_cut.v --out $(CHECKS_DIR)/scan_bad \
	    > $(CHECKS_DIR)/scan_bad/check.log 2>&1; then \
	  echo "the scan check passed a chain with an open link"; exit 1; \
	fi
	grep -q "^FAIL  chain [0-9]* is broken: no link after" $(CHECKS_DIR)/scan_bad/check.log
	grep -q "^FAIL  chain [0-9]*: scan_out" $(CHECKS_DIR)/scan_bad/check.log
	@echo "the scan check rejects a chain with an open link"
