# Chuncheonite-FLL implementation flow

# the released part, revision B of the 64-channel one; CONFIG=fll_chip64_eco1 builds the release 2.2
# part (metal-only ECO 1 on the release 2.1 layout), CONFIG=fll_chip64 that release 2.1 layout, and
# CONFIG=fll_chip the 48-channel part
CONFIG  ?= fll_chip64b
DESIGN   = $(CONFIG)
BUILD   ?= build/$(DESIGN)
THREADS ?= 4
RTL     ?= $(sort $(wildcard $(SOURCE_DIR)rtl/*.v))
OPENROAD ?= openroad

# process kit
PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT      = $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF = $(PLATFORM)/lef/sg13g2_tech.lef
MACROS   = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
LEFS     = $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/sg13g2_io.lef $(PLATFORM)/lef/bondpad_70x70.lef \
           $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lef/$(m).lef)
# Timing views as sign-off takes them: the platform's copy of the standard cells' Liberty, each
# memory's from the platform where it has one and from the kit otherwise, and the kit's pad views
LIBS = $(PLATFORM)/lib
macro_libs = $(foreach m,$(MACROS),$(firstword $(wildcard $(LIBS)/$(m)_$(1).lib $(KIT)/sg13g2_sram/lib/$(m)_$(1).lib)))
SLOW_LIBS = $(LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
SLOW_MACRO_LIBS = $(call macro_libs,slow_1p08V_125C)
FAST_LIBS = $(LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
            $(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
FAST_MACRO_LIBS = $(call macro_libs,fast_1p32V_m55C)
TYP_LIBS = $(LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib \
           $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
TYP_MACRO_LIBS = $(call macro_libs,typ_1p20V_25C)
GDS_FILES = $(PLATFORM)/gds/sg13g2_stdcell.gds $(PLATFORM)/gds/sg13g2_io.gds $(PLATFORM)/gds/bondpad_70x70.gds \
            $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/gds/$(m).gds)
export PLATFORM TECH_LEF LEFS SLOW_LIBS SLOW_MACRO_LIBS FAST_LIBS FAST_MACRO_LIBS TYP_LIBS TYP_MACRO_LIBS GDS_FILES \
       BUILD THREADS CONFIG

# configuration: the design file that its sign-off file names gives the defines, and the layout
# scripts read its settings
DESIGN_FILE := $(shell sed -n 's/^design *= *"\(.*\)"/\1/p' signoff/$(CONFIG).toml)
DEFINES := $(shell python3 -c 'import json, sys; print(" ".join(f"{name}={value}" for name, value in \
             json.load(open(sys.argv[1]))["defines"].items()))' $(DESIGN_FILE))
CHANNELS = $(patsubst NUM_CHANNELS=%,%,$(filter NUM_CHANNELS=%,$(DEFINES)))
ifeq ($(CHANNELS),)
$(error no channel count for configuration $(CONFIG): signoff/$(CONFIG).toml, design file '$(DESIGN_FILE)')
endif
LAYOUT_SETTINGS = flow/config/$(CONFIG).tcl
# A metal-only ECO names the configuration whose final layout it changes, its script and its
# patches; it builds no layout of its own before that script.
ECO_BASE := $(shell sed -n 's/^set eco_base *\([A-Za-z0-9_]*\).*/\1/p' $(LAYOUT_SETTINGS))
ECO_SCRIPT := $(shell sed -n 's/^set eco_script *\([^ ]*\).*/\1/p' $(LAYOUT_SETTINGS))
ECO_PATCHES := $(shell sed -n 's/^set eco_patches *"\(.*\)".*/\1/p' $(LAYOUT_SETTINGS))
ECO_BASE_BUILD = build/$(ECO_BASE)
# A released configuration builds from the frozen copy of its release's RTL, model and bench that its
# layout settings name (source_root), so that its layout rebuilds byte for byte; an ECO patches a
# copy of its base's. The others build from the project's own folders.
SOURCE_ROOT := $(shell sed -n 's/^set source_root *\([^ ]*\).*/\1/p' $(LAYOUT_SETTINGS) \
                 $(if $(ECO_BASE),flow/config/$(ECO_BASE).tcl))
SOURCE_DIR = $(if $(SOURCE_ROOT),$(SOURCE_ROOT)/)
ECO_SRC = $(BUILD)/src
ifneq ($(ECO_BASE),)
RTL = $(patsubst $(SOURCE_DIR)%,$(ECO_SRC)/%,$(sort $(wildcard $(SOURCE_DIR)rtl/*.v)))
endif
# Folders of checks outside the build folder carry the configuration's name, but for fll_chip.
CHECK_SUFFIX = $(if $(filter fll_chip,$(CONFIG)),,-$(CONFIG))

# A released configuration times its modes with the mode files it was released with, kept beside its
# frozen sources; the files that they source stay in constraints/.
MODE_CONSTRAINTS = $(if $(wildcard $(SOURCE_DIR)constraints/func.sdc),$(SOURCE_DIR)constraints,constraints)
SDC_FILES = $(wildcard $(MODE_CONSTRAINTS)/*.sdc constraints/*.tcl)
SYNTH_SDC = $(MODE_CONSTRAINTS)/func.sdc
export MODE_CONSTRAINTS
MODES     = func mbist scan_shift scan_capture

.PHONY: synth floorplan place ci-flow check-floorplan check-floorplan-bad early picture
synth: $(BUILD)/synth.v

include tools/tools.mk
include tools/own_checks.mk
include tools/mutants.mk
include atpg/atpg.mk
include atpg/selftest.mk
include tb/function64.mk

# A stage reruns only when the content of its inputs changes: each stage depends on a sum of its
# inputs, which is rewritten only when it differs. Every stage reads the timing views.
LIB_FILES = $(SLOW_LIBS) $(SLOW_MACRO_LIBS) $(FAST_LIBS) $(FAST_MACRO_LIBS)
$(BUILD)/%.sum: $(LIB_FILES) FORCE
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
FORCE:

$(BUILD)/synth.sum: $(RTL) $(SDC_FILES) tools/synth.tcl tools/tools.mk $(BUILD)/defines.txt

# the configuration's defines, rewritten only when they change
$(BUILD)/defines.txt: FORCE
	@mkdir -p $(BUILD)
	@echo $(DEFINES) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Run-time copies of the memories' LEF for the layout stages. The kit gives each input's gate area
# on Metal3, where the macro's own wiring reaches the gate, so the router's antenna check leaves the
# Metal2 wire below out, while sign-off counts it. Without the layer the router counts it too.
ANTENNA_LEFS = $(foreach m,$(MACROS),$(BUILD)/lef/$(m).lef)
$(BUILD)/lef/%.lef: $(KIT)/sg13g2_sram/lef/%.lef
	@mkdir -p $(@D)
	sed -E 's/(ANTENNAGATEAREA [0-9.]+) LAYER [A-Za-z0-9]+ ;/\1 ;/' $< > $@
LAYOUT_LEFS = $(filter-out $(KIT)/sg13g2_sram/lef/%,$(LEFS)) $(ANTENNA_LEFS)

# floorplan, scan replacement and power grid
floorplan: $(BUILD)/grid.odb
$(BUILD)/floorplan.sum: $(BUILD)/synth.v $(SDC_FILES) flow/setup.tcl flow/floorplan.tcl flow/pads.tcl flow/macros.tcl \
                        flow/observe.tcl $(LAYOUT_SETTINGS) $(ANTENNA_LEFS)
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sum
	LEFS="$(LAYOUT_LEFS)" $(call run_stage,flow/floorplan.tcl,floorplan)
$(BUILD)/scan.sum: $(BUILD)/floorplan.odb flow/setup.tcl flow/scan_insert.tcl
$(BUILD)/scan.odb: $(BUILD)/scan.sum
	$(call run_stage,flow/scan_insert.tcl,scan_insert)
$(BUILD)/grid.sum: $(BUILD)/scan.odb flow/setup.tcl flow/power_grid.tcl $(LAYOUT_SETTINGS)
$(BUILD)/grid.odb: $(BUILD)/grid.sum
	$(call run_stage,flow/power_grid.tcl,power_grid)

# global placement and scan stitching
$(BUILD)/global.sum: $(BUILD)/grid.odb $(SDC_FILES) flow/setup.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/spare_cells.tcl \
                     flow/observe.tcl $(LAYOUT_SETTINGS)
$(BUILD)/global.odb: $(BUILD)/global.sum
	$(call run_stage,flow/global_place.tcl,global_place)

# detailed placement
place: $(BUILD)/place.odb $(BUILD)/reports/place_func.rpt $(BUILD)/reports/place_mbist.rpt
$(BUILD)/place.sum: $(BUILD)/global.odb $(SDC_FILES) flow/setup.tcl flow/detail_place.tcl flow/observe.tcl $(LAYOUT_SETTINGS)
$(BUILD)/place.odb: $(BUILD)/place.sum
	$(call run_stage,flow/detail_place.tcl,detail_place)

# clock trees and their repairs
.PHONY: cts route eco final gds signoff handoff check-keepout check-keepout-bad
cts: $(BUILD)/cts.odb $(BUILD)/reports/cts_func.rpt
$(BUILD)/cts.sum: $(BUILD)/place.odb $(SDC_FILES) flow/setup.tcl flow/clock.tcl flow/observe.tcl $(LAYOUT_SETTINGS)
$(BUILD)/cts.odb: $(BUILD)/cts.sum
	$(call run_stage,flow/clock.tcl,clock)

# global route with antenna repair, then fillers and detailed route
$(BUILD)/grt.sum: $(BUILD)/cts.odb $(SDC_FILES) flow/setup.tcl flow/global_route.tcl flow/observe.tcl $(LAYOUT_SETTINGS)
$(BUILD)/grt.odb: $(BUILD)/grt.sum
	$(call run_stage,flow/global_route.tcl,global_route)
	@grep -E "GRT-0096|overflow|GRT-0012|ANT-" $(BUILD)/logs/global_route.log | tail -8 || true
route: $(BUILD)/route.odb $(BUILD)/reports/route_func.rpt
$(BUILD)/route.sum: $(BUILD)/grt.odb $(SDC_FILES) flow/setup.tcl flow/detail_route.tcl
$(BUILD)/route.odb: $(BUILD)/route.sum
	$(call run_stage,flow/detail_route.tcl,detail_route)

# ECO on the routed layout, then the final database
eco: $(BUILD)/eco.odb $(BUILD)/reports/eco_func.rpt
$(BUILD)/eco.sum: $(BUILD)/route.odb $(SDC_FILES) flow/setup.tcl flow/eco.tcl flow/observe.tcl $(LAYOUT_SETTINGS)
$(BUILD)/eco.odb: $(BUILD)/eco.sum
	$(call run_stage,flow/eco.tcl,eco)
ifeq ($(ECO_BASE),)
$(BUILD)/final.sum: $(BUILD)/eco.odb flow/setup.tcl flow/final.tcl
$(BUILD)/final.odb $(BUILD)/final.def: $(BUILD)/final.sum
	$(call run_stage,flow/final.tcl,final)
else
# The ECO's final database is the base's final one with the ECO script applied. The base is made
# by its own configuration's flow, which redoes nothing whose inputs are unchanged.
.PHONY: eco-base
eco-base:
	$(MAKE) --no-print-directory final CONFIG=$(ECO_BASE) BUILD=$(ECO_BASE_BUILD)
$(ECO_BASE_BUILD)/final.odb: eco-base
$(BUILD)/final.sum: $(ECO_BASE_BUILD)/final.odb $(ECO_SCRIPT) flow/setup.tcl $(LAYOUT_SETTINGS)
$(BUILD)/final.odb $(BUILD)/final.def: $(BUILD)/final.sum
	ECO_BASE=$(ECO_BASE_BUILD) $(call run_stage,$(ECO_SCRIPT),eco)
	@grep "^ECO" $(BUILD)/logs/eco.log

# The patched copy of the RTL, model and bench, made afresh whenever a source or a patch changes
ECO_SOURCES = $(sort $(wildcard $(addprefix $(SOURCE_DIR),rtl/*.v model/*.py tb/*.sv tb/*.py tb/models/*.v)))
$(ECO_SRC)/patched: $(ECO_SOURCES) $(ECO_PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(SOURCE_DIR)rtl $(SOURCE_DIR)model $(SOURCE_DIR)tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@
$(RTL): $(ECO_SRC)/patched
.PHONY: eco-sources
eco-sources: $(ECO_SRC)/patched

# The ECO script on a clock leaf that is full already, the CTRL registers' own, must stop before it
# routes, with the load count that passes the limit.
ECO_FULL_LEAF = $(BUILD)-full-leaf
.PHONY: eco-full-leaf-bad
eco-full-leaf-bad: $(ECO_BASE_BUILD)/final.odb
	rm -rf $(ECO_FULL_LEAF)
	mkdir -p $(ECO_FULL_LEAF)/logs $(ECO_FULL_LEAF)/reports
	! ECO_BASE=$(ECO_BASE_BUILD) BUILD=$(ECO_FULL_LEAF) ECO1_CLOCK_OF='u_core.u_spi_regs.ctrl_intake_en$$_DFFE_PN0P_' \
	  $(PNR) $(ECO_SCRIPT) > $(ECO_FULL_LEAF)/logs/eco.log 2>&1
	grep "^ECO1: tap core clock leaf\|^ECO1: FAIL" $(ECO_FULL_LEAF)/logs/eco.log
	grep -q "^ECO1: FAIL, .* would drive 9 loads, over the limit of 8" $(ECO_FULL_LEAF)/logs/eco.log
	test ! -e $(ECO_FULL_LEAF)/final.odb
	@echo "The ECO script stopped on a full clock leaf before routing, as it must."

# Layer-by-layer comparison of the base's GDS and the ECO's, for the list of changed mask layers
.PHONY: gds-layers
gds-layers: $(ECO_BASE_BUILD)/final.gds $(BUILD)/final.gds
	$(PYTHON_EXE) -B flow/gds_layers.py $^ > $(BUILD)/reports/gds_layers.txt; status=$$?; \
	  tail -1 $(BUILD)/reports/gds_layers.txt; exit $$status
endif

# The layout tool's database can't be read by OpenROAD, so sign-off gets one written from the DEF.
$(BUILD)/final_or.odb: $(BUILD)/final.def flow/export_openroad.tcl
	$(OPENROAD) -exit flow/export_openroad.tcl > $(BUILD)/logs/export_openroad.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/export_openroad.log; exit 1)

# timing of a stage in one mode, at both corners
define stage_timing
$$(BUILD)/reports/$(1)_%.rpt: $$(BUILD)/$(1).odb flow/report_timing.tcl flow/setup.tcl $$(SDC_FILES)
	MODE=$$* STAGE=$(1) REPORT=$$@ $$(call run_stage,flow/report_timing.tcl,timing_$(1)_$$*)
	@grep -A16 "^Worst 500" $$(BUILD)/logs/timing_$(1)_$$*.log
	@grep -E "^(Timing|Cells)" $$(BUILD)/logs/timing_$(1)_$$*.log
endef
$(foreach stage,place cts grt route eco final,$(eval $(call stage_timing,$(stage))))

# GDS: the layouts of cells, pads and macros merged in, then the seal ring and the fill, and the
# keep-out checked on the result
KLAYOUT_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
# An ECO's final layout comes with the synthesis of its patched copy, which sign-off compares it with,
# and a released layout with the check of its hashes (below).
RELEASE_HASHES = $(wildcard frozen/hashes/$(CONFIG).sha256)
final: $(BUILD)/final.gds $(BUILD)/final_or.odb $(BUILD)/reports/final_func.rpt $(if $(ECO_BASE),$(BUILD)/synth.v) \
       $(if $(RELEASE_HASHES),release-hashes)
gds: $(BUILD)/final.gds

# A released layout rebuilds byte for byte: its final DEF and netlist must have the hashes recorded
# at its release, or the build fails. The bad-input run gives the check a copy of the DEF with one
# cell moved by one site.
.PHONY: release-hashes release-hashes-bad
release-hashes: $(BUILD)/final.def $(BUILD)/final.v
	cd $(BUILD) && sha256sum --check $(abspath $(RELEASE_HASHES))
release-hashes-bad: $(BUILD)/final.def $(BUILD)/final.v
	rm -rf $(BUILD)/hashes-bad
	mkdir -p $(BUILD)/hashes-bad
	cp $(BUILD)/final.v $(BUILD)/hashes-bad/final.v
	awk '!moved && / PLACED \( [0-9]+ [0-9]+ \) N ;$$/ { $$(NF-4) += 480; moved = 1 } { print }' \
	  $(BUILD)/final.def > $(BUILD)/hashes-bad/final.def
	! cmp -s $(BUILD)/final.def $(BUILD)/hashes-bad/final.def || { echo "no cell was moved"; exit 1; }
	! (cd $(BUILD)/hashes-bad && sha256sum --check $(abspath $(RELEASE_HASHES)))
	@echo "The hash check failed on a final DEF with one cell moved, as it must."
FILL_WIRE_CLEARANCE := $(shell sed -n 's/^set fill_wire_clearance *\([0-9.]*\).*/\1/p' $(LAYOUT_SETTINGS))
$(BUILD)/gds.sum: $(BUILD)/final.def flow/gds_merge.py flow/metal_fill.py flow/keepout.py flow/check_keepout.py flow/check_sealring.py \
                  $(LAYOUT_SETTINGS)
$(BUILD)/final.gds: $(BUILD)/gds.sum
	$(PYTHON_EXE) flow/gds_merge.py $(BUILD)/final.def $(BUILD)/merged.gds > $(BUILD)/logs/gds_merge.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/gds_merge.log; exit 1)
	@# The kit's seal-ring script draws its width along y and its height along x, so the die's
	@# sides go in the other way round; the check after it holds the ring to the die.
	size=$$(grep -m1 "^DIEAREA" $(BUILD)/final.def | awk '{print $$7 / 1000, $$8 / 1000}'); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_KIT) klayout -n sg13g2 -zz -r $(KLAYOUT_KIT)/tech/scripts/sealring.py \
	  -rd width=$${size#* } -rd height=$${size% *} -rd input=$(BUILD)/merged.gds -rd output=$(BUILD)/sealed.gds \
	  > $(BUILD)/logs/sealring.log 2>&1 || (tail -20 $(BUILD)/logs/sealring.log; exit 1)
	$(PYTHON_EXE) flow/check_sealring.py $(BUILD)/sealed.gds $(BUILD)/final.def
	FILL_WIRE_CLEARANCE=$(FILL_WIRE_CLEARANCE) \
	  $(PYTHON_EXE) flow/metal_fill.py $(BUILD)/sealed.gds $(BUILD)/final.def $(BUILD)/filled.gds > $(BUILD)/logs/fill.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/fill.log; exit 1)
	@tail -10 $(BUILD)/logs/fill.log
	$(PYTHON_EXE) flow/check_keepout.py $(BUILD)/filled.gds $(BUILD)/final.def
	mv $(BUILD)/filled.gds $@

# keep-out check of the final GDS, and the same check on a copy with one shape put into the square
check-keepout: $(BUILD)/final.gds
	$(PYTHON_EXE) flow/check_keepout.py $< $(BUILD)/final.def
check-keepout-bad: $(BUILD)/final.gds
	$(PYTHON_EXE) flow/spoil_keepout_gds.py $< $(BUILD)/final.def $(BUILD)/bad_keepout.gds
	! $(PYTHON_EXE) flow/check_keepout.py $(BUILD)/bad_keepout.gds $(BUILD)/final.def
	@echo "The check failed on a shape put into the keep-out, as it must."

# Sign-off from a clean build and its hand-off views, then the project's own checks on the final
# netlist, DEF and GDS, each with its bad-input run, and the IR report. OWN_CHECKS names their make
# targets. The mutant runs answer the surviving mutants of sign-off's run at 48 channels, so only
# fll_chip runs them; the proof answers the survivor of every configuration.
MUTANT_CHECKS = $(if $(CHECK_SUFFIX),,mutant-runs) mutant-proof mutant-proof-bad
OWN_CHECKS ?= own-checks own-checks-bad check-floorplan check-floorplan-bad check-keepout check-keepout-bad \
              pad-antenna pad-antenna-bad $(MUTANT_CHECKS) \
              equivalence-synth equivalence-final equivalence-final-bad grid-current grid-current-bad \
              fill-timing fill-timing-bad ir-report $(OBSERVE_CHECKS) $(if $(ECO_BASE),eco-full-leaf-bad) \
              $(if $(RELEASE_HASHES),release-hashes release-hashes-bad)
SIGNOFF_THREADS ?= 8
# SIGNOFF_FLAGS=--record rewrites runs/signoff.csv from the run's figures. Sign-off refuses it
# together with --release, so the release bars run afterwards on the same build (signoff-release).
SIGNOFF_FLAGS ?=
# An ECO configuration first rebuilds and signs off its base, then applies the ECO to that layout.
# A respin first rebuilds the released layout that its [frozen] table compares pins and outline
# with (frozen_base in its layout settings), whose hashes that build checks.
FROZEN_BASE := $(shell sed -n 's/^set frozen_base *\([A-Za-z0-9_]*\).*/\1/p' $(LAYOUT_SETTINGS))
signoff:
	$(if $(ECO_BASE),$(MAKE) --no-print-directory signoff CONFIG=$(ECO_BASE) BUILD=$(ECO_BASE_BUILD) OWN_CHECKS= \
	  SIGNOFF_FLAGS=$(SIGNOFF_FLAGS) || exit 1)
	$(if $(FROZEN_BASE),$(MAKE) --no-print-directory final CONFIG=$(FROZEN_BASE) BUILD=build/$(FROZEN_BASE) \
	  THREADS=$(SIGNOFF_THREADS) || exit 1)
	rm -rf $(BUILD) build/signoff/$(DESIGN)
	$(MAKE) --no-print-directory gds final THREADS=$(SIGNOFF_THREADS)
	$(MAKE) --no-print-directory handoff THREADS=$(SIGNOFF_THREADS)
	status=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_THREADS) --out build/signoff/$(DESIGN) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check OWN_NETLIST=$(BUILD)/final.v CHECK_DEF=$(BUILD)/final.def \
	    SIGNOFF_OUT=build/signoff/$(DESIGN) || { echo "OWN CHECK FAILED: $$check"; status=1; }; \
	done; \
	exit $$status

# Observation trees on the macros' inputs, where the configuration's layout settings have them: the
# final netlist, and a copy with one tap moved back upstream of the hold padding at its pin
OBSERVE = $(shell sed -n 's/^set observe_macro_inputs *\([01]\).*/\1/p' $(LAYOUT_SETTINGS) \
            $(if $(ECO_BASE),flow/config/$(ECO_BASE).tcl))
OBSERVE_CHECKS = $(if $(filter 1,$(OBSERVE)),observe-taps observe-taps-bad)
.PHONY: observe-taps observe-taps-bad
observe-taps: $(OWN_NETLIST)
	@mkdir -p $(OWN_BUILD)
	python3 -B signoff/own/observation_taps.py $(OWN_NETLIST) > $(OWN_BUILD)/observe_taps.log; status=$$?; \
	  cat $(OWN_BUILD)/observe_taps.log; test $$status -eq 0 && grep -q "^Observation taps: PASS$$" $(OWN_BUILD)/observe_taps.log
observe-taps-bad: $(OWN_NETLIST)
	@mkdir -p $(OWN_BUILD)
	python3 -B signoff/own/spoil_observation_taps.py $(OWN_NETLIST) $(OWN_BUILD)/observe_upstream.v
	python3 -B signoff/own/observation_taps.py $(OWN_BUILD)/observe_upstream.v > $(OWN_BUILD)/observe_upstream.log; \
	  test $$? -eq 1 && grep "^MISS" $(OWN_BUILD)/observe_upstream.log \
	  && grep -q "^Observation taps: FAIL$$" $(OWN_BUILD)/observe_upstream.log
	@echo "The observation check failed on a tap moved upstream of the hold padding at its pin, as it must."

# levels of the core clock tree per kind of sink, and where each observation gate hangs in it
CLOCK_DB ?= $(BUILD)/cts.odb
.PHONY: clock-levels
clock-levels: $(CLOCK_DB)
	CLOCK_DB=$(CLOCK_DB) $(PNR) flow/clock_levels.tcl > $(BUILD)/logs/clock_levels.log 2>&1; status=$$?; \
	  grep -v "^\[" $(BUILD)/logs/clock_levels.log; exit $$status

# the one-cycle path from mbist to the macros' BIST enables on the final layout, for every configuration
.PHONY: bist-enable-timing
bist-enable-timing: $(BUILD)/final.odb flow/bist_enable_timing.tcl constraints/bist_enables.tcl
	CHANNELS=$(CHANNELS) $(PNR) flow/bist_enable_timing.tcl > $(BUILD)/logs/bist_enable_timing.log 2>&1; status=$$?; \
	  grep -E "^(BIST enable|  *u_core|u_core|Error)" $(BUILD)/logs/bist_enable_timing.log; exit $$status

# power of the observation trees at full-rate macro access, for the macro-power addition of the IR run
.PHONY: observe-power
observe-power: $(BUILD)/final.def flow/observe_power.tcl
	$(PNR) flow/observe_power.tcl > $(BUILD)/logs/observe_power.log 2>&1; status=$$?; \
	  grep -E "^(Observation power|Error)" $(BUILD)/logs/observe_power.log; test $$status -eq 0

# The 48-channel layout rebuilt into a folder of its own, whose final DEF and netlist must equal the
# released build's byte for byte
RECHECK ?= build/fll_chip-recheck
.PHONY: recheck-release
recheck-release:
	rm -rf $(RECHECK)
	$(MAKE) --no-print-directory final CONFIG=fll_chip BUILD=$(RECHECK) THREADS=$(SIGNOFF_THREADS)
	cmp build/fll_chip/final.def $(RECHECK)/final.def
	cmp build/fll_chip/final.v $(RECHECK)/final.v
	@echo "The rebuilt final DEF and netlist equal those of build/fll_chip byte for byte."

# Sign-off with the release bars on the build that make signoff has just made
.PHONY: signoff-release
signoff-release:
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_THREADS) --release --out build/signoff/$(DESIGN)-release

# The kit's extra DRC rules over the whole final GDS, which sign-off leaves out of a release of this
# size. The run takes over an hour on two threads and keeps its own folder.
.PHONY: drc-extra-rules
drc-extra-rules:
	signoff run signoff/$(DESIGN)_extra_rules.toml --only drc -j 2 --out build/signoff/$(DESIGN)-extra_rules

# Antenna ratios of the nets at the output pads' core-side inputs and at the bond pads, which
# sign-off's antenna check leaves out for want of gate areas in the pads' LEF
PAD_ANTENNA = $(PYTHON_EXE) -B signoff/own/pad_antenna.py --lef $(TECH_LEF) $(LEFS) \
              --gds $(PLATFORM)/gds/sg13g2_io.gds $(PLATFORM)/gds/bondpad_70x70.gds \
              --cdl $(KIT)/sg13g2_io/cdl/sg13g2_io.cdl \
              --rules $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
.PHONY: pad-antenna pad-antenna-bad
pad-antenna:
	@mkdir -p $(OWN_BUILD)
	$(PAD_ANTENNA) $(OWN_DEF) --report $(OWN_BUILD)/pad_antenna_nets.txt > $(OWN_BUILD)/pad_antenna.log; \
	  status=$$?; cat $(OWN_BUILD)/pad_antenna.log; test $$status -eq 0 && grep -q "^Pad antenna: PASS$$" $(OWN_BUILD)/pad_antenna.log

# Only a miss counts (exit 1 with a MISS line), since a file that can't be read also fails.
pad-antenna-bad:
	@mkdir -p $(OWN_BUILD)
	python3 -B signoff/own/spoil_pad_antenna.py $(OWN_DEF) $(OWN_BUILD)/pad_antenna_long.def
	$(PAD_ANTENNA) $(OWN_BUILD)/pad_antenna_long.def > $(OWN_BUILD)/pad_antenna_long.log; \
	  test $$? -eq 1 && grep "^MISS" $(OWN_BUILD)/pad_antenna_long.log && grep -q "^Pad antenna: FAIL$$" $(OWN_BUILD)/pad_antenna_long.log
	$(PAD_ANTENNA) $(OWN_DEF) --gate-area sg13g2_IOPadOut16mA/c2p=0.01 > $(OWN_BUILD)/pad_antenna_gate.log; \
	  test $$? -eq 1 && grep -c "^MISS" $(OWN_BUILD)/pad_antenna_gate.log && grep -q "^Pad antenna: FAIL$$" $(OWN_BUILD)/pad_antenna_gate.log
	@echo "The pad antenna check failed on a long wire at a c2p pin and on a tiny gate area, as it must."

# Current density of the supply grid at 1.25 times the power-virus power, and the same check on a
# copy of the run's DEF with the TopMetal2 strap that carries the highest current cut to a tenth of
# its width
GRID_CURRENT ?= build/grid-current$(CHECK_SUFFIX)
.PHONY: grid-current grid-current-bad
grid-current:
	@mkdir -p $(GRID_CURRENT)
	python3 -B signoff/own/grid_current.py $(SIGNOFF_OUT)/ir > $(GRID_CURRENT)/grid_current.log; status=$$?; \
	  cat $(GRID_CURRENT)/grid_current.log; test $$status -eq 0 && grep -q "^Grid current: PASS" $(GRID_CURRENT)/grid_current.log

grid-current-bad:
	@mkdir -p $(GRID_CURRENT)
	python3 -B signoff/own/spoil_strap.py $(SIGNOFF_OUT)/layout/final.def $(SIGNOFF_OUT)/ir $(GRID_CURRENT)/narrow_strap.def
	python3 -B signoff/own/grid_current.py $(SIGNOFF_OUT)/ir --def $(GRID_CURRENT)/narrow_strap.def \
	  > $(GRID_CURRENT)/narrow_strap.log; test $$? -eq 1
	grep -E "^(MISS|UNREAD|ERROR|Grid current)" $(GRID_CURRENT)/narrow_strap.log | tail -6
	grep -q "^MISS TopMetal2" $(GRID_CURRENT)/narrow_strap.log && grep -q "^Grid current: FAIL" $(GRID_CURRENT)/narrow_strap.log && \
	  echo "The check failed on the narrowed strap, as it must."

# Timing with the metal fill, which neither the flow's nor sign-off's extraction holds: a bound on
# the fill's load from its density beside the wires, and an extraction with the fill as grounded
# shapes, each timed in every mode at slow and fast after sign-off's own SPEF. The target has no
# prerequisites, so it never starts the flow, and it stops if an input is missing.
FILL_OUT   ?= build/fill-timing$(CHECK_SUFFIX)
FILL_BAD   ?= build/fill-timing-bad$(CHECK_SUFFIX)
FILL_GDS   ?= $(BUILD)/final.gds
FILL_RULES  = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
FILL_SPEFS  = $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
FILL_JOBS   = 4
FILL_TOLERANCE_PS = 5
FILL_BAD_SCALE = 20
FILL_RUNS   = $(foreach label,signoff density extracted,$(foreach corner,slow fast,$(foreach mode,$(MODES),\
              $(FILL_OUT)/logs/$(label).$(corner).$(mode).log)))
fill_corner_slow = slow_1p08V_125C
fill_corner_fast = fast_1p32V_m40C
fill_libs_slow = $(SLOW_LIBS) $(SLOW_MACRO_LIBS)
fill_libs_fast = $(FAST_LIBS) $(FAST_MACRO_LIBS)
fill_spefs_signoff = $(SIGNOFF_OUT)/parasitics
fill_spefs_density = $(FILL_OUT)/density
fill_spefs_extracted = $(FILL_OUT)/extracted
fill_reference_signoff = $(SIGNOFF_OUT)/report.json
# usage: $(call fill_timing,label,corner,mode,SPEF folder,sign-off report or nothing,log)
fill_timing = FILL_LABEL=$(1) FILL_CORNER=$(2) FILL_MODE=$(3) FILL_SPEF=$(4)/$(fill_corner_$(2)).spef \
	FILL_REFERENCE=$(5) FILL_TOLERANCE_PS=$(FILL_TOLERANCE_PS) FILL_LIBS="$(fill_libs_$(2))" \
	FILL_REPORTS=$(dir $(6))reports SIGNOFF_OUT=$(SIGNOFF_OUT) \
	$(OPENROAD) -no_splash -threads 1 -exit signoff/own/fill_timing.tcl > $(6) 2>&1
fill_run = $(word $(1),$(subst ., ,$(notdir $*)))

.PHONY: fill-timing fill-timing-bad
fill-timing:
	@for file in $(FILL_GDS) $(SIGNOFF_OUT)/report.json $(SIGNOFF_OUT)/layout/final.odb \
	  $(SIGNOFF_OUT)/layout/final.def $(FILL_SPEFS); do test -f $$file || { echo "missing $$file"; exit 1; }; done
	rm -rf $(FILL_OUT)
	mkdir -p $(FILL_OUT)/logs
	$(PYTHON_EXE) -B signoff/own/fill_bound.py density --gds $(FILL_GDS) --def $(SIGNOFF_OUT)/layout/final.def \
	  --rules $(FILL_RULES) --out $(FILL_OUT)/density --boxes $(FILL_OUT)/fill_boxes.txt \
	  $(if $(FILL_WIRE_CLEARANCE),--fill-space $(FILL_WIRE_CLEARANCE)) $(FILL_SPEFS) \
	  > $(FILL_OUT)/logs/density.log 2>&1; status=$$?; cat $(FILL_OUT)/logs/density.log; exit $$status
	for fill in plain filled; do \
	  FILL_BOXES=$$(test $$fill = filled && echo $(FILL_OUT)/fill_boxes.txt) FILL_SPEF=$(FILL_OUT)/$$fill.spef \
	    FILL_RULES=$(FILL_RULES) SIGNOFF_OUT=$(SIGNOFF_OUT) $(OPENROAD) -no_splash -threads 1 -exit \
	    signoff/own/fill_extract.tcl > $(FILL_OUT)/logs/extract_$$fill.log 2>&1 \
	    || { tail -20 $(FILL_OUT)/logs/extract_$$fill.log; exit 1; }; \
	done
	$(PYTHON_EXE) -B signoff/own/fill_bound.py extracted --plain $(FILL_OUT)/plain.spef --filled $(FILL_OUT)/filled.spef \
	  --out $(FILL_OUT)/extracted --density $(FILL_OUT)/density $(FILL_SPEFS) \
	  > $(FILL_OUT)/logs/extracted.log 2>&1; status=$$?; cat $(FILL_OUT)/logs/extracted.log; exit $$status
	status=0; $(MAKE) --no-print-directory -k -j $(FILL_JOBS) $(FILL_RUNS) > $(FILL_OUT)/logs/runs.log 2>&1 || status=1; \
	  for log in $(FILL_RUNS); do grep -h "^Fill timing" $$log || { echo "no result in $$log"; status=1; }; done; \
	  test $$status -eq 0 && echo "Fill timing: PASS, every slack positive in $(words $(FILL_RUNS)) runs" \
	  || echo "Fill timing: FAIL"; exit $$status

# one run, named LABEL.CORNER.MODE; the run on sign-off's own SPEF must give sign-off's slacks
$(FILL_OUT)/logs/%.log:
	$(call fill_timing,$(call fill_run,1),$(call fill_run,2),$(call fill_run,3),$(fill_spefs_$(call fill_run,1)),$(fill_reference_$(call fill_run,1)),$@); \
	  status=$$?; test $$status -eq 0 && grep -q ": PASS$$" $@

# The density bound taken FILL_BAD_SCALE times must fail setup in the functional mode at slow, and
# the same SPEF given as sign-off's must fail the comparison with sign-off's report.
fill-timing-bad:
	rm -rf $(FILL_BAD)
	mkdir -p $(FILL_BAD)
	$(PYTHON_EXE) -B signoff/own/fill_bound.py density --scale $(FILL_BAD_SCALE) --gds $(FILL_GDS) \
	  --def $(SIGNOFF_OUT)/layout/final.def --rules $(FILL_RULES) --out $(FILL_BAD) \
	  $(if $(FILL_WIRE_CLEARANCE),--fill-space $(FILL_WIRE_CLEARANCE)) \
	  $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef > $(FILL_BAD)/density.log 2>&1 || { cat $(FILL_BAD)/density.log; exit 1; }
	grep "added" $(FILL_BAD)/density.log
	! $(call fill_timing,bad,slow,func,$(FILL_BAD),,$(FILL_BAD)/bad.slow.func.log)
	grep "^Fill timing" $(FILL_BAD)/bad.slow.func.log
	grep -q "^Fill timing func slow bad: FAIL (setup slack" $(FILL_BAD)/bad.slow.func.log
	@echo "The timing check failed on the fill's load taken $(FILL_BAD_SCALE) times, as it must."
	! $(call fill_timing,claimed,slow,func,$(FILL_BAD),$(SIGNOFF_OUT)/report.json,$(FILL_BAD)/claimed.slow.func.log)
	grep "^Fill timing" $(FILL_BAD)/claimed.slow.func.log
	grep -q "^Fill timing func slow claimed: FAIL (setup differs from sign-off" $(FILL_BAD)/claimed.slow.func.log
	@echo "The comparison with sign-off failed on a SPEF that is not sign-off's, as it must."

# IR report of a sign-off run: worst drop and hot spots per rail at 1.25 times the power-virus power,
# and a drop map of each rail
IR_REPORT ?= build/ir-report$(CHECK_SUFFIX)
.PHONY: ir-report
ir-report:
	rm -rf $(IR_REPORT)
	mkdir -p $(IR_REPORT)
	python3 -B signoff/own/ir_report.py $(SIGNOFF_OUT)/ir | tee $(IR_REPORT)/ir.txt
	size=$$(grep -m1 "^DIEAREA" $(SIGNOFF_OUT)/layout/final.def | awk '{print $$7 / 1000, $$8 / 1000}'); \
	for rail in VDD VSS; do \
	  python3 -B signoff/own/ir_map.py $(SIGNOFF_OUT)/ir/$$rail.voltage.csv $(IR_REPORT)/$$rail.png --die $$size \
	    --pixel-um 8 --top-pct 2.0 || exit 1; \
	done

# Hand-off views, rebuilt from the final files. The target has no prerequisites, so it never starts
# the flow, and it stops if a final file is missing.
# Every configuration's views lie side by side in one folder, named after it, with a log folder of
# its own, so a build of one leaves the other's views in place.
HANDOFF ?= build/handoff
HANDOFF_LOGS = $(HANDOFF)/logs$(CHECK_SUFFIX)
HANDOFF_FROM = $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.gds
HANDOFF_FILES = $(DESIGN).gds $(DESIGN).v $(DESIGN).lef $(foreach mode,$(MODES),$(DESIGN)_$(mode).sdc) \
                $(foreach corner,slow typ fast,$(DESIGN)_$(corner).spef $(DESIGN)_$(corner).lib)
# usage: $(call handoff_view,tool,settings,log)
handoff_view = FINAL_ODB=$(BUILD)/final.odb FINAL_DEF=$(BUILD)/final.def OUT=$(HANDOFF) VIEW_NAME=$(DESIGN) $(2) $(1) \
	flow/handoff.tcl > $(HANDOFF_LOGS)/$(3).log 2>&1 || (tail -20 $(HANDOFF_LOGS)/$(3).log; exit 1)
handoff:
	@for file in $(HANDOFF_FROM); do test -f $$file || { echo "missing $$file"; exit 1; }; done
	rm -rf $(HANDOFF_LOGS) $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))
	mkdir -p $(HANDOFF_LOGS)
	cp $(BUILD)/final.gds $(HANDOFF)/$(DESIGN).gds
	cp $(BUILD)/final.v $(HANDOFF)/$(DESIGN).v
	sha256sum $(HANDOFF_FROM) > $(HANDOFF_LOGS)/from.sha256
	echo $(SLOW_LIBS) $(SLOW_MACRO_LIBS) > $(HANDOFF_LOGS)/libraries_slow.txt
	echo $(TYP_LIBS) $(TYP_MACRO_LIBS) > $(HANDOFF_LOGS)/libraries_typ.txt
	echo $(FAST_LIBS) $(FAST_MACRO_LIBS) > $(HANDOFF_LOGS)/libraries_fast.txt
	$(call handoff_view,$(PNR),VIEW=lef CORNER=typ,lef)
	$(foreach mode,$(MODES),$(call handoff_view,$(PNR),VIEW=sdc CORNER=slow MODE=$(mode),sdc_$(mode));)
	$(foreach corner,slow typ fast,$(call handoff_view,$(OPENROAD) -threads $(THREADS) -exit,VIEW=spef CORNER=$(corner),spef_$(corner));)
	$(foreach corner,slow typ fast,$(call handoff_view,$(PNR),VIEW=timing CORNER=$(corner),timing_$(corner));)
	ls -l $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))

# cross-check of the hand-off views, and the same check on an abstract with one pin taken out
HANDOFF_CHECK ?= build/handoff-check$(CHECK_SUFFIX)
SIGNOFF_REPORT ?= build/signoff/$(DESIGN)/report.json
STA ?= sta
check_handoff = HANDOFF=$(HANDOFF) HANDOFF_LOGS=$(HANDOFF_LOGS) VIEW_NAME=$(DESIGN) CHECK=$(HANDOFF_CHECK) \
	FINAL_DEF=$(BUILD)/final.def SIGNOFF_REPORT=$(SIGNOFF_REPORT) $(1) $(STA) -no_splash -threads $(THREADS) -exit flow/check_handoff.tcl
.PHONY: check-handoff check-handoff-bad
# Committed hand-off views: the abstract, the timing models and the constraints of a hand-off
# build, copied into views/. Sign-off holds each equal to the view that make signoff has just built.
VIEWS = $(DESIGN).lef $(foreach corner,fast slow typ,$(DESIGN)_$(corner).lib) $(foreach mode,$(MODES),$(DESIGN)_$(mode).sdc)
.PHONY: views
views:
	for view in $(VIEWS); do cp $(HANDOFF)/$$view views/$$view || exit 1; done

check-handoff:
	rm -rf $(HANDOFF_CHECK)
	mkdir -p $(HANDOFF_CHECK)
	$(foreach mode,$(MODES),MODE=$(mode) STAGE=final REPORT=$(HANDOFF_CHECK)/flow_$(mode).rpt $(PNR) flow/report_timing.tcl \
	  > $(HANDOFF_CHECK)/flow_$(mode).log 2>&1 || echo "The flow's timing of $(mode) did not run; see $(HANDOFF_CHECK)/flow_$(mode).log";)
	$(foreach mode,$(MODES),$(foreach corner,slow fast,$(call check_handoff,STEP=time MODE=$(mode) CORNER=$(corner)) \
	  > $(HANDOFF_CHECK)/time_$(mode)_$(corner).log 2>&1 || (grep -v "^Warning" $(HANDOFF_CHECK)/time_$(mode)_$(corner).log | tail -20; exit 1);))
	@grep -h "^Hand-off timing" $(HANDOFF_CHECK)/time_*.log
	$(call check_handoff,STEP=compare HANDOFF_LEF=$(HANDOFF)/$(DESIGN).lef) > $(HANDOFF_CHECK)/compare.log 2>&1; \
	  status=$$?; cat $(HANDOFF_CHECK)/compare.log; exit $$status
check-handoff-bad:
	sed '/^  PIN spi_miso$$/,/^  END spi_miso$$/d' $(HANDOFF)/$(DESIGN).lef > $(HANDOFF_CHECK)/bad.lef
	! $(call check_handoff,STEP=compare HANDOFF_LEF=$(HANDOFF_CHECK)/bad.lef) > $(HANDOFF_CHECK)/bad.log 2>&1
	grep "^MISS" $(HANDOFF_CHECK)/bad.log
	grep -q "^MISS: pin spi_miso of the DEF is missing from the abstract" $(HANDOFF_CHECK)/bad.log
	@echo "The check failed on an abstract without the pin spi_miso, as it must."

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
	@# on a routed layout, one signal wire moved up to TopMetal1
	if grep -q " ROUTED Metal4 " $(CHECK_DEF); then \
	  sed '0,/ ROUTED Metal4 /s// ROUTED TopMetal1 /' $(CHECK_DEF) > $(BUILD)/bad_layer.def; \
	  ! $(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(BUILD)/bad_layer.def || exit 1; \
	  echo "The check failed on a signal wire on TopMetal1, as it must."; \
	fi

# sign-off's early checks of the constraints on the placed layout
EARLY_DEF ?= $(BUILD)/place.def
early: $(EARLY_DEF)
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(EARLY_DEF) --out build/signoff-early$(CHECK_SUFFIX)

# picture of the placed layout
PICTURE_DEF ?= $(BUILD)/place.def
PICTURE ?= $(BUILD)/$(notdir $(basename $(PICTURE_DEF))).png
PICTURE_RESOLUTION ?= 2.0
picture: $(PICTURE_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_DEF) PICTURE=$(PICTURE) PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	  $(OPENROAD) -threads $(THREADS) -exit flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1 || (tail -20 $(BUILD)/logs/picture.log; exit 1)

# overview of the final layout for the README: pads, macros, keep-out and the placed cells
OVERVIEW_PICTURE ?= runs/$(if $(CHECK_SUFFIX),$(CONFIG)-)layout.png
.PHONY: overview-picture
overview-picture: $(BUILD)/final.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/final.def PICTURE=$(OVERVIEW_PICTURE) PICTURE_RESOLUTION=2.4 \
	  $(OPENROAD) -threads $(THREADS) -exit flow/overview_picture.tcl > $(BUILD)/logs/overview_picture.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/overview_picture.log; exit 1)

# map of the global route's congestion markers over the macros and blockages, for the run records
CONGESTION_PICTURE ?= runs/$(CONFIG)-congestion.png
.PHONY: congestion-picture
congestion-picture: $(BUILD)/grt.odb
	python3 -B flow/congestion_map.py $(BUILD)/grt.def $(BUILD)/reports/congestion.rpt $(CONGESTION_PICTURE) \
	  --lef $(KIT)/sg13g2_sram/lef/*.lef

# pictures of the routed layout: full size in the build folder, a small one for the run records
.PHONY: route-picture
route-picture: $(BUILD)/final.def
	$(MAKE) --no-print-directory picture PICTURE_DEF=$(BUILD)/final.def
	$(MAKE) --no-print-directory picture PICTURE_DEF=$(BUILD)/final.def PICTURE=runs/route-2-layout.png PICTURE_RESOLUTION=8.0

# reference model: its own checks, the bank map, and the bank-map check failing on a planted map
.PHONY: model-check
model-check:
	python3 model/selftest.py
	python3 model/check_banks.py
	! python3 model/check_banks.py --plant-parity-map > $(BUILD)/logs/bank_map_planted.log 2>&1
	@echo "The bank-map check failed on the plain parity map, as it must."

# sign-off of the function: sources, bench, coverage and mutants
.PHONY: signoff-function
signoff-function: $(if $(ECO_BASE),eco-sources)
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff-function$(CHECK_SUFFIX)

# CI of one configuration: sign-off's function checks, the flow through global placement with its
# constraint checks in every mode, equivalence and its run on a changed gate, early sign-off, and the
# floorplan check on a spoiled layout
.PHONY: ci-config
ci-config:
	@mkdir -p $(BUILD)/logs
	$(MAKE) --no-print-directory signoff-function
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory equivalence-bad
	$(MAKE) --no-print-directory early EARLY_DEF=$(BUILD)/global.def
	$(MAKE) --no-print-directory check-floorplan-bad CHECK_DEF=$(BUILD)/global.def CHECK_GRID_ONLY=1

# CI: the model, the pattern generator on its hand-counted circuit, the vectors of the 64-channel
# parts against their generators, sign-off's function checks of the ECO's patched copy and of the
# release 2.1 base, and then revision B and the 48-channel part through global placement. Each
# sub-make names its build folder, since BUILD is exported.
.PHONY: ci
ci:
	@mkdir -p $(BUILD)/logs
	$(MAKE) --no-print-directory model-check
	$(MAKE) --no-print-directory atpg-selftest
	$(MAKE) --no-print-directory atpg-selftest-bad
	$(MAKE) --no-print-directory cases64-check
	$(MAKE) --no-print-directory cases-eco1-check
	$(MAKE) --no-print-directory cases-revb-check
	$(MAKE) --no-print-directory signoff-function CONFIG=fll_chip64_eco1 BUILD=build/fll_chip64_eco1
	$(MAKE) --no-print-directory signoff-function CONFIG=fll_chip64 BUILD=build/fll_chip64
	$(MAKE) --no-print-directory ci-config CONFIG=fll_chip64b BUILD=build/fll_chip64b
	$(MAKE) --no-print-directory ci-config CONFIG=fll_chip BUILD=build/fll_chip
