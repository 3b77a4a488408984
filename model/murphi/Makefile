RUMUR ?= rumur
CC ?= gcc
THREADS ?= 4
TIME_LIMIT ?= 300
BUILD_DIR ?= $(abspath ../../build)/murphi

MODELS := hme_messages hme_bank_pipeline
LOGS := $(MODELS:%=$(BUILD_DIR)/%.log)

.PHONY: model clean
.SECONDARY:

model: $(LOGS)

$(BUILD_DIR):
	mkdir -p $@

$(BUILD_DIR)/%.c: %.m | $(BUILD_DIR)
	$(RUMUR) --threads $(THREADS) --pack-state off --output $@ $<

$(BUILD_DIR)/%: $(BUILD_DIR)/%.c
	$(CC) -O2 -mcx16 -std=c11 -o $@ $< -lpthread

# a run that times out or stops without the verifier's verdict fails
$(BUILD_DIR)/%.log: $(BUILD_DIR)/%
	@rm -f $@
	@echo "checking $*"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $@.run 2>&1; status=$$?; \
	echo "seconds $$(( $$(date +%s) - start ))" >> $@.run; \
	grep -v "states explored in" $@.run | tail -n 6; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.run; then \
	  echo "$* FAILED (exit $$status), see $@.run"; exit 1; \
	fi; \
	mv $@.run $@

clean:
	rm -rf $(BUILD_DIR)
