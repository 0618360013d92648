# B0: the ECO on A0's routed database, its final views and its own checks

B0_DIR := $(BUILD_DIR)/b0
ECO_DIR := $(B0_DIR)/eco
B0_GDS_DIR := $(B0_DIR)/gds

# The ECO starts from A0's routed database, ahead of fill, and lays the fill itself once the new
# cells are placed. A0's finish stage adds nothing else.
A0_ROUTED_DB ?= $(ROUTED_DB)
A0_ROUTED_DEF ?= $(basename $(A0_ROUTED_DB)).def
B0_FINAL_DB := $(ECO_DIR)/final.odb
B0_FINAL_DEF ?= $(ECO_DIR)/final.def
B0_GDS := $(B0_GDS_DIR)/$(DESIGN).gds

.PHONY: eco check-eco check-eco-fault

eco: $(B0_GDS)

$(ECO_DIR)/inputs.sha256: FORCE $(A0_ROUTED_DB)
	$(call stamp,$(A0_ROUTED_DB) $(FUNC_SDC) $(SHIFT_SDC) flow/eco.tcl tools/hooks/eco_settings.tcl $(LAYOUT_SETUP),)

$(B0_FINAL_DB): $(ECO_DIR)/inputs.sha256 $(A0_ROUTED_DB)
	$(call timed,eco,hold and slew repair to the B0 margins,\
		DESIGN=$(DESIGN) A0_ROUTED_DB=$(A0_ROUTED_DB) STAGE_DIR=$(ECO_DIR) GDS=$(B0_GDS) \
		$(call pnr_command,flow/eco.tcl))

$(B0_GDS_DIR)/inputs.sha256: FORCE $(B0_FINAL_DB)
	$(call stamp,$(B0_FINAL_DB) flow/gds.py,)

$(B0_GDS): $(B0_GDS_DIR)/inputs.sha256 $(B0_FINAL_DB)
	$(call timed,gds,merge with the cell layouts,$(PYTHON_EXE) flow/gds.py $(ECO_DIR)/gds_inputs.txt)

# touched cells, moves, hold cells and the frozen objects, B0's final layout against A0's routed one
eco_env = ECO_START_DEF=$(1) ECO_FINAL_DEF=$(2) CHECK_PENDING=$(or $(3),tests/cases/pending_empty)

check-eco: $(call built,B0_FINAL_DEF,$(B0_FINAL_DB))
	$(call run_check,eco,$(call eco_env,$(A0_ROUTED_DEF),$(B0_FINAL_DEF),$(CHECK_PENDING)),scripts/check_eco.tcl)

# Each doctored layout breaks some of the targets: every tenth cell moved by 3 um, the hold cells
# made large, and one macro, one pin, one supply strap, one clock buffer and one link flop changed.
check-eco-fault: $(call built,B0_FINAL_DEF,$(B0_FINAL_DB))
	@mkdir -p $(CHECK_DIR)
	@awk '/^COMPONENTS/{cells=1} /^END COMPONENTS/{cells=0} \
		cells && / PLACED \( / && ++count % 10 == 0 {match($$0, /PLACED \( [0-9]+ /); \
			x = substr($$0, RSTART + 9, RLENGTH - 10) + 3000; $$0 = substr($$0, 1, RSTART + 8) x substr($$0, RSTART + RLENGTH - 1)} {print}' \
		$(B0_FINAL_DEF) > $(CHECK_DIR)/eco_moved.def
	$(call expect_fault,eco_moved,$(call eco_env,$(A0_ROUTED_DEF),$(CHECK_DIR)/eco_moved.def),scripts/check_eco.tcl,eco_touched eco_largest_move)
	@awk '/^COMPONENTS/{cells=1} /^END COMPONENTS/{cells=0} \
		cells && $$2 ~ /^hold[0-9]+$$/ {sub(/ (BUF|HB)[0-9a-z]+_ASAP7_75t_S?L /, " BUFx16f_ASAP7_75t_SL ")} {print}' \
		$(B0_FINAL_DEF) > $(CHECK_DIR)/eco_hold_large.def
	$(call expect_fault,eco_hold_large,$(call eco_env,$(A0_ROUTED_DEF),$(CHECK_DIR)/eco_hold_large.def),scripts/check_eco.tcl,eco_hold_area)
	@awk '/^COMPONENTS/{cells=1} /^END COMPONENTS/{cells=0} /^PINS/{pins=1} /^END PINS/{pins=0} \
		/^SPECIALNETS/{grid=1} /^END SPECIALNETS/{grid=0} \
		cells && !macro && / fake(ram|regfile)_/ {sub(/\( [0-9]+ /, "( 9000 "); macro=1} \
		cells && !buffer && $$2 ~ /^clkbuf_/ {sub(/BUFx[0-9a-z]+_ASAP7_75t_S?L/, "BUFx24_ASAP7_75t_SL"); buffer=1} \
		cells && !link && $$2 ~ /^u_link_pipe\.data_stage1/ {sub(/\( [0-9]+ /, "( 1000 "); link=1} \
		pins && /^    - link_in_data\[7\] / {pin=1} pins && pin && /PLACED|FIXED/ {sub(/\( [0-9]+ /, "( 2000 "); pin=0} \
		grid && !strap && /NEW M6 [1-9][0-9]* \+ SHAPE STRIPE \( [0-9]+ [0-9]+ \) \(/ {sub(/M6 [0-9]+ /, "M6 400 "); strap=1} {print}' \
		$(B0_FINAL_DEF) > $(CHECK_DIR)/eco_frozen.def
	$(call expect_fault,eco_frozen,$(call eco_env,$(A0_ROUTED_DEF),$(CHECK_DIR)/eco_frozen.def),scripts/check_eco.tcl,eco_macros eco_pins eco_power_grid eco_clock_tree eco_link_flops)
