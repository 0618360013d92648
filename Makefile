DESIGN := sailor_fde
LANES ?= 1
PARAMETERS = LANES=$(LANES)
RESETS = rst_core_n rst_fab_n

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
export PLATFORM_DIR

BUILD_DIR ?= build
RTL_SOURCES ?= $(sort $(wildcard rtl/*.sv rtl/*.v))
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

# floorplan and placement targets
CORE_UTILIZATION ?= 62
PLACE_DENSITY ?= 60

include tools/tools.mk

SYNTH_DIR := $(BUILD_DIR)/synth
FLOORPLAN_DIR := $(BUILD_DIR)/floorplan
PLACE_DIR := $(BUILD_DIR)/place
REPORT_DIR := $(BUILD_DIR)/report

NETLIST := $(SYNTH_DIR)/$(DESIGN).v
FLOORPLAN_DB := $(FLOORPLAN_DIR)/floorplan.odb
PLACED_DB := $(PLACE_DIR)/placed.odb
SUMMARY := $(REPORT_DIR)/summary.txt

.PHONY: synth floorplan place report clean FORCE

synth: $(NETLIST)
floorplan: $(FLOORPLAN_DB) $(FLOORPLAN_DIR)/floorplan.png
place: $(PLACED_DB) $(PLACE_DIR)/placed.png
report: $(SUMMARY)

# Each stage reruns only when the content of its inputs or settings changes: its stamp holds the
# hashes of the input files and the settings, and is rewritten only when these differ.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new && printf '%s\n' $(2) >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define timed
	@echo "$(1): $(2)"
	@start=$$(date +%s); ( $(3) ) > $(@D)/$(1).log 2>&1 || { tail -30 $(@D)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt; cat $(@D)/runtime.txt
endef

FLOW_SETUP := flow/setup.tcl tools/tools.mk

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RTL_SOURCES) $(FUNC_SDC) tools/synth.tcl $(FLOW_SETUP),$(PARAMETERS) $(SYNTH_CLOCK_GATE))

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(call timed,synth,$(DESIGN) $(PARAMETERS),$(call synth_command,$@,$(SYNTH_DIR)/reports))

$(FLOORPLAN_DIR)/inputs.sha256: FORCE $(NETLIST)
	$(call stamp,$(NETLIST) $(FUNC_SDC) flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl $(FLOW_SETUP),$(CORE_UTILIZATION))

$(FLOORPLAN_DB): $(FLOORPLAN_DIR)/inputs.sha256 $(NETLIST)
	$(call timed,floorplan,$(CORE_UTILIZATION)% utilization,\
		DESIGN=$(DESIGN) NETLIST=$(NETLIST) STAGE_DIR=$(FLOORPLAN_DIR) CORE_UTILIZATION=$(CORE_UTILIZATION) \
		$(call pnr_command,flow/floorplan.tcl))

$(PLACE_DIR)/inputs.sha256: FORCE $(FLOORPLAN_DB)
	$(call stamp,$(FLOORPLAN_DB) $(FUNC_SDC) flow/place.tcl $(wildcard tools/hooks/*.tcl) $(FLOW_SETUP),$(PLACE_DENSITY))

$(PLACED_DB): $(PLACE_DIR)/inputs.sha256 $(FLOORPLAN_DB)
	$(call timed,place,$(PLACE_DENSITY)% density,\
		FLOORPLAN_DB=$(FLOORPLAN_DB) STAGE_DIR=$(PLACE_DIR) PLACE_DENSITY=$(PLACE_DENSITY) \
		$(call pnr_command,flow/place.tcl))

$(REPORT_DIR)/inputs.sha256: FORCE $(PLACED_DB)
	$(call stamp,$(PLACED_DB) $(FUNC_SDC) flow/report.tcl $(FLOW_SETUP),)

$(SUMMARY): $(REPORT_DIR)/inputs.sha256 $(PLACED_DB)
	$(call timed,report,placed timing,\
		PLACED_DB=$(PLACED_DB) STAGE_DIR=$(REPORT_DIR) $(call pnr_command,flow/report.tcl))

# pictures by the open tools, from the DEF of each stage
%.png: %.odb flow/picture.tcl
	@QT_QPA_PLATFORM=offscreen DEF=$*.def IMAGE=$@ $(OPENROAD) -exit flow/picture.tcl > $*.picture.log 2>&1 \
		|| { tail -20 $*.picture.log; exit 1; }

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(REPORT_DIR)

include ci.mk
include tools/equiv.mk
include tools/reset_x.mk
