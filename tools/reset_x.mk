POPPY ?= poppy
RESET_X_DIR := $(BUILD_DIR)/reset_x
RESET_X_BENCH := tests/reset_x_tb.sv
RESET_X_MODELS := $(sort $(wildcard sim/*.v))
RESET_X_FAULT := tests/faults/desc_out_valid_reset.patch

.PHONY: reset-x reset-x-fault

# reset_x_run(name, rtl sources): passes only on a clean exit with the bench's own pass line
define reset_x_run
	@mkdir -p $(RESET_X_DIR)
	@echo "reset-x: $(1)"
	@$(POPPY) sim --timescale 1ps/100fs --top reset_x_tb -G LANES=$(LANES) $(2) $(RESET_X_MODELS) $(RESET_X_BENCH) \
		> $(RESET_X_DIR)/$(1).log 2>&1; status=$$?; \
	grep -E '^reset-x: (PASS|FAIL|[0-9]+ samples)|rror' $(RESET_X_DIR)/$(1).log | head -12; \
	echo "reset-x: $(1) exit $$status"; \
	test $$status -eq 0 && grep -q '^reset-x: PASS' $(RESET_X_DIR)/$(1).log
endef

reset-x:
	$(call reset_x_run,rtl,$(RTL_SOURCES))

# The bench must fail on a copy of the RTL whose output register has lost its reset.
reset-x-fault:
	@rm -rf $(RESET_X_DIR)/fault && mkdir -p $(RESET_X_DIR)/fault
	@cp --parents $(RTL_SOURCES) $(RESET_X_DIR)/fault/
	@patch -s -p1 -d $(RESET_X_DIR)/fault < $(RESET_X_FAULT)
	@if $(MAKE) --no-print-directory reset-x-fault-run; then \
		echo "reset-x: the bench passed the faulty RTL"; exit 1; fi
	@grep -q 'reset-x: desc_tlast is unknown' $(RESET_X_DIR)/fault.log \
		|| { echo "reset-x: the faulty RTL failed, but not on desc_tlast"; exit 1; }
	@echo "reset-x: the faulty RTL fails, as it must"

.PHONY: reset-x-fault-run
reset-x-fault-run:
	$(call reset_x_run,fault,$(addprefix $(RESET_X_DIR)/fault/,$(RTL_SOURCES)))
