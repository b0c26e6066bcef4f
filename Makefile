BUILD     ?= build
TOP       ?= ldw_top
SEED      ?= 2
SEEDS     ?= 1 2 3 4
SEED_JOBS ?= 4
PYTHON    ?= python3

# ABC stalls when TMPDIR is long
export TMPDIR := /tmp

RTL_LIST := rtl/files.f
# Every file under rtl/ is an input of the stages that read the RTL, because
# the tables that $readmemh loads at elaboration are not in the file list.
RTL_FILES := $(sort $(shell find rtl -type f))
LPF      := constraints/ldw.lpf
CROSSINGS := constraints/crossings.csv
PLANS    := constraints/pin_plan.csv constraints/clock_plan.csv constraints/bank_plan.csv
DEVICE   := --85k --package CABGA381
NETLIST  := $(BUILD)/synth/$(TOP).json
STAMP    := $(PYTHON) flow/stamp.py

TESTS := lint model-tests model-smoke scene-test accuracy-smoke unit-smoke unit-tests formal tb-test four-state check-lpf check-lpf-selftest \
         check-iologic-selftest check-reset-copies-selftest check-ebr-registers-selftest timing-paths-selftest region-usage-selftest region-keep-selftest check-pins-doc check-pins-doc-selftest \
         check-io-budget check-io-budget-selftest unit-growth-selftest release-summary-selftest check-stamps check-stamps-selftest \
         synth pack mutation

include model/model.mk
include model/tests/tests.mk
include tests/mutation/mutation.mk
include model/scene/scene.mk
include tools/accuracy/accuracy.mk
include tb/top/tb.mk

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: test lint unit-smoke unit-tests formal four-state gate-smoke check-lpf check-lpf-selftest check-iologic-selftest check-reset-copies-selftest check-ebr-registers-selftest timing-paths-selftest check-pins-doc check-pins-doc-selftest region-usage region-usage-selftest region-keep-selftest unit-usage release-ooc-speed8 release-ooc-speed7 synth pack pnr pnr7 seeds bit ooc ooc-all release rebuild-all FORCE

# TEST
# Steps run side by side, each into its own log, printed in the order of TESTS.
# A file that several steps use is built once before them, because two makes
# writing it at once can leave it corrupt. TEST_WAIT_<step> lists the files and
# steps that a step waits for, and a step without that line waits for every
# step before it.
TEST_JOBS ?= 15
TEST_LOGS := $(BUILD)/test
TEST_SHARED := $(MODEL_BUILD)/libldwmodel.a $(MODEL_BUILD)/debug/libldwmodel.a $(SCENE_BUILD)/scene/libscene.a

TEST_WAIT_lint :=
TEST_WAIT_model-tests := $(MODEL_BUILD)/libldwmodel.a
TEST_WAIT_model-smoke := $(MODEL_BUILD)/debug/libldwmodel.a
TEST_WAIT_scene-test := $(SCENE_BUILD)/scene/libscene.a
TEST_WAIT_accuracy-smoke := $(MODEL_BUILD)/debug/libldwmodel.a $(SCENE_BUILD)/scene/libscene.a
TEST_WAIT_unit-smoke :=
TEST_WAIT_unit-tests :=
TEST_WAIT_formal :=
TEST_WAIT_tb-test := $(MODEL_BUILD)/libldwmodel.a $(SCENE_BUILD)/scene/libscene.a
TEST_WAIT_four-state :=
TEST_WAIT_synth :=
TEST_WAIT_check-lpf := synth
TEST_WAIT_check-lpf-selftest := synth
TEST_WAIT_pack := synth
TEST_WAIT_check-iologic-selftest := pack
TEST_WAIT_mutation := synth
TEST_WAIT_check-reset-copies-selftest :=
TEST_WAIT_check-ebr-registers-selftest :=
TEST_WAIT_timing-paths-selftest :=
TEST_WAIT_region-usage-selftest :=
TEST_WAIT_region-keep-selftest :=
TEST_WAIT_check-pins-doc := pack
TEST_WAIT_check-pins-doc-selftest := pack
TEST_WAIT_check-io-budget :=
TEST_WAIT_check-io-budget-selftest :=
TEST_WAIT_unit-growth-selftest :=
TEST_WAIT_release-summary-selftest :=
TEST_WAIT_check-stamps :=
TEST_WAIT_check-stamps-selftest :=

test_before = $(if $(filter $(1),$(firstword $(2))),,$(firstword $(2)) $(call test_before,$(1),$(wordlist 2,$(words $(2)),$(2))))
test_wait = $(if $(filter undefined,$(origin TEST_WAIT_$(1))),$(TEST_SHARED) $(call test_before,$(1),$(TESTS)),$(TEST_WAIT_$(1)))

define test_step
$(TEST_LOGS)/$(1).rc: $(filter-out $(TESTS),$(call test_wait,$(1))) $(patsubst %,$(TEST_LOGS)/%.rc,$(filter $(TESTS),$(call test_wait,$(1))))
	@start=$$$$(date +%s); code=0; \
	for step in $(filter $(TESTS),$(call test_wait,$(1))); do \
	  test "$$$$(cut -d ' ' -f 1 $(TEST_LOGS)/$$$$step.rc)" = 0 || { echo "not run, because $$$$step failed" >> $(TEST_LOGS)/$(1).log; code=1; }; \
	done; \
	if [ $$$$code = 0 ]; then $(MAKE) --no-print-directory $(1) > $(TEST_LOGS)/$(1).log 2>&1; code=$$$$?; fi; \
	echo "$$$$code $$$$(($$$$(date +%s) - start))" > $$@.tmp; mv $$@.tmp $$@
endef
$(foreach step,$(TESTS),$(eval $(call test_step,$(step))))

# A step without a result file could not start, because a file that it waits
# for did not build. The build output of such files is in build.log.
test:
	@rm -rf $(TEST_LOGS); mkdir -p $(TEST_LOGS)
	@$(MAKE) --no-print-directory -k -j$(TEST_JOBS) $(TESTS:%=$(TEST_LOGS)/%.rc) > $(TEST_LOGS)/build.log 2>&1 & \
	steps=$$!; passed=0; failed=0; \
	for step in $(TESTS); do \
	  while [ ! -f $(TEST_LOGS)/$$step.rc ] && kill -0 $$steps 2> /dev/null; do sleep 1; done; \
	  if [ -f $(TEST_LOGS)/$$step.rc ]; then \
	    read code seconds < $(TEST_LOGS)/$$step.rc; \
	    echo "== $$step ($$seconds s)"; cat $(TEST_LOGS)/$$step.log; \
	  else \
	    code=1; echo "== $$step"; echo "not run, a file that it waits for did not build:"; \
	    grep -E "Error|error:" $(TEST_LOGS)/build.log | head -n 20; \
	  fi; \
	  if [ "$$code" = 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	wait; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# LINT
# The I/O cells clear asynchronously and the fabric synchronously, both from
# the same synchronised reset, so SYNCASYNCNET is expected. read_slang defines
# SYNTHESIS, so the units with simulation checks are read once more without
# it. The whole top cannot be, because the platform models use delays.
VERILATOR_LINT := --lint-only -Wall -Wno-SYNCASYNCNET --timing --timescale 1ns/1ps

lint:
	@mkdir -p $(BUILD)/lint
	verilator $(VERILATOR_LINT) --top-module $(TOP) -f $(RTL_LIST)
	yosys -q -l $(BUILD)/lint/slang.log -p "read_slang -Werror -f $(RTL_LIST) --top $(TOP)"
	yosys -q -l $(BUILD)/lint/slang_checks.log -p "read_slang -Werror --no-synthesis-define -f $(RTL_LIST) --top core_channel --top display_raster --top point_fifo"
	iverilog -g2012 -o /dev/null -s $(TOP) -f $(RTL_LIST)
	iverilog -g2012 -DSYNTHESIS -o /dev/null -s $(TOP) -f $(RTL_LIST)

# UNIT SMOKE TESTS
UNIT_SMOKE := camera_smoke host_smoke peak_smoke core_smoke fit display_smoke

unit-smoke:
	@mkdir -p $(BUILD)
	@for unit in $(UNIT_SMOKE); do \
	  echo "-- $$unit"; BUILD=$(abspath $(BUILD))/$$unit bash tb/$$unit/run.sh $(abspath $(BUILD))/$$unit > $(BUILD)/$$unit.log 2>&1 \
	    || { tail -n 20 $(BUILD)/$$unit.log; exit 1; }; \
	  tail -n 2 $(BUILD)/$$unit.log; \
	done

# RTL UNIT TESTS
unit-tests:
	bash tb/unit/run_all.sh $(BUILD)/utest

# FORMAL
formal:
	bash formal/vote_bank/run.sh $(BUILD)/formal/vote_bank

# FOUR-STATE RUN
four-state:
	bash tb/four_state/run.sh $(BUILD)/four_state $(RTL_LIST)

# STAMPS
# In a copy of the tree, each file that the RTL reads is changed in turn and
# must move the digest of the synthesis stamp and of a unit's out-of-context
# stamp, whose commands come from make -n.
.PHONY: check-stamps check-stamps-selftest

STAMP_LOGS := $(BUILD)/check_stamps

check-stamps:
	$(PYTHON) tools/check_stamps.py --unit fitter

# A table read from outside rtl/ must be named as missed, and a tree without a
# Makefile or a table name the check cannot follow must stop it.
stamp_case = ! $(PYTHON) tools/check_stamps.py $(1) > $(STAMP_LOGS)/$(2).txt \
  && grep -qF "$(3)" $(STAMP_LOGS)/$(2).txt || (cat $(STAMP_LOGS)/$(2).txt; false)

check-stamps-selftest:
	@mkdir -p $(STAMP_LOGS)
	$(call stamp_case,--add-entry tests/cases/stamps/outside_table.sv,outside_table,synthesis stamp: a change of tests/cases/stamps/outside_table.hex leaves)
	$(call stamp_case,--root tests/cases/stamps,no_makefile,cannot check the stamps: no Makefile in tests/cases/stamps)
	$(call stamp_case,--add-entry tests/cases/stamps/unresolved_name.sv,unresolved_name,cannot resolve 'table_path)

# SYNTHESIS
# LUT4 mapping only, so LUT counts compare directly with the unit budgets.
SYNTH_OPTIONS := -nowidelut

$(BUILD)/stamps/synth: FORCE
	@$(STAMP) $@ --file-list $(RTL_LIST) $(addprefix --file ,$(RTL_FILES)) --file flow/synth.tcl --option="top=$(TOP)" \
	  --option="$(SYNTH_OPTIONS)" --tool "yosys -V"

$(NETLIST): $(BUILD)/stamps/synth
	@mkdir -p $(@D)
	TOP=$(TOP) OUT=$(@D) SYNTH_OPTIONS="$(SYNTH_OPTIONS)" yosys -q -l $(@D)/synth.log -c flow/synth.tcl
	$(PYTHON) flow/check_synth_log.py $(@D)/synth.log
	$(PYTHON) flow/check_reset_copies.py --top $(TOP) $@
	$(PYTHON) flow/check_ebr_registers.py --top $(TOP) $@ --expect $(EBR_REGISTERED) $(addprefix --scope ,$(EBR_SCOPES))
	@cat $(@D)/utilisation.txt

synth: $(NETLIST)

# Every block RAM read in the core clock must use the output register of the
# EBR: 44 in each core channel and 8 in each point FIFO.
EBR_SCOPES     := u_front_core. u_rear_core. u_front_channel.u_fifo. u_rear_channel.u_fifo.
EBR_REGISTERED := 104

check-ebr-registers-selftest:
	! $(PYTHON) flow/check_ebr_registers.py tests/cases/netlist/ebr_noreg.json --scope u_front_core. --expect 2

# The core channels' reset copies must survive synthesis as separate registers.
check-reset-copies-selftest:
	! $(PYTHON) flow/check_reset_copies.py tests/cases/netlist/reset_copies_merged.json

timing-paths-selftest:
	$(PYTHON) flow/timing_paths.py --selftest tests/cases/timing

# CONSTRAINT CHECKS
check-lpf: $(NETLIST)
	$(PYTHON) tools/check_lpf.py --lpf $(LPF) --netlist $(NETLIST) --top $(TOP)

check-lpf-selftest: $(NETLIST)
	$(PYTHON) tools/check_lpf.py --lpf $(LPF) --netlist $(NETLIST) --top $(TOP) --selftest tests/cases/lpf

# The pin, bank, clock and reset tables of the documents against the LPF, the
# plans and the netlists. The global buffers appear only after packing.
PACKED := $(BUILD)/pack/$(TOP).json

check-pins-doc: $(PACKED)
	$(PYTHON) tools/check_pins_doc.py --netlist $(NETLIST) --packed $(PACKED) --top $(TOP)

check-pins-doc-selftest: $(PACKED)
	$(PYTHON) tools/check_pins_doc.py --netlist $(NETLIST) --packed $(PACKED) --top $(TOP) --selftest tests/cases/pins

# INTERFACE BUDGETS
# The camera, display and SPI budget tables of the interface document against
# the Trellis timing database of speed grades 7 and 8.
.PHONY: check-io-budget check-io-budget-selftest

check-io-budget:
	$(PYTHON) tools/io_budget.py --check doc/interface.rst

check-io-budget-selftest:
	$(PYTHON) tools/io_budget.py --check doc/interface.rst --selftest tests/cases/io_budget

# PACK
$(BUILD)/stamps/pack: $(NETLIST) FORCE
	@$(STAMP) $@ --file $(NETLIST) --file $(LPF) --file flow/check_iologic.py --option="$(DEVICE)" --tool "nextpnr-ecp5 --version"

$(BUILD)/pack/$(TOP).json: $(BUILD)/stamps/pack
	@mkdir -p $(@D)
	nextpnr-ecp5 $(DEVICE) --speed 8 --json $(NETLIST) --lpf $(LPF) --pack-only --write $@ -q -l $(@D)/nextpnr.log
	$(PYTHON) flow/check_iologic.py $@ > $(@D)/iologic.txt || (cat $(@D)/iologic.txt; false)
	@tail -n 1 $(@D)/iologic.txt

pack: $(BUILD)/pack/$(TOP).json

# Planted faults in copies of the packed netlist's I/O cells must each fail.
check-iologic-selftest: $(BUILD)/pack/$(TOP).json
	$(PYTHON) flow/check_iologic.py $< --selftest tests/cases/iologic

# PLACE AND ROUTE
# A run folder is named speed<grade>-seed<seed>, e.g. build/pnr/speed8-seed1.
PNR_CLOCKS  ?= clk_ref front_pclk rear_pclk clk_pix clk_core
PNR_THREADS ?= 2
PNR_OPTIONS := --placer static --threads $(PNR_THREADS) --pre-place flow/floorplan.py --pre-route flow/region_keep.py
run_speed = $(patsubst speed%,%,$(word 1,$(subst -, ,$(1))))
run_seed  = $(patsubst seed%,%,$(word 2,$(subst -, ,$(1))))

$(BUILD)/stamps/pnr-%: $(NETLIST) FORCE
	@$(STAMP) $@ --file $(NETLIST) --file $(LPF) --file flow/report_pnr.py --file flow/placement_dump.py --file flow/placement_png.py --file flow/floorplan.py \
	  --file flow/region_keep.py --file flow/region_usage.py \
	  --file flow/timing_paths.py --file $(CROSSINGS) --option="$(DEVICE)" --option="$(PNR_OPTIONS)" \
	  --option="$*" --option="$(PNR_CLOCKS)" --tool "nextpnr-ecp5 --version"

# The SDF, the clock pins and the detailed report feed flow/timing_paths.py,
# which writes paths.txt and fails the run on any crossing or hold fault.
$(BUILD)/pnr/%/report.txt: $(BUILD)/stamps/pnr-%
	@mkdir -p $(@D)
	rm -f $(@D)/report.json $(@D)/paths.txt $(@D)/region_keep.txt
	PLACEMENT_CSV=$(@D)/cells.csv CLOCKS_CSV=$(@D)/clocks.csv REGION_KEEP_TXT=$(@D)/region_keep.txt nextpnr-ecp5 $(DEVICE) --speed $(call run_speed,$*) --seed $(call run_seed,$*) \
	  $(PNR_OPTIONS) --json $(NETLIST) --lpf $(LPF) --report $(@D)/report.json --detailed-timing-report \
	  --sdf $(@D)/$(TOP).sdf --textcfg $(@D)/$(TOP).config --post-route flow/placement_dump.py -q -l $(@D)/nextpnr.log \
	  || ($(PYTHON) flow/placement_png.py $(@D)/cells.csv $(@D)/placement.png; \
	      $(PYTHON) flow/report_pnr.py --title "$* (nextpnr failed)" $(@D)/report.json > $(@D)/failed.txt; \
	      cat $(@D)/failed.txt; false)
	$(PYTHON) flow/placement_png.py $(@D)/cells.csv $(@D)/placement.png
	$(PYTHON) flow/timing_paths.py --title "$*" --sdf $(@D)/$(TOP).sdf --clocks $(@D)/clocks.csv \
	  --report $(@D)/report.json --crossings $(CROSSINGS) > $(@D)/paths.txt
	$(PYTHON) flow/report_pnr.py --title "$*" $(addprefix --require-clock ,$(PNR_CLOCKS)) $(@D)/report.json > $@.tmp
	@mv $@.tmp $@; cat $@

pnr: $(BUILD)/pnr/speed8-seed$(SEED)/report.txt

pnr7: $(BUILD)/pnr/speed7-seed$(SEED)/report.txt

# seeds routes every seed at speed 8 and seeds7 at speed 7. Every seed is
# reported, also when some fail. A grade passes when its committed seed and at
# least one other meet every clock, crossing and hold check.
.PHONY: seeds7 bit7

seeds:  SEED_SPEED := 8
seeds7: SEED_SPEED := 7
SEED_RUNS = $(foreach seed,$(SEED) $(filter-out $(SEED),$(SEEDS)),speed$(SEED_SPEED)-seed$(seed))

seeds seeds7: $(NETLIST)
	@mkdir -p $(BUILD)/pnr
	-$(MAKE) --no-print-directory -k -j$(SEED_JOBS) $(foreach run,$(SEED_RUNS),$(BUILD)/pnr/$(run)/report.txt) \
	  > $(BUILD)/pnr/$@.log 2>&1
	$(PYTHON) flow/report_seeds.py $(addprefix --require-clock ,$(PNR_CLOCKS)) \
	  $(foreach run,$(SEED_RUNS),$(BUILD)/pnr/$(run)) > $(BUILD)/pnr/$@.txt || (cat $(BUILD)/pnr/$@.txt; false)
	@cat $(BUILD)/pnr/$@.txt

# Use of each floorplan region on the committed seed
region-usage: $(BUILD)/pnr/speed8-seed$(SEED)/report.txt
	$(PYTHON) flow/region_usage.py $(BUILD)/pnr/speed8-seed$(SEED)/cells.csv --run "speed8-seed$(SEED)"

region-usage-selftest:
	$(PYTHON) flow/region_usage.py tests/cases/floorplan/front_cell_in_rear_half.csv 2>&1 \
	  | grep -q "is constrained to front_core but placed at (100,12)"

# flow/region_keep.py on a small design under the rear core's instance name:
# with one flip-flop moved a column out of its region after placement, the
# routed placement fails region_usage.py without the script and passes with it,
# and a flip-flop fed by the LUT beside it stops the script.
KEEP_BUILD := $(BUILD)/region_keep
keep_run = PLACEMENT_CSV=$(KEEP_BUILD)/$(1).csv nextpnr-ecp5 $(DEVICE) --json $(KEEP_BUILD)/keep_design.json \
  --pre-place flow/floorplan.py --pre-route tests/cases/floorplan/plant_stray.py $(2) \
  --post-route flow/placement_dump.py -q -l $(KEEP_BUILD)/$(1).log > $(KEEP_BUILD)/$(1).out

region-keep-selftest:
	@rm -rf $(KEEP_BUILD); mkdir -p $(KEEP_BUILD)
	yosys -q -p "read_slang tests/cases/floorplan/keep_design.v; synth_ecp5 -top keep_design -json $(KEEP_BUILD)/keep_design.json"
	$(call keep_run,planted,)
	grep -q "plant_stray: moved u_rear_core" $(KEEP_BUILD)/planted.out
	! $(PYTHON) flow/region_usage.py $(KEEP_BUILD)/planted.csv > $(KEEP_BUILD)/planted.txt 2>&1
	grep -q "is constrained to rear_core but placed at (62," $(KEEP_BUILD)/planted.txt
	$(call keep_run,kept,--pre-route flow/region_keep.py)
	grep -q "region_keep: moved 1 cells back into their regions" $(KEEP_BUILD)/kept.out
	$(PYTHON) flow/region_usage.py $(KEEP_BUILD)/kept.csv > $(KEEP_BUILD)/kept.txt
	! PLANT_PORT=DI $(call keep_run,tied,--pre-route flow/region_keep.py)
	grep -q "region_keep: u_rear_core.* cannot move alone: it takes its data from" $(KEEP_BUILD)/tied.out

# BITSTREAM
$(BUILD)/stamps/bit: $(BUILD)/pnr/speed8-seed$(SEED)/report.txt FORCE
	@$(STAMP) $@ --file $(BUILD)/pnr/speed8-seed$(SEED)/$(TOP).config --tool "ecppack --version"

$(BUILD)/bit/$(TOP).bit: $(BUILD)/stamps/bit
	@mkdir -p $(@D)
	ecppack --input $(BUILD)/pnr/speed8-seed$(SEED)/$(TOP).config --bit $@

bit: $(BUILD)/bit/$(TOP).bit

$(BUILD)/stamps/bit7: $(BUILD)/pnr/speed7-seed$(SEED)/report.txt FORCE
	@$(STAMP) $@ --file $(BUILD)/pnr/speed7-seed$(SEED)/$(TOP).config --tool "ecppack --version"

$(BUILD)/bit/$(TOP)-speed7.bit: $(BUILD)/stamps/bit7
	@mkdir -p $(@D)
	ecppack --input $(BUILD)/pnr/speed7-seed$(SEED)/$(TOP).config --bit $@

bit7: $(BUILD)/bit/$(TOP)-speed7.bit

# OUT-OF-CONTEXT UNIT
# make ooc UNIT=peak_engine FREQ=180 times one unit alone. A unit with
# several clocks keeps rtl/<folder>/<UNIT>.ooc.py next to its RTL, holding
# ctx.addClock("clk", MHz) lines, because nextpnr rejects an LPF that leaves
# the unit's ports unplaced.
OOC_DIR    = $(BUILD)/ooc/$(UNIT)
OOC_SPEED ?= 8
OOC_CLOCKS = $(wildcard rtl/*/$(UNIT).ooc.py)

# The static placer never settles the eleven EBR of a camera channel placed
# alone (RAM overlap stays at 36.4 %), so that unit takes the analytic
# placer. A run that exceeds OOC_TIMEOUT fails.
OOC_HEAP_UNITS := cam_channel
OOC_TIMEOUT    ?= 3600
OOC_OPTIONS     = $(if $(filter $(UNIT),$(OOC_HEAP_UNITS)),$(subst --placer static,--placer heap,$(PNR_OPTIONS)),$(PNR_OPTIONS))

$(BUILD)/stamps/ooc-synth-$(UNIT): FORCE
	@$(STAMP) $@ --file-list $(RTL_LIST) $(addprefix --file ,$(RTL_FILES)) --file flow/synth.tcl --option="top=$(UNIT)" \
	  --option="$(SYNTH_OPTIONS)" --tool "yosys -V"

$(OOC_DIR)/synth/$(UNIT).json: $(BUILD)/stamps/ooc-synth-$(UNIT)
	@mkdir -p $(@D)
	TOP=$(UNIT) OUT=$(@D) SYNTH_OPTIONS="$(SYNTH_OPTIONS)" yosys -q -l $(@D)/synth.log -c flow/synth.tcl
	$(PYTHON) flow/check_synth_log.py $(@D)/synth.log

$(BUILD)/stamps/ooc-pnr-$(UNIT)-speed$(OOC_SPEED): $(OOC_DIR)/synth/$(UNIT).json FORCE
	@$(STAMP) $@ --file $< $(addprefix --file ,$(OOC_CLOCKS)) --file flow/report_pnr.py \
	  --option="freq=$(FREQ)" --option="speed=$(OOC_SPEED)" --option="$(OOC_OPTIONS)" --option="timeout=$(OOC_TIMEOUT)" \
	  --tool "nextpnr-ecp5 --version"

$(OOC_DIR)/speed$(OOC_SPEED)/report.txt: $(BUILD)/stamps/ooc-pnr-$(UNIT)-speed$(OOC_SPEED)
	@mkdir -p $(@D)
	rm -f $(@D)/report.json $(@D)/failed.txt
	timeout $(OOC_TIMEOUT) nextpnr-ecp5 $(DEVICE) --speed $(OOC_SPEED) --seed $(SEED) $(OOC_OPTIONS) --out-of-context \
	  --json $(OOC_DIR)/synth/$(UNIT).json $(if $(FREQ),--freq $(FREQ)) $(addprefix --pre-pack ,$(OOC_CLOCKS)) \
	  --report $(@D)/report.json -q -l $(@D)/nextpnr.log \
	  || ($(PYTHON) flow/report_pnr.py --title "$(UNIT) out of context, speed $(OOC_SPEED) (nextpnr failed)" \
	      $(@D)/report.json > $(@D)/failed.txt; cat $(@D)/failed.txt; false)
	$(PYTHON) flow/report_pnr.py --title "$(UNIT) out of context, speed $(OOC_SPEED)" $(@D)/report.json > $@.tmp
	@mv $@.tmp $@; cat $@

# Every unit alone: core units at 180 MHz, pixel and display units at 100 MHz,
# units with two clocks from their .ooc.py files.
OOC_UNITS := cam_channel projection:180 vote_engine:180 peak_engine:180 fitter:180 core_channel:180 \
             host_unit display_unit

ooc-all: $(foreach unit,$(OOC_UNITS),ooc-$(word 1,$(subst :, ,$(unit))))
	@for unit in $(foreach unit,$(OOC_UNITS),$(word 1,$(subst :, ,$(unit)))); do \
	  cat $(BUILD)/ooc/$$unit/speed$(OOC_SPEED)/report.txt 2>/dev/null \
	  || cat $(BUILD)/ooc/$$unit/speed$(OOC_SPEED)/failed.txt 2>/dev/null \
	  || echo "$$unit: no report"; echo; done

define ooc_unit
ooc-$(word 1,$(subst :, ,$(1))):
	-@$$(MAKE) --no-print-directory ooc UNIT=$(word 1,$(subst :, ,$(1))) OOC_SPEED=$$(OOC_SPEED) \
	  $(if $(word 2,$(subst :, ,$(1))),FREQ=$(word 2,$(subst :, ,$(1)))) > /dev/null 2>&1
endef
$(foreach unit,$(OOC_UNITS),$(eval $(call ooc_unit,$(unit))))

ooc:
	@test -n "$(UNIT)" || (echo "ooc: set UNIT=<module>"; false)
	@test -n "$(FREQ)$(OOC_CLOCKS)" || (echo "ooc: set FREQ=<MHz> or add rtl/*/$(UNIT).ooc.py"; false)
	@$(MAKE) --no-print-directory $(OOC_DIR)/speed$(OOC_SPEED)/report.txt

# NETLIST SMOKE TEST
# The netlist simulator takes about 15 minutes to build, so this runs at a
# release and not in CI.
gate-smoke: $(NETLIST) $(MODEL_BUILD)/ldw_model
	bash tb/gate_smoke/run.sh $(BUILD)/gate_smoke $(NETLIST) $(MODEL_BUILD)/ldw_model

# PER-UNIT UTILISATION
# Cells are counted by unit in the netlist, and unit-usage checks the totals
# against the routed cells of the committed seed. UNIT_NETLIST and UNIT_RUN
# can name the results of another checkout, e.g. that of a release, which are
# then only read.
.PHONY: unit-growth unit-growth-selftest

UNIT_BASELINE := runs/baseline/unit-usage-release-1.0.csv
UNIT_NETLIST  ?= $(NETLIST)
UNIT_RUN      ?= $(BUILD)/pnr/speed8-seed$(SEED)
UNIT_CASES    := tests/cases/unit_usage
UNIT_LOGS     := $(BUILD)/unit_usage

unit-usage: $(UNIT_NETLIST) $(UNIT_RUN)/report.txt
	$(PYTHON) flow/unit_usage.py $(UNIT_NETLIST) --cells $(UNIT_RUN)/cells.csv

# No unit may grow by more than a tenth over release 1.0.
unit-growth: $(UNIT_NETLIST)
	$(PYTHON) flow/unit_usage.py $(UNIT_NETLIST) --baseline $(UNIT_BASELINE)

# The good case must pass and each bad case fail with its own message.
unit_case = ! $(PYTHON) flow/unit_usage.py $(UNIT_CASES)/$(1) > $(UNIT_LOGS)/$(2).txt \
  && grep -qF "$(3)" $(UNIT_LOGS)/$(2).txt || (cat $(UNIT_LOGS)/$(2).txt; false)

unit-growth-selftest:
	@mkdir -p $(UNIT_LOGS)
	$(PYTHON) flow/unit_usage.py $(UNIT_CASES)/good.json --baseline $(UNIT_CASES)/baseline.csv > $(UNIT_LOGS)/good.txt
	$(PYTHON) flow/unit_usage.py $(UNIT_CASES)/good.json --cells $(UNIT_CASES)/good_cells.csv > $(UNIT_LOGS)/good_cells.txt
	$(call unit_case,grown.json --baseline $(UNIT_CASES)/baseline.csv,grown,vote engine (front): EBR grows from 3 to 4)
	$(call unit_case,missing.json --baseline $(UNIT_CASES)/baseline.csv,missing,host unit: unit of the baseline not in this netlist)
	$(call unit_case,unattributed.json --baseline $(UNIT_CASES)/baseline.csv,unattributed,stray_LUT4_A (LUT4) cannot be attributed)
	$(call unit_case,good.json --cells $(UNIT_CASES)/cells_short.csv,cells_short,TRELLIS_COMB: 20 from the netlist)

# RELEASE
# Every full-size result of both grades from one netlist. The shared binaries
# are built first, then four chains run side by side, each step with a log of
# its own under $(BUILD)/release: the full-length runs; growth, seeds,
# bitstreams and use of both grades; CI, coverage, accuracy and the netlist
# smoke test; every unit alone at both grades. The full-length runs hold the
# longest step, the 720p rejoins, so the place and out-of-context chains run at
# a lower priority. The check chain keeps the normal one, because its
# scenarios have wall-clock limits.
# A step named in RELEASE_REPORTS reports and does not gate. It shows MISS when it ran to its end with figures
# below their goal, and FAIL when it did not run to its end.
.PHONY: release-tb-full release-tb-coverage release-summary-selftest

RELEASE_LOGS      := $(BUILD)/release
RELEASE_FIRST     := lint check-lpf check-lpf-selftest check-pins-doc check-pins-doc-selftest synth pack
RELEASE_LONG      := tb-full
RELEASE_PLACE     := unit-growth seeds bit region-usage unit-usage seeds7 bit7
RELEASE_CHECK     := test tb-coverage accuracy accuracy-second accuracy-third accuracy-fourth gate-smoke
RELEASE_UNITS     := ooc-speed8 ooc-speed7
RELEASE_REPORTS   := ooc-speed7
RELEASE_FULL_RUNS := 12
RELEASE_COVERAGE  := 90
RELEASE_NICE      := nice -n 10
release_step = ($(3) $(MAKE) --no-print-directory $(2) > $(RELEASE_LOGS)/$(1).log 2>&1; echo "$(1) $$?" >> $(RELEASE_LOGS)/status.txt)
release_chain = $(foreach step,$(1),$(call release_step,$(step),$(step),$(RELEASE_NICE));)

release-tb-full:
	@test $(words $(TB_FULL)) = $(RELEASE_FULL_RUNS) \
	  || (echo "FAIL: $(words $(TB_FULL)) full-length scenarios, not $(RELEASE_FULL_RUNS)"; false)
	$(MAKE) --no-print-directory tb-full TB_JOBS=$(RELEASE_FULL_RUNS)

release-tb-coverage:
	$(MAKE) --no-print-directory tb-coverage TB_JOBS=6
	$(TB_PYTHON) tb/top/coverage_report.py --list $(TB_RTL_LIST) --require $(RELEASE_COVERAGE) $(TB_BUILD)/coverage/lines.info \
	  > $(TB_BUILD)/coverage/required.txt || (tail -n 1 $(TB_BUILD)/coverage/required.txt; false)
	@tail -n 1 $(TB_BUILD)/coverage/required.txt

# Every unit alone at one grade against its goal in OOC_UNITS or its .ooc.py
# file. A unit routed to its end below the goal is a MISS, a unit without
# timing figures a FAIL. failed.txt is removed first, so none is left from an
# earlier run.
release-ooc-speed8 release-ooc-speed7: release-ooc-speed%:
	@mkdir -p $(BUILD)/ooc
	@missed=0; failed=0; \
	for unit in $(OOC_UNITS); do \
	  name=$${unit%%:*}; goal=$${unit#$$name}; folder=$(BUILD)/ooc/$$name/speed$*; \
	  rm -f $$folder/failed.txt; \
	  $(MAKE) --no-print-directory ooc UNIT=$$name OOC_SPEED=$* $${goal:+FREQ=$${goal#:}} \
	    > $(BUILD)/ooc/$$name-speed$*.log 2>&1 && result=PASS || result=FAIL; \
	  if [ $$result = PASS ]; then cat $$folder/report.txt; \
	  elif grep -q "^CLOCKS" $$folder/failed.txt 2> /dev/null; then result=MISS; missed=$$((missed + 1)); cat $$folder/failed.txt; \
	  else failed=$$((failed + 1)); tail -n 20 $(BUILD)/ooc/$$name-speed$*.log; fi; \
	  echo "$$name at speed $*: $$result"; echo; \
	done; \
	if [ $$failed != 0 ]; then echo "FAIL: $$failed of $(words $(OOC_UNITS)) units without timing figures at speed $*"; exit 1; fi; \
	if [ $$missed != 0 ]; then echo "MISS: $$missed of $(words $(OOC_UNITS)) units below their goal at speed $*"; exit 1; fi

release: $(RELEASE_FIRST)
	rm -rf $(RELEASE_LOGS)
	mkdir -p $(RELEASE_LOGS)
	$(MAKE) --no-print-directory tb-build $(TB_BUILD)/coverage/Vldw_top $(MODEL_BUILD)/ldw_model $(ACCURACY_BUILD)/accuracy
	( $(call release_step,tb-full,release-tb-full) ) & \
	( $(call release_chain,$(RELEASE_PLACE)) ) & \
	( $(call release_step,test,test TEST_JOBS=8 TB_JOBS=6); $(call release_step,tb-coverage,release-tb-coverage); \
	  $(call release_step,accuracy,accuracy); $(call release_step,accuracy-second,accuracy-second); \
	  $(call release_step,accuracy-third,accuracy-third); $(call release_step,accuracy-fourth,accuracy-fourth); \
	  $(call release_step,gate-smoke,gate-smoke) ) & \
	( $(call release_step,ooc-speed8,release-ooc-speed8,$(RELEASE_NICE)); \
	  $(call release_step,ooc-speed7,release-ooc-speed7,$(RELEASE_NICE)) ) & \
	wait
	$(PYTHON) flow/release_summary.py $(RELEASE_LOGS)/status.txt \
	  $(addprefix --step ,$(RELEASE_LONG) $(RELEASE_PLACE) $(RELEASE_CHECK) $(RELEASE_UNITS)) \
	  $(addprefix --reports-only ,$(RELEASE_REPORTS)) > $(RELEASE_LOGS)/summary.txt; \
	  status=$$?; cat $(RELEASE_LOGS)/summary.txt; exit $$status

release-summary-selftest:
	$(PYTHON) flow/release_summary.py --selftest tests/cases/release_summary \
	  --step tb-full --step seeds7 --step ooc-speed8 --step ooc-speed7 --reports-only ooc-speed7

# Removes this flow's results under $(BUILD), then builds them again.
rebuild-all:
	rm -rf $(BUILD)/stamps $(BUILD)/lint $(BUILD)/synth $(BUILD)/pack $(BUILD)/pnr $(BUILD)/bit $(BUILD)/ooc
	$(MAKE) --no-print-directory release

FORCE:
