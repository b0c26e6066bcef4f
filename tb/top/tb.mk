# TOP-LEVEL TESTBENCH

# The testbench links the model and the scene renderer
ifndef MODEL_BUILD
include model/model.mk
endif
ifndef SCENE_DIR
include model/scene/scene.mk
endif

TB_BUILD      := $(BUILD)/tb
TB_RTL_LIST   ?= rtl/files.f
TB_CASES      := tests/cases/top
TB_SOURCES    := $(wildcard tb/top/*.cpp)
TB_HEADERS    := $(wildcard tb/top/*.hpp)
TB_TAPS       := tb/top/taps.sv
TB_MODEL_LIB  ?= $(MODEL_BUILD)/libldwmodel.a
TB_SCENE_LIB  ?= $(SCENE_BUILD)/scene/libscene.a
TB_CI         := $(sort $(wildcard $(TB_CASES)/ci_*.txt))
TB_FULL       := $(sort $(wildcard $(TB_CASES)/full_*.txt))
TB_JOBS       ?= 12
TB_BUILD_JOBS ?= 8
TB_TIMEOUT    ?= 900
TB_FULL_TIMEOUT ?= 14400
TB_PYTHON     ?= python3
TB_DEFINES    ?=

# The PLL model of the platform runs on delays, so the testbench needs --timing.
# A tap bound to a signal that no longer exists would be tied off silently,
# so an implicit net stays an error.
TB_VERILATOR = verilator --cc --exe --build --timing --assert --timescale 1ns/1ps --top-module ldw_top -j $(TB_BUILD_JOBS) $(TB_DEFINES) \
  -Wno-fatal -Wno-lint -Wno-style -Wwarn-IMPLICIT -Werror-IMPLICIT \
  -CFLAGS "-std=c++20 -O2 -I$(CURDIR)/model/include -I$(CURDIR)/model/scene -I$(CURDIR)/tb/top" \
  -LDFLAGS "$(abspath $(TB_MODEL_LIB)) $(abspath $(TB_SCENE_LIB))" \
  -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2 OPT_GLOBAL=-O2"

TB_INPUTS = $(TB_RTL_LIST) $(shell cat $(TB_RTL_LIST)) $(RTL_FILES) $(TB_TAPS) $(TB_SOURCES) $(TB_HEADERS) $(TB_MODEL_LIB) $(TB_SCENE_LIB)

.PHONY: tb-build tb-test tb-full tb-coverage

$(TB_BUILD)/sim/Vldw_top: $(TB_INPUTS)
	@mkdir -p $(@D)
	$(TB_VERILATOR) -Mdir $(@D) -o Vldw_top -f $(TB_RTL_LIST) $(TB_TAPS) $(abspath $(TB_SOURCES)) \
	  > $(@D)/build.log 2>&1 || (tail -n 40 $(@D)/build.log; false)

$(TB_BUILD)/coverage/Vldw_top: $(TB_INPUTS)
	@mkdir -p $(@D)
	$(TB_VERILATOR) --coverage-line -Mdir $(@D) -o Vldw_top -f $(TB_RTL_LIST) $(TB_TAPS) $(abspath $(TB_SOURCES)) \
	  > $(@D)/build.log 2>&1 || (tail -n 40 $(@D)/build.log; false)

tb-build: $(TB_BUILD)/sim/Vldw_top

# Short frames on both cameras, run in CI
tb-test: $(TB_BUILD)/sim/Vldw_top
	$(TB_PYTHON) tb/top/run_scenarios.py --binary $< --logs $(TB_BUILD)/logs --jobs $(TB_JOBS) \
	  --timeout $(TB_TIMEOUT) $(TB_CI)

# Full 720p frames at the density ceiling and the display scenarios, outside
# CI. The display scenarios simulate about 0.7 s and take up to 2.3 hours each.
tb-full: $(TB_BUILD)/sim/Vldw_top
	$(TB_PYTHON) tb/top/run_scenarios.py --binary $< --logs $(TB_BUILD)/full --jobs $(TB_JOBS) \
	  --timeout $(TB_FULL_TIMEOUT) $(TB_FULL)

# RTL line coverage of the CI scenarios. The report is written also when a scenario fails.
tb-coverage: $(TB_BUILD)/coverage/Vldw_top
	rm -rf $(TB_BUILD)/coverage/data
	status=0; \
	$(TB_PYTHON) tb/top/run_scenarios.py --binary $< --logs $(TB_BUILD)/coverage/logs --jobs $(TB_JOBS) \
	  --timeout $(TB_TIMEOUT) --coverage $(TB_BUILD)/coverage/data $(TB_CI) || status=1; \
	verilator_coverage --write-info $(TB_BUILD)/coverage/lines.info $(TB_BUILD)/coverage/data/*.dat || status=1; \
	$(TB_PYTHON) tb/top/coverage_report.py --list $(TB_RTL_LIST) $(TB_BUILD)/coverage/lines.info \
	  > $(TB_BUILD)/coverage/report.txt || status=1; \
	cat $(TB_BUILD)/coverage/report.txt; \
	exit $$status
