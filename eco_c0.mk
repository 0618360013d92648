# C0: per-octave keypoint limits, a functional ECO on B0's routed database

C0_DIR := $(BUILD_DIR)/c0
C0_SOURCE_DIR := $(C0_DIR)/source
C0_SYNTH_DIR := $(C0_DIR)/synth
C0_ECO_DIR := $(C0_DIR)/eco
C0_GDS_DIR := $(C0_DIR)/gds

C0_PATCHES := $(wildcard eco/c0-*.patch)
C0_NETLIST := $(C0_SYNTH_DIR)/$(DESIGN).v
RELEASED_RTL_SOURCES := $(RTL_SOURCES)
C0_RTL_SOURCES := $(patsubst %,$(C0_SOURCE_DIR)/%,$(RTL_SOURCES))
C0_FINAL_DB := $(C0_ECO_DIR)/final.odb
C0_FINAL_DEF ?= $(C0_ECO_DIR)/final.def
C0_GDS := $(C0_GDS_DIR)/$(DESIGN).gds

.PHONY: c0-source c0-synth

# a copy of the released sources with C0's patches applied
c0-source: $(C0_SOURCE_DIR)/inputs.sha256

$(C0_SOURCE_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RELEASED_RTL_SOURCES) $(wildcard model/*.sv tb/*.sv) $(C0_PATCHES),)
	@if [ ! -f $(C0_SOURCE_DIR)/applied ] || [ $@ -nt $(C0_SOURCE_DIR)/applied ]; then \
		rm -rf $(C0_SOURCE_DIR)/rtl $(C0_SOURCE_DIR)/model $(C0_SOURCE_DIR)/tb; \
		mkdir -p $(C0_SOURCE_DIR); \
		cp -r rtl model tb $(C0_SOURCE_DIR)/; \
		for patch in $(C0_PATCHES); do \
			patch -d $(C0_SOURCE_DIR) -p1 --no-backup-if-mismatch -s < $$patch || { echo "c0: $$patch does not apply"; exit 1; }; \
		done; \
		touch $(C0_SOURCE_DIR)/applied; \
	fi

# the patched RTL, synthesized as A0's
c0-synth: $(C0_NETLIST)

$(C0_SYNTH_DIR)/inputs.sha256: FORCE $(C0_SOURCE_DIR)/inputs.sha256
	$(call stamp,$(C0_RTL_SOURCES) $(FUNC_SDC) tools/synth.tcl $(FLOW_SETUP),$(PARAMETERS) $(SYNTH_CLOCK_GATE))

$(C0_NETLIST): RTL_SOURCES := $(C0_RTL_SOURCES)
$(C0_NETLIST): export SYNTH_STAGES = $(abspath $(C0_SYNTH_DIR)/stages)
$(C0_NETLIST): $(C0_SYNTH_DIR)/inputs.sha256
	$(call timed,synth,C0 $(DESIGN) $(PARAMETERS),$(call synth_command,$@,$(C0_SYNTH_DIR)/reports))

# the patch: B0's final netlist against the synthesized C0 netlist
C0_PATCH_DIR := $(C0_DIR)/patch
C0_EDITS := $(C0_PATCH_DIR)/edits.txt
B0_NETLIST := $(ECO_DIR)/$(DESIGN).v
slow_liberty = $$(printf 'set libraries_only 1\nsource flow/setup.tcl\nputs $$liberty(ss)\n' | PLATFORM_DIR=$(PLATFORM_DIR) tclsh)

.PHONY: c0-patch eco-c0

c0-patch: $(C0_EDITS)

$(C0_PATCH_DIR)/inputs.sha256: FORCE $(B0_FINAL_DB) $(C0_NETLIST)
	$(call stamp,$(B0_NETLIST) $(B0_FINAL_DEF) $(C0_NETLIST) scripts/eco_patch.py,)

# The patch is found by simulation and checked by a proof of the patched netlist against the C0
# netlist, whose counterexamples feed the next round (tools/c0_patch.mk).

# the ECO on B0's routed database, and its GDS
eco-c0: $(C0_GDS)

$(C0_ECO_DIR)/inputs.sha256: FORCE $(B0_FINAL_DB) $(C0_EDITS)
	$(call stamp,$(B0_FINAL_DB) $(C0_EDITS) $(FUNC_SDC) $(SHIFT_SDC) flow/eco_c0.tcl flow/scan.tcl \
		tools/hooks/eco_c0_settings.tcl $(LAYOUT_SETUP),)

$(C0_FINAL_DB): $(C0_ECO_DIR)/inputs.sha256 $(C0_EDITS)
	$(call timed,eco,C0 patch placed and routed at the B0 margins,\
		DESIGN=$(DESIGN) B0_FINAL_DB=$(B0_FINAL_DB) ECO_EDITS=$(C0_EDITS) STAGE_DIR=$(C0_ECO_DIR) GDS=$(C0_GDS) \
		$(call pnr_command,flow/eco_c0.tcl))

$(C0_GDS_DIR)/inputs.sha256: FORCE $(C0_FINAL_DB)
	$(call stamp,$(C0_FINAL_DB) flow/gds.py,)

$(C0_GDS): $(C0_GDS_DIR)/inputs.sha256 $(C0_FINAL_DB)
	$(call timed,gds,merge with the cell layouts,$(PYTHON_EXE) flow/gds.py $(C0_ECO_DIR)/gds_inputs.txt)

# C0's added and changed cells over the layout
.PHONY: eco-c0-picture
eco-c0-picture: $(C0_ECO_DIR)/eco.png

$(C0_ECO_DIR)/eco.png: $(C0_FINAL_DB) flow/eco_picture.py
	@$(PYTHON_EXE) flow/eco_picture.py $(C0_ECO_DIR)/gds_inputs.txt $(C0_FINAL_DEF) $(C0_ECO_DIR)/touched.txt $@ \
		> $(C0_ECO_DIR)/eco.picture.log 2>&1 || { tail -20 $(C0_ECO_DIR)/eco.picture.log; exit 1; }
	@cat $(C0_ECO_DIR)/eco.picture.log
