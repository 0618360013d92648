# views for the top level, each revision from its own final database

HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_REVISIONS := a0 b0
HANDOFF_CORNERS := ss ff
HANDOFF_MODES := func shift

# final views of each revision
# eco.mk is read after this file, so B0's paths are spelled out here, and the handoff target
# compares them with eco.mk's own names.
HANDOFF_SOURCE_a0 := $(FINISH_DIR)
HANDOFF_DB_a0 := $(FINAL_DB)
HANDOFF_GDS_a0 := $(GDS)
HANDOFF_SOURCE_b0 := $(BUILD_DIR)/b0/eco
HANDOFF_DB_b0 := $(HANDOFF_SOURCE_b0)/final.odb
HANDOFF_GDS_b0 := $(BUILD_DIR)/b0/gds/$(DESIGN).gds
HANDOFF_SOURCE_c0 := $(BUILD_DIR)/c0/eco
HANDOFF_DB_c0 := $(HANDOFF_SOURCE_c0)/final.odb
HANDOFF_GDS_c0 := $(BUILD_DIR)/c0/gds/$(DESIGN).gds

# C0's sessions keep their logs apart from those of the released revisions
HANDOFF_WORK_a0 := $(HANDOFF_WORK)
HANDOFF_WORK_b0 := $(HANDOFF_WORK)
HANDOFF_WORK_c0 := $(HANDOFF_DIR)/work_c0

# hold uncertainty and signal slew limit in ps, as each revision's sign-off configuration sets them
# for the SDC
HANDOFF_MARGINS_a0 := 5 150
HANDOFF_MARGINS_b0 := 10 110
HANDOFF_MARGINS_c0 := 10 110

handoff_stem = $(HANDOFF_DIR)/$(1)/$(DESIGN)
handoff_abstract = $(addprefix $(call handoff_stem,$(1)),.lef _pins.csv _physical.v)
handoff_models = $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_stem,$(1))_$(corner).lib)
handoff_parasitics = $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_stem,$(1))_$(corner).spef)
handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(call handoff_stem,$(1))_$(mode).sdc)
handoff_views = $(addprefix $(call handoff_stem,$(1)),.gds .v) $(call handoff_abstract,$(1)) \
	$(call handoff_models,$(1)) $(call handoff_parasitics,$(1)) $(call handoff_sdcs,$(1))
handoff_margins = HOLD_UNCERTAINTY=$(word 1,$(HANDOFF_MARGINS_$(1))) MAX_TRANSITION=$(word 2,$(HANDOFF_MARGINS_$(1)))

HANDOFF_VIEWS := $(foreach revision,$(HANDOFF_REVISIONS),$(call handoff_views,$(revision)))

.PHONY: handoff handoff-check handoff-check-fault

handoff: $(HANDOFF_VIEWS)
	@test "$(HANDOFF_DB_b0) $(HANDOFF_GDS_b0)" = "$(B0_FINAL_DB) $(B0_GDS)" \
		|| { echo "handoff: B0's views are $(B0_FINAL_DB) and $(B0_GDS) in eco.mk"; exit 1; }

# handoff_session(name, script, settings, views, work folder): a failed session leaves none of its
# views behind
define handoff_session
	@mkdir -p $(or $(5),$(HANDOFF_WORK)) $(@D)
	@echo "handoff: $(1)"
	@start=$$(date +%s); \
	( $(3) $(call pnr_command,$(2)) ) > $(or $(5),$(HANDOFF_WORK))/$(1).log 2>&1 \
		|| { tail -20 $(or $(5),$(HANDOFF_WORK))/$(1).log; rm -f $(or $(4),$@); exit 1; }; \
	echo "handoff: $(1) $$(( $$(date +%s) - start )) s"
endef

# The timing models take the functional constraints without their set_driving_cell lines, which
# the top replaces with its own drivers.
HANDOFF_VIEW_SDC := $(HANDOFF_WORK)/func_views.sdc
HANDOFF_VIEW_SDC_a0 := $(HANDOFF_VIEW_SDC)
HANDOFF_VIEW_SDC_b0 := $(HANDOFF_VIEW_SDC)
HANDOFF_VIEW_SDC_c0 := $(HANDOFF_WORK_c0)/func_views.sdc

$(HANDOFF_VIEW_SDC) $(HANDOFF_VIEW_SDC_c0): $(FUNC_SDC)
	@mkdir -p $(@D)
	sed -e '/^[[:space:]]*set_driving_cell/{:join' -e '/\\$$/{N;b join' -e '}' -e 'd' -e '}' $< > $@.new
	@if grep -n set_driving_cell $@.new; then echo "handoff: set_driving_cell is left in $@.new"; exit 1; fi
	@mv $@.new $@

# handoff_rules(revision)
define handoff_rules

# copies of the flow's own views
$(call handoff_stem,$(1)).gds: $(HANDOFF_GDS_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

$(call handoff_stem,$(1)).v: $(HANDOFF_DB_$(1))
	@mkdir -p $$(@D)
	cp $(HANDOFF_SOURCE_$(1))/$(DESIGN).v $$@

# The kit has one set of extraction rules, so the SS and FF files are both the flow's one extraction.
$(call handoff_parasitics,$(1)): $(HANDOFF_DB_$(1))
	@mkdir -p $$(@D)
	cp $(HANDOFF_SOURCE_$(1))/$(DESIGN).spef $$@

# LEF abstract, pin order and the netlist with physical cells
$(call handoff_abstract,$(1)) &: $(HANDOFF_DB_$(1)) flow/handoff_abstract.tcl
	$$(call handoff_session,$(1)_abstract,flow/handoff_abstract.tcl,\
		FINAL_DB=$(HANDOFF_DB_$(1)) LEF=$(call handoff_stem,$(1)).lef PINS=$(call handoff_stem,$(1))_pins.csv \
		PHYSICAL_NETLIST=$(call handoff_stem,$(1))_physical.v,$(call handoff_abstract,$(1)),$(HANDOFF_WORK_$(1)))

# constraints of each mode, resolved on the routed tree
$(call handoff_sdcs,$(1)): $(call handoff_stem,$(1))_%.sdc: $(HANDOFF_DB_$(1)) constraints/%.sdc flow/handoff_sdc.tcl $(FLOW_SETUP)
	$$(call handoff_session,$(1)_sdc_$$*,flow/handoff_sdc.tcl,\
		FINAL_DB=$(HANDOFF_DB_$(1)) SPEF=$(HANDOFF_SOURCE_$(1))/$(DESIGN).spef MODE=$$* \
		$(call handoff_margins,$(1)) SDC=$$@,,$(HANDOFF_WORK_$(1)))

# timing models, one corner a session
$(call handoff_models,$(1)): $(call handoff_stem,$(1))_%.lib: $(HANDOFF_DB_$(1)) $(HANDOFF_VIEW_SDC_$(1)) flow/handoff_model.tcl $(FLOW_SETUP)
	$$(call handoff_session,$(1)_model_$$*,flow/handoff_model.tcl,\
		LIBRARY=$(DESIGN)_$(1)_$$* CELL=$(DESIGN) CORNER=$$* FINAL_DB=$(HANDOFF_DB_$(1)) \
		SPEF=$(HANDOFF_SOURCE_$(1))/$(DESIGN).spef VIEW_SDC=$(HANDOFF_VIEW_SDC_$(1)) $(call handoff_margins,$(1)) \
		LIBERTY=$$@,,$(HANDOFF_WORK_$(1)))
endef

$(foreach revision,$(HANDOFF_REVISIONS) c0,$(eval $(call handoff_rules,$(revision))))

# the views of one revision exist, agree on the ports and carry its margins
# handoff_check(revision, LEF, SDC files, timing models)
handoff_check = tclsh scripts/check_handoff.tcl $(DESIGN) -lef $(2) \
	$(foreach model,$(4),-liberty $(model)) -netlist $(call handoff_stem,$(1)).v \
	-physical $(call handoff_stem,$(1))_physical.v -pins $(call handoff_stem,$(1))_pins.csv \
	-gds $(call handoff_stem,$(1)).gds $(foreach spef,$(call handoff_parasitics,$(1)),-spef $(spef)) \
	$(foreach sdc,$(3),-sdc $(sdc)) \
	-hold_uncertainty $(word 1,$(HANDOFF_MARGINS_$(1))) -max_transition $(word 2,$(HANDOFF_MARGINS_$(1)))

handoff-check: $(HANDOFF_VIEWS) scripts/check_handoff.tcl
	@status=0; $(foreach revision,$(HANDOFF_REVISIONS),echo "handoff: $(revision)"; \
		$(call handoff_check,$(revision),$(call handoff_stem,$(revision)).lef,$(call handoff_sdcs,$(revision)),$(call handoff_models,$(revision))) \
		|| status=1;) exit $$status

# expect_handoff_fault(name, revision, LEF, SDC files, timing models, FAIL lines expected)
define expect_handoff_fault
	@$(call handoff_check,$(2),$(3),$(4),$(5)) > $(HANDOFF_WORK_$(2))/$(1).log 2>&1; status=$$?; \
	grep -E '^(FAIL|HANDOFF)' $(HANDOFF_WORK_$(2))/$(1).log; \
	test $$status -eq 1 || { echo "handoff: the check exited $$status on $(1)"; exit 1; }; \
	for pattern in $(6); do \
		grep -q -E "^FAIL  $$pattern" $(HANDOFF_WORK_$(2))/$(1).log || { echo "handoff: no FAIL line on $$pattern"; exit 1; }; \
	done
	@echo "handoff: $(1) fails, as it must"
endef

# The check must fail on A0's LEF without the pin pix_tvalid, and on B0's views with A0's
# constraints and models, whose hold uncertainty and slew limits are not B0's.
handoff-check-fault: $(HANDOFF_VIEWS) scripts/check_handoff.tcl
	@mkdir -p $(HANDOFF_WORK)
	@sed '/^ *PIN pix_tvalid$$/,/^ *END pix_tvalid$$/d' $(call handoff_stem,a0).lef > $(HANDOFF_WORK)/missing_pin.lef
	@! cmp -s $(call handoff_stem,a0).lef $(HANDOFF_WORK)/missing_pin.lef || { echo "handoff: the fault changed nothing"; exit 1; }
	$(call expect_handoff_fault,missing_pin,a0,$(HANDOFF_WORK)/missing_pin.lef,$(call handoff_sdcs,a0),$(call handoff_models,a0),\
		'lef .*missing 1: pix_tvalid$$')
	$(call expect_handoff_fault,a0_margins,b0,$(call handoff_stem,b0).lef,$(call handoff_sdcs,a0),$(call handoff_models,a0),\
		'sdc .* hold uncertainty 5\.0+ ps against 10 ps' 'sdc .* slew limit 150\.0+ ps against 110 ps' \
		'liberty .* slew limit of [0-9]+ pins with arcs 150\.0 ps against 110 ps')

# C0: its own views, checked like the released ones, and its abstract held to B0's
# C0 is an ECO with frozen outline, pins and pin order, so its LEF must equal B0's in size, pins
# and obstructions.
HANDOFF_FROZEN_LEF ?= $(call handoff_stem,b0).lef

.PHONY: handoff-c0 handoff-check-c0 handoff-check-c0-fault

handoff-c0: $(call handoff_views,c0)
	@test "$(HANDOFF_DB_c0) $(HANDOFF_GDS_c0)" = "$(C0_FINAL_DB) $(C0_GDS)" \
		|| { echo "handoff: C0's views are $(C0_FINAL_DB) and $(C0_GDS) in eco_c0.mk"; exit 1; }

# frozen_lef_check(frozen LEF, LEF)
frozen_lef_check = tclsh scripts/check_frozen_lef.tcl $(DESIGN) $(1) $(2)

handoff-check-c0: $(call handoff_views,c0) $(HANDOFF_FROZEN_LEF) scripts/check_handoff.tcl scripts/check_frozen_lef.tcl
	@echo "handoff: c0"; status=0; \
	$(call handoff_check,c0,$(call handoff_stem,c0).lef,$(call handoff_sdcs,c0),$(call handoff_models,c0)) || status=1; \
	echo "handoff: c0 abstract against $(HANDOFF_FROZEN_LEF)"; \
	$(call frozen_lef_check,$(HANDOFF_FROZEN_LEF),$(call handoff_stem,c0).lef) || status=1; \
	exit $$status

# expect_frozen_lef_fault(name, FAIL items expected)
define expect_frozen_lef_fault
	@! cmp -s $(call handoff_stem,c0).lef $(HANDOFF_WORK_c0)/$(1).lef || { echo "handoff: the fault $(1) changed nothing"; exit 1; }
	@$(call frozen_lef_check,$(HANDOFF_FROZEN_LEF),$(HANDOFF_WORK_c0)/$(1).lef) > $(HANDOFF_WORK_c0)/$(1).log 2>&1; status=$$?; \
	grep -E '^(FAIL|FROZEN LEF)' $(HANDOFF_WORK_c0)/$(1).log; \
	test $$status -eq 1 || { echo "handoff: the abstract check exited $$status on $(1)"; exit 1; }; \
	for item in $(2); do \
		grep -q -E "^FAIL  $$item " $(HANDOFF_WORK_c0)/$(1).log || { echo "handoff: no FAIL line on $$item"; exit 1; }; \
	done
	@echo "handoff: $(1) fails, as it must"
endef

# The port check must fail on C0's LEF without the pin pix_tvalid, and on C0's constraints and
# models with A0's hold uncertainty and slew limit written in. The abstract check must fail on
# C0's LEF with a wider outline, a renamed pin, a pin on another layer, a moved pin shape and a
# smaller obstruction on M4, each in a copy of its own.
handoff-check-c0-fault: $(call handoff_views,c0) $(HANDOFF_FROZEN_LEF) scripts/check_handoff.tcl scripts/check_frozen_lef.tcl
	@mkdir -p $(HANDOFF_WORK_c0)
	@sed '/^ *PIN pix_tvalid$$/,/^ *END pix_tvalid$$/d' $(call handoff_stem,c0).lef > $(HANDOFF_WORK_c0)/missing_pin.lef
	@! cmp -s $(call handoff_stem,c0).lef $(HANDOFF_WORK_c0)/missing_pin.lef || { echo "handoff: the fault changed nothing"; exit 1; }
	$(call expect_handoff_fault,c0_missing_pin,c0,$(HANDOFF_WORK_c0)/missing_pin.lef,$(call handoff_sdcs,c0),$(call handoff_models,c0),\
		'lef .*missing 1: pix_tvalid$$')
	@for mode in $(HANDOFF_MODES); do \
		sed -E -e 's/^(\s*set_clock_uncertainty\s+-hold\s+)[0-9.]+/\15.0000/' \
			-e 's/^(\s*set_max_transition\s+)[0-9.]+(\s+\[current_design\])/\1150.0000\2/' \
			$(call handoff_stem,c0)_$$mode.sdc > $(HANDOFF_WORK_c0)/a0_margins_$$mode.sdc; \
		! cmp -s $(call handoff_stem,c0)_$$mode.sdc $(HANDOFF_WORK_c0)/a0_margins_$$mode.sdc \
			|| { echo "handoff: the margins of $$mode changed nothing"; exit 1; }; \
	done
	@for corner in $(HANDOFF_CORNERS); do \
		sed -E 's/^(\s*max_transition\s*:\s*)[0-9.]+/\1150.0/' \
			$(call handoff_stem,c0)_$$corner.lib > $(HANDOFF_WORK_c0)/a0_margins_$$corner.lib; \
		! cmp -s $(call handoff_stem,c0)_$$corner.lib $(HANDOFF_WORK_c0)/a0_margins_$$corner.lib \
			|| { echo "handoff: the margins of $$corner changed nothing"; exit 1; }; \
	done
	$(call expect_handoff_fault,c0_a0_margins,c0,$(call handoff_stem,c0).lef,\
		$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK_c0)/a0_margins_$(mode).sdc),\
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK_c0)/a0_margins_$(corner).lib),\
		'sdc .* hold uncertainty 5\.0+ ps against 10 ps' 'sdc .* slew limit 150\.0+ ps against 110 ps' \
		'liberty .* slew limit of [0-9]+ pins with arcs 150\.0 ps against 110 ps')
	@awk '/^ *SIZE [0-9.]+ BY / && !done {$$2 = $$2 + 1; $$0 = "  " $$0; done = 1} {print}' \
		$(call handoff_stem,c0).lef > $(HANDOFF_WORK_c0)/wider.lef
	$(call expect_frozen_lef_fault,wider,outline)
	@sed -e 's/^\( *PIN\) pix_tvalid$$/\1 pix_tvalid_b/' -e 's/^\( *END\) pix_tvalid$$/\1 pix_tvalid_b/' \
		$(call handoff_stem,c0).lef > $(HANDOFF_WORK_c0)/renamed_pin.lef
	$(call expect_frozen_lef_fault,renamed_pin,pin_names)
	@awk '/^ *PIN desc_tvalid$$/ {pin = 1} /^ *END desc_tvalid$$/ {pin = 0} \
		pin && !done && /^ *LAYER M[0-9]+ / {match($$0, /M[0-9]+/); \
			$$0 = substr($$0, 1, RSTART) (substr($$0, RSTART + 1, RLENGTH - 1) + 1) substr($$0, RSTART + RLENGTH); done = 1} {print}' \
		$(call handoff_stem,c0).lef > $(HANDOFF_WORK_c0)/pin_layer.lef
	$(call expect_frozen_lef_fault,pin_layer,pin_layers)
	@awk '/^ *PIN ahb_hready$$/ {pin = 1} /^ *END ahb_hready$$/ {pin = 0} \
		pin && !done && /^ *RECT / {$$2 = sprintf("%.3f", $$2 + 0.054); $$4 = sprintf("%.3f", $$4 + 0.054); $$0 = "        " $$0; done = 1} {print}' \
		$(call handoff_stem,c0).lef > $(HANDOFF_WORK_c0)/pin_moved.lef
	$(call expect_frozen_lef_fault,pin_moved,pin_shapes)
	@awk '/^ *OBS$$/ {obs = 1} obs && /^ *END$$/ {obs = 0} obs && /^ *LAYER / {layer = $$2} \
		obs && layer == "M4" && !done && /^ *RECT / {$$4 = sprintf("%.3f", $$4 - 1); $$0 = "      " $$0; done = 1} {print}' \
		$(call handoff_stem,c0).lef > $(HANDOFF_WORK_c0)/smaller_obstruction.lef
	$(call expect_frozen_lef_fault,smaller_obstruction,obstructions)
