# C0's patch, in rounds: eco_patch.py finds the changed cones by simulation, and eqcheck proves the
# patched netlist equal to the synthesized C0 netlist register by register, with the new clock
# gates of both under the patch's names. A difference that the
# proof finds comes back as a counterexample, which the next round simulates too.

C0_PATCH_ROUNDS ?= 8
C0_PATCH_BUDGET ?= 1800

define c0_patch_job
	{ \
		echo "input_paths:"; \
		echo "  - ['in/golden.v']"; \
		echo "  - ['in/patched.v']"; \
		echo "verilog_design1_top: '$(DESIGN)'"; \
		echo "verilog_design2_top: '$(DESIGN)'"; \
		echo "liberty_files: [$$(for lib in $$libs $(macro_libs); do printf "'%s', " $$lib; done | sed 's/, $$//')]"; \
		echo "registers: paired"; \
		echo "golden_x: free"; \
		echo "clock: ['clk_core', 'clk_fab']"; \
		echo "control_rule: off"; \
		echo "constants: {scan_en: 0}"; \
		echo "clock_gates: as_enables"; \
		echo "threads: $(THREADS)"; \
		echo "budget_wall_s: $(C0_PATCH_BUDGET)"; \
		echo "max_reported_differences: 400"; \
		echo "report_json: 'round$$round.json'"; \
		echo "log_file: 'round$$round.log'"; \
	} > $$run/round$$round.yaml
endef

drop_scan_out = sed -z -e 's/,[[:space:]]*scan_out[[:space:]]*);/);/' -e 's/\n\([[:space:]]*\)output \[31:0\] scan_out;/\n\1wire [31:0] scan_out;/'
macro_libs = $$(printf 'set libraries_only 1\nsource flow/setup.tcl\nputs $$macro_liberty\n' | PLATFORM_DIR=$(PLATFORM_DIR) tclsh)

$(C0_EDITS): $(C0_PATCH_DIR)/inputs.sha256
	@echo "patch: changed cones of C0 against B0, in at most $(C0_PATCH_ROUNDS) rounds"
	@libs="$(slow_liberty)"; test -n "$$libs" || { echo "c0: no libraries from flow/setup.tcl"; exit 1; }; \
	run=$$(mkdir -p $(C0_PATCH_DIR)/proof && cd $(C0_PATCH_DIR)/proof && pwd -P); \
	rm -rf $$run/in $$run/round*; mkdir -p $$run/in; \
	reports=""; start=$$(date +%s); \
	for round in $$(seq 1 $(C0_PATCH_ROUNDS)); do \
		PATCHED_NETLIST=$(C0_PATCH_DIR)/patched.v RENAMED_NETLIST=$(C0_PATCH_DIR)/renamed.v $(PYTHON_EXE) scripts/eco_patch.py $(B0_NETLIST) $(B0_FINAL_DEF) \
			$(C0_NETLIST) $@.new $(C0_PATCH_DIR)/report.txt $$libs $$reports > $(C0_PATCH_DIR)/round$$round.log 2>&1 \
			|| { tail -20 $(C0_PATCH_DIR)/round$$round.log; rm -f $@.new; exit 1; }; \
		grep -E '^(cut|registers|cells|pins|compare)' $(C0_PATCH_DIR)/round$$round.log | sed "s/^/patch: round $$round: /"; \
		$(drop_scan_out) $(C0_PATCH_DIR)/patched.v > $$run/in/patched.v; \
		$(drop_scan_out) $(C0_PATCH_DIR)/renamed.v > $$run/in/golden.v; \
		$(c0_patch_job); \
		( cd $$run && $(EQCHECK) --config round$$round.yaml ) > $$run/round$$round.out 2>&1; status=$$?; \
		grep -E 'Verdict' $$run/round$$round.out | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] /patch: /'; \
		if [ $$status -eq 0 ]; then \
			mv $@.new $@; echo "patch $$(( $$(date +%s) - start )) s, proved in round $$round" | tee $(C0_PATCH_DIR)/runtime.txt; exit 0; \
		fi; \
		if [ $$status -ne 1 ]; then tail -20 $$run/round$$round.out; rm -f $@.new; exit 1; fi; \
		reports="$$reports $$run/round$$round.json"; \
	done; \
	echo "patch: still not equal after $(C0_PATCH_ROUNDS) rounds"; rm -f $@.new; exit 1
