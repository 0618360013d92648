POPPY ?= poppy
RESET_CROSSING_DIR ?= $(BUILD_DIR)/reset_crossing
RESET_CROSSING_BENCH := tests/reset_crossing_tb.sv
RESET_CROSSING_MODELS := $(sort $(wildcard sim/*.v))
RESET_CROSSING_THREADS ?= 2
RESET_CROSSING_TIMEOUT ?= 300

# broken copies of the control port, each of which the bench must fail
RESET_CROSSING_FAULTS := tests/faults/ahb_regs_response_reset.patch

# Broken safeguards whose case no reset of the specified length reaches (the specification's
# Resets at the crossing). They run every time and stay listed as misses while the bench passes.
RESET_CROSSING_UNREACHABLE := tests/faults/ahb_regs_armed_reset.patch tests/faults/ahb_regs_bundle_gate_reset.patch

.PHONY: reset-crossing reset-crossing-fault

# reset_crossing_run(name, rtl sources): passes only on a clean exit with the bench's own pass line
define reset_crossing_run
	mkdir -p $(RESET_CROSSING_DIR); \
	echo "reset-crossing: $(1)"; \
	start=$$(date +%s); \
	timeout $(RESET_CROSSING_TIMEOUT) $(POPPY) sim --timescale 1ps/100fs --top reset_crossing_tb -G LANES=$(LANES) \
		--threads $(RESET_CROSSING_THREADS) --build-threads $(RESET_CROSSING_THREADS) \
		$(2) $(RESET_CROSSING_MODELS) $(RESET_CROSSING_BENCH) > $(RESET_CROSSING_DIR)/$(1).log 2>&1; status=$$?; \
	grep -E '^reset-crossing: (PASS|FAIL$$|bench error|[0-9]+ |.* accesses ended)|rror' $(RESET_CROSSING_DIR)/$(1).log \
		| grep -v '^reset-crossing: FAIL ' | head -12; \
	grep '^reset-crossing: FAIL ' $(RESET_CROSSING_DIR)/$(1).log | head -4; \
	echo "reset-crossing: $(1) exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q '^reset-crossing: PASS$$' $(RESET_CROSSING_DIR)/$(1).log
endef

reset-crossing:
	@$(call reset_crossing_run,rtl,$(RTL_SOURCES))

# A fault counts as caught only when the bench itself ends with FAIL, not when the run or the bench breaks.
reset-crossing-fault:
	@missed=0; \
	for fault in $(RESET_CROSSING_FAULTS); do \
		name=$$(basename $$fault .patch); copy=$(RESET_CROSSING_DIR)/$$name; \
		rm -rf $$copy && mkdir -p $$copy && cp --parents $(RTL_SOURCES) $$copy/ \
			&& patch -s -p1 -d $$copy < $$fault || exit 1; \
		if ( $(call reset_crossing_run,$$name,$(addprefix $$copy/,$(RTL_SOURCES))) ); then \
			echo "reset-crossing: the bench passed $$name"; missed=$$((missed + 1)); \
		elif grep -q '^reset-crossing: FAIL$$' $(RESET_CROSSING_DIR)/$$name.log \
				&& ! grep -q '^reset-crossing: bench error' $(RESET_CROSSING_DIR)/$$name.log; then \
			echo "reset-crossing: the bench fails on $$name, as it must"; \
		else \
			echo "reset-crossing: $$name did not run to the bench's verdict"; missed=$$((missed + 1)); \
		fi; \
	done; \
	for fault in $(RESET_CROSSING_UNREACHABLE); do \
		name=$$(basename $$fault .patch); copy=$(RESET_CROSSING_DIR)/$$name; \
		rm -rf $$copy && mkdir -p $$copy && cp --parents $(RTL_SOURCES) $$copy/ \
			&& patch -s -p1 -d $$copy < $$fault || exit 1; \
		if ( $(call reset_crossing_run,$$name,$(addprefix $$copy/,$(RTL_SOURCES))) ); then \
			echo "reset-crossing: listed miss, the bench passes $$name, whose case is unreachable"; \
		elif grep -q '^reset-crossing: FAIL$$' $(RESET_CROSSING_DIR)/$$name.log \
				&& ! grep -q '^reset-crossing: bench error' $(RESET_CROSSING_DIR)/$$name.log; then \
			echo "reset-crossing: the bench now fails on $$name, listed as unreachable"; \
		else \
			echo "reset-crossing: $$name did not run to the bench's verdict"; missed=$$((missed + 1)); \
		fi; \
	done; \
	if [ $$missed -ne 0 ]; then echo "reset-crossing: $$missed broken copies not caught"; exit 1; fi
