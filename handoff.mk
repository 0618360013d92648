# views for the top level, from the final database

HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := ss ff
HANDOFF_STEM := $(HANDOFF_DIR)/$(DESIGN)

HANDOFF_ABSTRACT := $(HANDOFF_STEM).lef $(HANDOFF_STEM)_pins.csv $(HANDOFF_STEM)_physical.v
HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_STEM)_$(corner).lib)
HANDOFF_SDCS := $(HANDOFF_STEM)_func.sdc $(HANDOFF_STEM)_shift.sdc
HANDOFF_VIEWS := $(HANDOFF_STEM).gds $(HANDOFF_STEM).v $(HANDOFF_STEM).spef \
	$(HANDOFF_ABSTRACT) $(HANDOFF_MODELS) $(HANDOFF_SDCS)

.PHONY: handoff handoff-check handoff-check-fault

handoff: $(HANDOFF_VIEWS)

# handoff_session(name, script, settings, views): a failed session leaves none of its views behind
define handoff_session
	@mkdir -p $(HANDOFF_WORK)
	@echo "handoff: $(1)"
	@start=$$(date +%s); \
	( $(3) $(call pnr_command,$(2)) ) > $(HANDOFF_WORK)/$(1).log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/$(1).log; rm -f $(or $(4),$@); exit 1; }; \
	echo "handoff: $(1) $$(( $$(date +%s) - start )) s"
endef

# copies of the flow's own views
$(HANDOFF_STEM).gds: $(GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_STEM).v $(HANDOFF_STEM).spef: $(HANDOFF_STEM)%: $(FINAL_DB)
	@mkdir -p $(@D)
	cp $(FINISH_DIR)/$(DESIGN)$* $@

# LEF abstract, pin order and the netlist with physical cells
$(HANDOFF_ABSTRACT) &: $(FINAL_DB) flow/handoff_abstract.tcl
	$(call handoff_session,abstract,flow/handoff_abstract.tcl,\
		FINAL_DB=$(FINAL_DB) LEF=$(HANDOFF_STEM).lef PINS=$(HANDOFF_STEM)_pins.csv \
		PHYSICAL_NETLIST=$(HANDOFF_STEM)_physical.v,$(HANDOFF_ABSTRACT))

# constraints of each mode, resolved on the routed tree
$(HANDOFF_SDCS): $(HANDOFF_STEM)_%.sdc: $(FINAL_DB) constraints/%.sdc flow/handoff_sdc.tcl $(FLOW_SETUP)
	$(call handoff_session,sdc_$*,flow/handoff_sdc.tcl,\
		FINAL_DB=$(FINAL_DB) SPEF=$(FINISH_DIR)/$(DESIGN).spef MODE=$* SDC=$@)

# The timing models take the functional constraints without their set_driving_cell lines, which
# the top replaces with its own drivers.
HANDOFF_VIEW_SDC := $(HANDOFF_WORK)/func_views.sdc

$(HANDOFF_VIEW_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	sed -e '/^[[:space:]]*set_driving_cell/{:join' -e '/\\$$/{N;b join' -e '}' -e 'd' -e '}' $< > $@.new
	@if grep -n set_driving_cell $@.new; then echo "handoff: set_driving_cell is left in $@.new"; exit 1; fi
	@mv $@.new $@

$(HANDOFF_MODELS): $(HANDOFF_STEM)_%.lib: $(FINAL_DB) $(HANDOFF_VIEW_SDC) flow/handoff_model.tcl $(FLOW_SETUP)
	$(call handoff_session,model_$*,flow/handoff_model.tcl,\
		DESIGN=$(DESIGN) CORNER=$* FINAL_DB=$(FINAL_DB) SPEF=$(FINISH_DIR)/$(DESIGN).spef \
		VIEW_SDC=$(HANDOFF_VIEW_SDC) LIBERTY=$@)

# the views exist, and agree on the ports
handoff_check = tclsh scripts/check_handoff.tcl $(DESIGN) -lef $(1) \
	$(foreach model,$(HANDOFF_MODELS),-liberty $(model)) -netlist $(HANDOFF_STEM).v \
	-physical $(HANDOFF_STEM)_physical.v -pins $(HANDOFF_STEM)_pins.csv -gds $(HANDOFF_STEM).gds \
	-spef $(HANDOFF_STEM).spef $(foreach sdc,$(HANDOFF_SDCS),-sdc $(sdc))

handoff-check: $(HANDOFF_VIEWS) scripts/check_handoff.tcl
	$(call handoff_check,$(HANDOFF_STEM).lef)

# The check must fail on a LEF that has lost the pin pix_tvalid.
handoff-check-fault: $(HANDOFF_VIEWS) scripts/check_handoff.tcl
	@mkdir -p $(HANDOFF_WORK)
	@sed '/^ *PIN pix_tvalid$$/,/^ *END pix_tvalid$$/d' $(HANDOFF_STEM).lef > $(HANDOFF_WORK)/missing_pin.lef
	@! cmp -s $(HANDOFF_STEM).lef $(HANDOFF_WORK)/missing_pin.lef || { echo "handoff: the fault changed nothing"; exit 1; }
	@$(call handoff_check,$(HANDOFF_WORK)/missing_pin.lef) > $(HANDOFF_WORK)/fault.log 2>&1; status=$$?; \
	grep -E '^(FAIL|HANDOFF)' $(HANDOFF_WORK)/fault.log; \
	test $$status -eq 1 || { echo "handoff: the check exited $$status on the faulty LEF"; exit 1; }; \
	grep -q '^FAIL  lef .*missing 1: pix_tvalid$$' $(HANDOFF_WORK)/fault.log \
		|| { echo "handoff: the check failed, but not on pix_tvalid"; exit 1; }
	@echo "handoff: the LEF without pix_tvalid fails, as it must"
