POPPY ?= poppy
ACTIVITY_DIR := $(BUILD_DIR)/activity
ACTIVITY_BENCH_DIR := $(ACTIVITY_DIR)/bench
ACTIVITY_PATCH := tests/cases/activity_bench.patch
ACTIVITY_THREADS ?= 4
ACTIVITY_TIMEOUT ?= 120

# survivors of the sign-off's draw that only the probes in the clock-gate cells and SRAMs can see
ACTIVITY_MUTANTS := 18 27 28

.PHONY: activity activity-mutants

# patched copy of the bench, with its sources and runs as design.json gives them to the sign-off
$(ACTIVITY_BENCH_DIR)/runs.txt: design.json $(wildcard tb/*.sv) $(ACTIVITY_PATCH) tools/activity.mk
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -r tb $(@D)/
	@patch -s -p1 -d $(@D) < $(ACTIVITY_PATCH) || { echo "activity: $(ACTIVITY_PATCH) does not apply"; exit 1; }
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))' \
		| sed 's|^tb/|$(@D)/tb/|' > $(@D)/files.txt
	@grep -qx '$(@D)/tb/sailor_fde_tb.sv' $(@D)/files.txt || { echo "activity: design.json names no bench top"; exit 1; }
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $@.new
	@test -s $@.new || { echo "activity: design.json lists no bench runs"; exit 1; }
	@mv $@.new $@

# activity_run(name, rtl sources, expected): every run of the patched bench on the given RTL, each
# ending in BENCH PASS (expected pass) or in a probe's BENCH FAIL (expected probe). A crash, a build
# error, a time-out or a failure of the bench's own checks counts as neither.
define activity_run
	mkdir -p $(ACTIVITY_DIR)/$(1); \
	runs=0; matched=0; start_all=$$(date +%s); \
	while read -r plusargs; do \
		run_name=$$(printf '%s\n' "$$plusargs" | sed -n 's/.*+test=\([^ ]*\).*/\1/p'); \
		log=$(ACTIVITY_DIR)/$(1)/$${run_name:-run$$runs}.log; runs=$$((runs + 1)); \
		start=$$(date +%s); \
		timeout $(ACTIVITY_TIMEOUT) $(POPPY) sim --timescale 1ns/1ps --top sailor_fde_tb \
			--threads $(ACTIVITY_THREADS) --build-threads $(ACTIVITY_THREADS) \
			$(2) $$(cat $(ACTIVITY_BENCH_DIR)/files.txt) $$plusargs < /dev/null > $$log 2>&1; status=$$?; \
		verdict=$$(grep -E '^BENCH (PASS$$|FAIL )' $$log | head -1); \
		outcome=other; \
		if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
			outcome=pass; \
		elif [ $$status -eq 0 ] && [ "$${verdict#BENCH FAIL activity: }" != "$$verdict" ] \
				&& ! grep -q '^BENCH PASS' $$log; then \
			outcome=probe; \
		fi; \
		[ $$outcome = $(3) ] && matched=$$((matched + 1)); \
		echo "activity: $(1) $$run_name: $${verdict:-no verdict} (exit $$status, $$(( $$(date +%s) - start )) s)"; \
		[ $$outcome = other ] && grep -iE 'rror' $$log | head -4; \
	done < $(ACTIVITY_BENCH_DIR)/runs.txt; \
	echo "activity: $(1) $$matched of $$runs runs as expected ($(3)), $$(( $$(date +%s) - start_all )) s"; \
	test $$runs -gt 0 && test $$matched -eq $$runs
endef

activity: $(ACTIVITY_BENCH_DIR)/runs.txt
	@$(call activity_run,rtl,$(RTL_SOURCES),pass)

# A mutant counts as caught only when every run ends in a probe's BENCH FAIL.
activity-mutants: $(ACTIVITY_BENCH_DIR)/runs.txt
	@missed=0; \
	for number in $(ACTIVITY_MUTANTS); do \
		name=mutant_$$number; fault=tests/cases/killed_mutant_$$number.patch; copy=$(ACTIVITY_DIR)/$$name/copy; \
		rm -rf $(ACTIVITY_DIR)/$$name && mkdir -p $$copy && cp --parents $(RTL_SOURCES) $$copy/ \
			&& patch -s -p1 -d $$copy < $$fault || { echo "activity: $$fault does not apply"; exit 1; }; \
		! diff -q -r rtl $$copy/rtl > /dev/null || { echo "activity: $$fault changes nothing"; exit 1; }; \
		if ( $(call activity_run,$$name,$(addprefix $$copy/,$(RTL_SOURCES)),probe) ); then \
			echo "activity: the probes catch mutant $$number in every run, as they must"; \
		else \
			echo "activity: mutant $$number is not caught by the probes in every run"; missed=$$((missed + 1)); \
		fi; \
	done; \
	if [ $$missed -ne 0 ]; then echo "activity: $$missed of $(words $(ACTIVITY_MUTANTS)) mutants not caught"; exit 1; fi
