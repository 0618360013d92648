# layout checks of the targets that sign-off does not measure, each with its failing case

CHECK_DIR := $(BUILD_DIR)/checks
CHECK_PENDING ?= signoff/pending

FLOORPLAN_DEF ?= $(FLOORPLAN_DIR)/floorplan.def
PLACED_DEF ?= $(PLACE_DIR)/placed.def
ROUTED_DEF ?= $(ROUTE_DIR)/routed.def
FINAL_DEF ?= $(FINISH_DIR)/final.def
FINAL_SPEF ?= $(FINISH_DIR)/$(DESIGN).spef

# The specification gives no skew or insertion limit for the trees, so these hold them near the
# trees that A0 was routed with. Both are in ps and bind at every corner.
CLOCK_SKEW_LIMIT ?= 50
CLOCK_INSERTION_LIMIT ?= 300

# A DEF named on the command line is checked as it stands, and its stage is not built.
built = $(if $(filter file,$(origin $(1))),$(2))

# run_check: log name, environment, script
define run_check
	@mkdir -p $(CHECK_DIR)
	@$(2) $(OPENROAD) -exit $(3) > $(CHECK_DIR)/$(1).log 2>&1; status=$$?; \
	grep -E '^(pass|open|note|FAIL|clock |clk_|[A-Z]+ CHECK)' $(CHECK_DIR)/$(1).log; \
	if [ $$status -ne 0 ]; then \
		grep -E '^Error' $(CHECK_DIR)/$(1).log; echo "$(1): failed, see $(CHECK_DIR)/$(1).log"; exit 1; \
	fi
endef

# expect_fault: log name, environment, script, items that must fail
# A crash exits with 1 as well, so every named item must print its FAIL line and the check its
# closing verdict.
define expect_fault
	@$(2) $(OPENROAD) -exit $(3) > $(CHECK_DIR)/$(1).log 2>&1; status=$$?; \
	grep -E '^(FAIL|Error)' $(CHECK_DIR)/$(1).log | cut -c1-200; \
	missing=""; \
	for item in $(4); do grep -q "^FAIL  $$item:" $(CHECK_DIR)/$(1).log || missing="$$missing $$item"; done; \
	grep -q -E '^[A-Z]+ CHECK FAIL' $(CHECK_DIR)/$(1).log || missing="$$missing verdict"; \
	if [ $$status -ne 1 ] || [ -n "$$missing" ]; then \
		echo "$(1): the check did not fail on$$missing as it must (status $$status)"; exit 1; \
	fi; \
	echo "$(1): fails on $(4), as it must"
endef

floorplan_env = CHECK_DEF=$(1) CHECK_STAGE=$(2) CHECK_UTILIZATION=$(CORE_UTILIZATION)

.PHONY: check-floorplan check-placed check-stitched check-routed check-cells check-clocks \
	check-floorplan-fault check-placed-fault check-stitched-fault check-routed-fault check-cells-fault \
	check-clocks-fault checks checks-fault

checks: check-floorplan check-placed check-stitched check-routed check-cells check-clocks
checks-fault: check-floorplan-fault check-placed-fault check-stitched-fault check-routed-fault \
	check-cells-fault check-clocks-fault

# floorplan
check-floorplan: $(call built,FLOORPLAN_DEF,$(FLOORPLAN_DB))
	$(call run_check,floorplan,$(call floorplan_env,$(FLOORPLAN_DEF),floorplan),scripts/check_floorplan.tcl)

check-floorplan-fault: $(call built,FLOORPLAN_DEF,$(FLOORPLAN_DB))
	@mkdir -p $(CHECK_DIR)
	@sed -E '0,/(fakeram_256x128 .*) (N|FN) ;/s//\1 S ;/' $(FLOORPLAN_DEF) > $(CHECK_DIR)/floorplan_turned.def
	$(call expect_fault,floorplan_turned,$(call floorplan_env,$(CHECK_DIR)/floorplan_turned.def,floorplan),scripts/check_floorplan.tcl,macro_orientation)
	@awk '/^    - link_in_data\[5\] /{found=1} found && /FIXED \(/{sub(/\( [0-9]+ /, "( 10000 "); found=0} {print}' \
		$(FLOORPLAN_DEF) > $(CHECK_DIR)/floorplan_pin_moved.def
	$(call expect_fault,floorplan_pin_moved,$(call floorplan_env,$(CHECK_DIR)/floorplan_pin_moved.def,floorplan),scripts/check_floorplan.tcl,pin_sides)
	@sed 's/link_in_data\[5\]/link_spare[5]/g' $(FLOORPLAN_DEF) > $(CHECK_DIR)/floorplan_pin_renamed.def
	$(call expect_fault,floorplan_pin_renamed,$(call floorplan_env,$(CHECK_DIR)/floorplan_pin_renamed.def,floorplan),scripts/check_floorplan.tcl,pin_sides)
	@sed -E 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 315740 211680 ) ;/' $(FLOORPLAN_DEF) > $(CHECK_DIR)/floorplan_outline.def
	$(call expect_fault,floorplan_outline,$(call floorplan_env,$(CHECK_DIR)/floorplan_outline.def,floorplan),scripts/check_floorplan.tcl,outline)
	$(call expect_fault,floorplan_utilization,CHECK_DEF=$(FLOORPLAN_DEF) CHECK_STAGE=floorplan CHECK_UTILIZATION=70,scripts/check_floorplan.tcl,utilization)

# placement and scan chains
check-placed: $(call built,PLACED_DEF,$(PLACED_DB))
	$(call run_check,placed,$(call floorplan_env,$(PLACED_DEF),placed),scripts/check_floorplan.tcl)

check-placed-fault: $(call built,PLACED_DEF,$(PLACED_DB))
	@mkdir -p $(CHECK_DIR)
	@sed -E '0,/(fakeram_256x128 )\+ FIXED/s//\1+ PLACED/' $(PLACED_DEF) > $(CHECK_DIR)/placed_loose.def
	$(call expect_fault,placed_loose,$(call floorplan_env,$(CHECK_DIR)/placed_loose.def,placed),scripts/check_floorplan.tcl,macro_status)

check-stitched: $(call built,PLACED_DEF,$(PLACED_DB))
	$(call run_check,stitched,$(call floorplan_env,$(PLACED_DEF),stitched),scripts/check_floorplan.tcl)

check-stitched-fault: $(call built,PLACED_DEF,$(PLACED_DB))
	@mkdir -p $(CHECK_DIR)
	@awk '/^NETS/{nets=1} nets && !cut && / SI \)/{sub(/\( [^ ]+ SI \)/, ""); cut=1} {print}' \
		$(PLACED_DEF) > $(CHECK_DIR)/stitched_broken.def
	$(call expect_fault,stitched_broken,$(call floorplan_env,$(CHECK_DIR)/stitched_broken.def,stitched),scripts/check_floorplan.tcl,chains)

# routed and filled databases, with the chains after the routed repair
check-routed: $(call built,ROUTED_DEF,$(ROUTED_DB)) $(call built,FINAL_DEF,$(FINAL_DB))
	$(call run_check,routed,$(call floorplan_env,$(ROUTED_DEF),routed),scripts/check_floorplan.tcl)
	$(call run_check,final,$(call floorplan_env,$(FINAL_DEF),routed),scripts/check_floorplan.tcl)

check-routed-fault: $(call built,ROUTED_DEF,$(ROUTED_DB)) $(call built,PLACED_DEF,$(PLACED_DB))
	@mkdir -p $(CHECK_DIR)
	@awk '/^NETS/{nets=1} nets && !cut && / SI \)/{sub(/\( [^ ]+ SI \)/, ""); cut=1} {print}' \
		$(ROUTED_DEF) > $(CHECK_DIR)/routed_broken.def
	$(call expect_fault,routed_broken,$(call floorplan_env,$(CHECK_DIR)/routed_broken.def,routed),scripts/check_floorplan.tcl,chains)
	$(call expect_fault,routed_unrouted,$(call floorplan_env,$(PLACED_DEF),routed),scripts/check_floorplan.tcl,routed_input)

# cell flavors and hold cells
check-cells: $(call built,FINAL_DEF,$(FINAL_DB))
	$(call run_check,cells,CELLS_DEF=$(FINAL_DEF) CHECK_PENDING=$(CHECK_PENDING),scripts/check_cells.tcl)

check-cells-fault: $(call built,FINAL_DEF,$(FINAL_DB))
	@mkdir -p $(CHECK_DIR)
	@awk '/^COMPONENTS/{cells=1} /^END COMPONENTS/{cells=0} \
		cells {gsub(/_ASAP7_75t_L /, "_ASAP7_75t_SL "); if ($$2 ~ /^hold[0-9]+$$/) sub(/(BUF|HB)[0-9a-z]+_ASAP7_75t_SL/, "BUFx16f_ASAP7_75t_SL")} {print}' \
		$(FINAL_DEF) > $(CHECK_DIR)/cells_swapped.def
	$(call expect_fault,cells_swapped,CELLS_DEF=$(CHECK_DIR)/cells_swapped.def CHECK_PENDING=tests/cases/pending_empty,scripts/check_cells.tcl,cells_slvt cells_hold_area)

# clock trees, on the filled database and its extraction
clock_env = CLOCK_DEF=$(1) CLOCK_SPEF=$(FINAL_SPEF) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CHECK_PENDING=$(2)

check-clocks: $(call built,FINAL_DEF,$(FINAL_DB))
	$(call run_check,clocks,$(call clock_env,$(FINAL_DEF),$(CHECK_PENDING)),scripts/check_clocks.tcl)

# Every other leaf buffer of clk_core becomes a hold buffer, which delays half of the registers.
check-clocks-fault: $(call built,FINAL_DEF,$(FINAL_DB))
	@mkdir -p $(CHECK_DIR)
	@awk '/^COMPONENTS/{cells=1} /^END COMPONENTS/{cells=0} \
		cells && $$2 ~ /^clkbuf_leaf_[0-9]*[02468]_clk_core$$/ {sub(/BUFx[0-9a-z]+_ASAP7_75t_S?L/, "HB4xp67_ASAP7_75t_L")} {print}' \
		$(FINAL_DEF) > $(CHECK_DIR)/clocks_slow_leaves.def
	$(call expect_fault,clocks_slow_leaves,$(call clock_env,$(CHECK_DIR)/clocks_slow_leaves.def,tests/cases/pending_empty),scripts/check_clocks.tcl,clock_skew_clk_core_ss clock_insertion_clk_core_ss clock_macros_clk_core_ss)
