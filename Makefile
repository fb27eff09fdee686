# Chuncheonite-FLL implementation flow

DESIGN   = fll_chip
BUILD   ?= build/$(DESIGN)
THREADS ?= 4
RTL     ?= $(sort $(wildcard rtl/*.v))
OPENROAD ?= openroad

# process kit
PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT      = $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF = $(PLATFORM)/lef/sg13g2_tech.lef
MACROS   = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
LEFS     = $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/sg13g2_io.lef $(PLATFORM)/lef/bondpad_70x70.lef \
           $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lef/$(m).lef)
SLOW_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
SLOW_MACRO_LIBS = $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
export PLATFORM TECH_LEF LEFS SLOW_LIBS SLOW_MACRO_LIBS BUILD THREADS

SDC_FILES = $(wildcard constraints/*.sdc constraints/*.tcl)
SYNTH_SDC = constraints/func.sdc
MODES     = func mbist scan_shift scan_capture

.PHONY: synth floorplan place ci-flow check-floorplan check-floorplan-bad early picture
synth: $(BUILD)/synth.v

include tools/tools.mk

# A stage reruns only when the content of its inputs changes: each stage depends on a sum of its
# inputs, which is rewritten only when it differs.
$(BUILD)/%.sum: FORCE
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
FORCE:

$(BUILD)/synth.sum: $(RTL) $(SDC_FILES) tools/synth.tcl tools/tools.mk

# floorplan, scan replacement and power grid
floorplan: $(BUILD)/grid.odb
$(BUILD)/floorplan.sum: $(BUILD)/synth.v $(SDC_FILES) flow/setup.tcl flow/floorplan.tcl flow/pads.tcl flow/macros.tcl
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sum
	$(call run_stage,flow/floorplan.tcl,floorplan)
$(BUILD)/scan.sum: $(BUILD)/floorplan.odb flow/setup.tcl flow/scan_insert.tcl
$(BUILD)/scan.odb: $(BUILD)/scan.sum
	$(call run_stage,flow/scan_insert.tcl,scan_insert)
$(BUILD)/grid.sum: $(BUILD)/scan.odb flow/setup.tcl flow/power_grid.tcl
$(BUILD)/grid.odb: $(BUILD)/grid.sum
	$(call run_stage,flow/power_grid.tcl,power_grid)

# global placement and scan stitching
$(BUILD)/global.sum: $(BUILD)/grid.odb $(SDC_FILES) flow/setup.tcl flow/global_place.tcl flow/scan_stitch.tcl
$(BUILD)/global.odb: $(BUILD)/global.sum
	$(call run_stage,flow/global_place.tcl,global_place)

# detailed placement and its timing in the functional and memory BIST modes
place: $(BUILD)/place.odb $(BUILD)/reports/place_func.rpt $(BUILD)/reports/place_mbist.rpt
$(BUILD)/place.sum: $(BUILD)/global.odb $(SDC_FILES) flow/setup.tcl flow/detail_place.tcl
$(BUILD)/place.odb: $(BUILD)/place.sum
	$(call run_stage,flow/detail_place.tcl,detail_place)
$(BUILD)/reports/place_%.rpt: $(BUILD)/place.odb flow/report_timing.tcl $(SDC_FILES)
	MODE=$* STAGE=place REPORT=$@ $(call run_stage,flow/report_timing.tcl,timing_place_$*)
	@grep -A20 "^Worst 500" $(BUILD)/logs/timing_place_$*.log

# CI: the flow through global placement, its constraints in every mode and the floorplan check
ci-flow: $(foreach mode,$(MODES),$(BUILD)/reports/constraints_$(mode).log)
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(BUILD)/global.def CHECK_GRID_ONLY=1
$(BUILD)/reports/constraints_%.log: $(BUILD)/global.odb flow/check_constraints.tcl $(SDC_FILES)
	MODE=$* STAGE=global $(PNR) flow/check_constraints.tcl > $@.new 2>&1 || (tail -20 $@.new; exit 1)
	@mv $@.new $@
	@tail -1 $@

# floorplan and scan check of the placed layout, and the same check on a layout spoiled on purpose
CHECK_DEF ?= $(BUILD)/place.def
CHECK_GRID_ONLY ?= 0
check-floorplan: $(CHECK_DEF)
	@mkdir -p $(BUILD)/logs
	CHECK_DEF=$(CHECK_DEF) CHECK_GRID_ONLY=$(CHECK_GRID_ONLY) $(PNR) flow/check_floorplan.tcl > $(BUILD)/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(MISS|Utilization|Die|Macros|Scan|Floorplan)" $(BUILD)/logs/check_floorplan.log; exit $$status
check-floorplan-bad: $(CHECK_DEF)
	CHECK_DEF=$(CHECK_DEF) BAD_DEF=$(BUILD)/bad_keepout.def $(PNR) flow/spoil_keepout.tcl > $(BUILD)/logs/spoil.log 2>&1
	! $(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(BUILD)/bad_keepout.def
	@echo "The check failed on a cell moved into the keep-out, as it must."

# sign-off's early checks of the constraints on the placed layout
EARLY_DEF ?= $(BUILD)/place.def
early: $(EARLY_DEF)
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(EARLY_DEF) --out build/signoff-early

# picture of the placed layout
PICTURE_DEF ?= $(BUILD)/place.def
picture: $(PICTURE_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_DEF) PICTURE=$(BUILD)/$(notdir $(basename $(PICTURE_DEF))).png \
	  $(OPENROAD) -threads $(THREADS) -exit flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1 || (tail -20 $(BUILD)/logs/picture.log; exit 1)

# reference model: its own checks, the bank map, and the bank-map check failing on a planted map
.PHONY: model-check
model-check:
	python3 model/selftest.py
	python3 model/check_banks.py
	! python3 model/check_banks.py --plant-parity-map > $(BUILD)/logs/bank_map_planted.log 2>&1
	@echo "The bank-map check failed on the plain parity map, as it must."

# sign-off of the function: sources, bench and mutants
.PHONY: signoff-function
signoff-function:
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench,mutants --out build/signoff-function

# CI: model, function, the flow through global placement, equivalence, early sign-off, floorplan check
.PHONY: ci
ci:
	@mkdir -p $(BUILD)/logs
	$(MAKE) --no-print-directory model-check
	$(MAKE) --no-print-directory signoff-function
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory early EARLY_DEF=$(BUILD)/global.def
	$(MAKE) --no-print-directory check-floorplan-bad CHECK_DEF=$(BUILD)/global.def CHECK_GRID_ONLY=1
