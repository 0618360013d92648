EQCHECK ?= eqcheck
GATESYN ?= gatesyn
MUTANT_EQUIV_DIR := $(BUILD_DIR)/mutant_equiv
MUTANT_EQUIV_BUDGET ?= 1200
MUTANT_THREADS ?= 3
MUTANT_PATCHES := $(sort $(wildcard tests/cases/mutant_*.patch))
MUTANT_NUMBERS := $(patsubst tests/cases/mutant_%.patch,%,$(MUTANT_PATCHES))
MUTANT_FAULT := tests/cases/killed_mutant_28.patch

.PHONY: mutant-equiv mutant-equiv-fault $(addprefix mutant-equiv-,$(MUTANT_NUMBERS))

mutant-equiv: $(addprefix mutant-equiv-,$(MUTANT_NUMBERS))

mutant_liberty = $$(printf 'set libraries_only 1\nsource flow/setup.tcl\nputs [concat $$liberty(ss) $$macro_liberty]\n' | PLATFORM_DIR=$(PLATFORM_DIR) tclsh)

# design reference
$(MUTANT_EQUIV_DIR)/design/ref.v: $(RTL_SOURCES)
	@rm -rf $(@D) && mkdir -p $(@D)
	@libs="$(mutant_liberty)"; test -n "$$libs" || { echo "mutant-equiv: no libraries from flow/setup.tcl"; exit 1; }; \
	$(GATESYN) ref --top $(DESIGN) $(addprefix -G ,$(PARAMETERS)) $$(for lib in $$libs; do printf -- '--lib %s ' $$lib; done) \
		--findings $(@D)/ref.findings -o $@ $(RTL_SOURCES) > $(@D)/ref.log 2>&1 \
		|| { tail -20 $(@D)/ref.log; exit 1; }

# mutant_job(name, patch, expected exit): the mutated copy of the RTL is made from the patch and
# synthesized like the design, with its own stages and hints, and its netlist is proved against the
# design's reference
define mutant_job
	@run=$(MUTANT_EQUIV_DIR)/$(1); rm -rf $$run && mkdir -p $$run/copy $$run/in $$run/synth; \
	cp --parents $(RTL_SOURCES) $$run/copy/; \
	patch -s -p1 -d $$run/copy < $(2) || { echo "mutant-equiv: $(2) does not apply"; exit 1; }; \
	! diff -q -r rtl $$run/copy/rtl > /dev/null || { echo "mutant-equiv: $(2) changes nothing"; exit 1; }
	@echo "mutant-equiv: synthesis of $(1)"
	@run=$$(cd $(MUTANT_EQUIV_DIR)/$(1) && pwd -P); \
	SYNTH_TOP='$(DESIGN)' SYNTH_SOURCES="$(addprefix $$run/copy/,$(RTL_SOURCES))" SYNTH_PARAMETERS='$(PARAMETERS)' \
		SYNTH_RESETS='$(RESETS)' SYNTH_SDC='$(FUNC_SDC)' SYNTH_CLOCK_GATE='$(SYNTH_CLOCK_GATE)' \
		SYNTH_THREADS=$(MUTANT_THREADS) SYNTH_NETLIST=$$run/synth/net.v SYNTH_REPORTS=$$run/synth/reports \
		SYNTH_STAGES=$$run/in/stages $(GATESYN) tools/synth.tcl > $$run/synth.log 2>&1 \
		|| { tail -20 $$run/synth.log; exit 1; }
	@run=$$(cd $(MUTANT_EQUIV_DIR)/$(1) && pwd -P); \
	cp $(MUTANT_EQUIV_DIR)/design/ref.v $(MUTANT_EQUIV_DIR)/design/ref.v.boxes $$run/in/; \
	cp $$run/synth/net.v $$run/in/net.v; \
	libs="$(mutant_liberty)"; \
	{ \
		echo "input_paths:"; \
		echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
		echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
		echo "verilog_design1_top: '$(DESIGN)'"; \
		echo "verilog_design2_top: '$(DESIGN)'"; \
		echo "liberty_files: [$$(for lib in $$libs; do printf "'%s', " $$lib; done | sed 's/, $$//')]"; \
		echo "mode: replace"; \
		echo "golden_x: free"; \
		echo "coarse_cells: true"; \
		echo "clock: ['clk_core', 'clk_fab']"; \
		echo "control_rule: off"; \
		echo "constants: {scan_en: 0}"; \
		echo "clock_gates: as_enables"; \
		echo "hints: ['in/stages']"; \
		echo "threads: $(MUTANT_THREADS)"; \
		echo "budget_wall_s: $(MUTANT_EQUIV_BUDGET)"; \
		echo "report_json: 'report.json'"; \
		echo "log_file: 'eqcheck.log'"; \
	} > $$run/job.yaml; \
	echo "mutant-equiv: $(1) against the design"; \
	start=$$(date +%s); \
	( cd $$run && $(EQCHECK) --config job.yaml ) > $$run/eqcheck.out 2>&1; status=$$?; \
	grep -E 'Verdict|Found difference|No difference|rror' $$run/eqcheck.out | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //'; \
	echo "mutant-equiv: $(1) exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq $(3) || { tail -20 $$run/eqcheck.out; exit 1; }
endef

$(addprefix mutant-equiv-,$(MUTANT_NUMBERS)): mutant-equiv-%: $(MUTANT_EQUIV_DIR)/design/ref.v tests/cases/mutant_%.patch
	$(call mutant_job,$*,tests/cases/mutant_$*.patch,0)

# The proof must fail with exit 1 on mutant 28, whose ring SRAM read enable is stuck at 1.
mutant-equiv-fault: $(MUTANT_EQUIV_DIR)/design/ref.v $(MUTANT_FAULT)
	$(call mutant_job,fault,$(MUTANT_FAULT),1)
	@echo "mutant-equiv: the killed mutant differs, as it must"
