# reference model targets, run from the project root
MODEL_BUILD ?= $(or $(BUILD_DIR),build)/model
VERILATOR ?= verilator
MODEL_VERILATOR_FLAGS = --binary --timing -Wno-fatal

.PHONY: model_selftest gather_study pattern

pattern: tests/cases/pattern_default.hex tests/cases/pattern_bad_box.hex

tests/cases/pattern_default.hex tests/cases/pattern_bad_box.hex &: model/gen_pattern.py
	python3 model/gen_pattern.py

$(MODEL_BUILD)/selftest/model_selftest: model/sailor_model_pkg.sv model/model_selftest.sv
	$(VERILATOR) $(MODEL_VERILATOR_FLAGS) --Mdir $(MODEL_BUILD)/selftest --top model_selftest -o model_selftest $^

$(MODEL_BUILD)/gather/gather_study: model/sailor_model_pkg.sv model/gather_study.sv
	$(VERILATOR) $(MODEL_VERILATOR_FLAGS) --Mdir $(MODEL_BUILD)/gather --top gather_study -o gather_study $^

model_selftest: $(MODEL_BUILD)/selftest/model_selftest tests/cases/pattern_default.hex tests/cases/pattern_bad_box.hex
	$(MODEL_BUILD)/selftest/model_selftest

gather_study: $(MODEL_BUILD)/gather/gather_study tests/cases/pattern_default.hex
	$(MODEL_BUILD)/gather/gather_study
