POPPY ?= poppy
YOSYS ?= yosys
PYTHON ?= python3
SCAN_DIR := $(BUILD_DIR)/scan_sim
SCAN_NETLIST ?= $(FINISH_DIR)/$(DESIGN).v
SCAN_BENCH := tests/scan_shift_tb.sv
SCAN_THREADS ?= 4
SCAN_TIMEOUT ?= 900

# chains of the specification
SCAN_CHAINS := 32
SCAN_LONGEST := 800
SCAN_CLOCKS := 0-30=clk_core 31=clk_fab

# kit views and macro models, from the flow's own lists
scan_setup = $$(printf 'set libraries_only 1\nsource flow/setup.tcl\nputs [concat $(1)]\n' | PLATFORM_DIR=$(PLATFORM_DIR) tclsh)
SCAN_MODELS = sim/ICGx1_ASAP7_75t_L.v sim/clock_gate_sizes.v $$(for macro in $(call scan_setup,$$macro_masters); do printf 'sim/%s.v ' $$macro; done)

.PHONY: scan-shift scan-shift-fault scan-shift-c0 scan-shift-c0-fault

# The netlist is written by the finish stage together with its database.
$(FINISH_DIR)/$(DESIGN).v: $(FINAL_DB)
	@test -s $@ || { echo "scan-shift: the finish stage left no $@"; exit 1; }

# C0's netlist is written by its ECO together with the database, and is simulated in a folder of
# its own. eco_c0.mk is read after this file, so the paths are spelled out here and compared with
# its names in the recipe.
SCAN_C0_DIR := $(BUILD_DIR)/scan_c0
SCAN_C0_DB := $(BUILD_DIR)/c0/eco/final.odb
SCAN_C0_NETLIST ?= $(BUILD_DIR)/c0/eco/$(DESIGN).v

# Verilog views of the cells from their liberty functions. The clock gates are left out, because
# read_liberty skips latches, and come from sim/ instead.
$(SCAN_DIR)/cells.v $(SCAN_C0_DIR)/cells.v: flow/setup.tcl tools/scan.mk
	@mkdir -p $(@D)
	@libs="$(call scan_setup,$$liberty(ss))"; test -n "$$libs" || { echo "scan-shift: no libraries from flow/setup.tcl"; exit 1; }; \
	$(YOSYS) -q -l $(@D)/cells.log -p "$$(for lib in $$libs; do printf 'read_liberty -ignore_miss_func %s; ' $$lib; done) \
		write_verilog -noattr $@.new" > /dev/null || { tail -20 $(@D)/cells.log; rm -f $@.new; exit 1; }
	@mv $@.new $@

# scan_run(name, netlist, folder): traces the chains, then shifts the pattern through them, and
# passes only when both exit cleanly and the bench prints its pass line
define scan_run
	run=$(or $(3),$(SCAN_DIR))/$(1); rm -rf $$run && mkdir -p $$run; \
	echo "scan-shift: $(1), $(2)"; \
	start=$$(date +%s); \
	libs="$(call scan_setup,$$liberty(ss) $$macro_liberty)"; \
	if [ ! -s $(2) ] || [ -z "$$libs" ]; then echo "scan-shift: no netlist $(2) or no libraries"; echo "SCAN SHIFT FAIL"; exit 1; fi; \
	$(PYTHON) scripts/scan_trace.py --netlist $(2) $$(for lib in $$libs; do printf -- '--liberty %s ' $$lib; done) \
		--chains $(SCAN_CHAINS) --longest $(SCAN_LONGEST) $(addprefix --clock ,$(SCAN_CLOCKS)) \
		--output $$run/chains.txt > $$run/trace.log 2>&1; trace=$$?; \
	grep -E 'FAULT|scan trace|on none' $$run/trace.log | head -20; \
	status=1; \
	if [ $$trace -le 1 ]; then \
		timeout $(SCAN_TIMEOUT) $(POPPY) sim --timescale 1ns/1ps --top scan_shift_tb \
			--threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
			$(or $(3),$(SCAN_DIR))/cells.v $(SCAN_MODELS) $(2) $(SCAN_BENCH) +chains=$$run/chains.txt \
			> $$run/sim.log 2>&1; status=$$?; \
		grep -E '^(scan:|SCAN SHIFT)' $$run/sim.log; \
	fi; \
	echo "scan-shift: $(1) trace exit $$trace, simulation exit $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$trace -eq 0 ] && [ $$status -eq 0 ] && grep -q '^SCAN SHIFT PASS' $$run/sim.log; then exit 0; fi; \
	if ! grep -q '^SCAN SHIFT FAIL' $$run/sim.log 2> /dev/null; then \
		tail -20 $$run/trace.log $$run/sim.log 2> /dev/null; echo "SCAN SHIFT FAIL"; fi; \
	exit 1
endef

scan-shift: $(SCAN_NETLIST) $(SCAN_DIR)/cells.v
	@$(call scan_run,final,$(SCAN_NETLIST))

# The check must fail on a copy of the netlist in which one flop's scan input is cut.
SCAN_FAULT_NETLIST := $(SCAN_DIR)/fault.v

scan-shift-fault: $(SCAN_NETLIST) $(SCAN_DIR)/cells.v
	@sed -e '/^ *SDFH[^ ]* \\u_octave_builder\.data\[1\]\[64\]\$$/,/;/s/\.SI([^)]*)/.SI()/' \
		$(SCAN_NETLIST) > $(SCAN_FAULT_NETLIST)
	@test "$$(diff $(SCAN_NETLIST) $(SCAN_FAULT_NETLIST) | grep -c '^>')" = 1 \
		|| { echo "scan-shift: the cut did not change exactly one line of $(SCAN_NETLIST)"; exit 1; }
	@if ( $(call scan_run,fault,$(SCAN_FAULT_NETLIST)) ); then \
		echo "scan-shift: the check passed a netlist with a cut chain"; exit 1; fi
	@test "$$(grep -c '^scan: chain .* FAIL' $(SCAN_DIR)/fault/sim.log)" = 1 \
		|| { echo "scan-shift: the cut netlist failed, but not on exactly one chain"; exit 1; }
	@grep -q 'FAULT after .* the chain reaches nothing' $(SCAN_DIR)/fault/trace.log \
		|| { echo "scan-shift: the trace did not find the cut"; exit 1; }
	@echo "scan-shift: the cut netlist fails, as it must"

# C0: every chain of its final netlist, after the ECO restitched them around the new flops
# A netlist named on the command line is simulated as it stands, and C0's layout is not built.
scan_c0_built = $(if $(filter file,$(origin SCAN_C0_NETLIST)),$(SCAN_C0_DB))

scan-shift-c0: $(scan_c0_built) $(SCAN_C0_DIR)/cells.v
	@test "$(SCAN_C0_DB)" = "$(C0_FINAL_DB)" || { echo "scan-shift: C0's database is $(C0_FINAL_DB) in eco_c0.mk"; exit 1; }
	@$(call scan_run,final,$(SCAN_C0_NETLIST),$(SCAN_C0_DIR))

# The check must fail on a copy of C0's netlist in which the scan input of one new flop is cut.
SCAN_C0_CUT ?= u_ahb_regs.limit01[0]
SCAN_C0_FAULT_NETLIST := $(SCAN_C0_DIR)/fault.v

scan-shift-c0-fault: $(scan_c0_built) $(SCAN_C0_DIR)/cells.v
	@test "$(SCAN_C0_DB)" = "$(C0_FINAL_DB)" || { echo "scan-shift: C0's database is $(C0_FINAL_DB) in eco_c0.mk"; exit 1; }
	@test -s $(SCAN_C0_NETLIST) || { echo "scan-shift: no netlist $(SCAN_C0_NETLIST)"; exit 1; }
	@awk -v cell='\\$(SCAN_C0_CUT)$$' '$$1 ~ /^SDFH/ && index($$2, cell) == 1 {cut = 1} \
		cut && /\.SI\(/ {sub(/\.SI\([^)]*\)/, ".SI()"); cut = 0} cut && /;/ {cut = 0} {print}' \
		$(SCAN_C0_NETLIST) > $(SCAN_C0_FAULT_NETLIST)
	@test "$$(diff $(SCAN_C0_NETLIST) $(SCAN_C0_FAULT_NETLIST) | grep -c '^>')" = 1 \
		|| { echo "scan-shift: the cut of $(SCAN_C0_CUT) did not change exactly one line of $(SCAN_C0_NETLIST)"; exit 1; }
	@if ( $(call scan_run,fault,$(SCAN_C0_FAULT_NETLIST),$(SCAN_C0_DIR)) ); then \
		echo "scan-shift: the check passed C0's netlist with a cut chain"; exit 1; fi
	@test "$$(grep -c '^scan: chain .* FAIL' $(SCAN_C0_DIR)/fault/sim.log)" = 1 \
		|| { echo "scan-shift: C0's cut netlist failed, but not on exactly one chain"; exit 1; }
	@grep -q 'FAULT after .* the chain reaches nothing' $(SCAN_C0_DIR)/fault/trace.log \
		|| { echo "scan-shift: the trace did not find the cut in C0's netlist"; exit 1; }
	@echo "scan-shift: C0's cut netlist fails, as it must"
