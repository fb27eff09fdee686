# Tool commands and options of the flow; included by the top-level Makefile.

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
EQCHECK ?= eqcheck

# layout session: the flow's scripts and checks run in it
PNR = $(LAYPNR) -threads $(THREADS) -exit

# synthesis
SYNTH_DONT_USE = sg13g2_IOPad* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
                 sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_decap* sg13g2_fill*

$(BUILD)/synth.v: $(BUILD)/synth.sum
	@mkdir -p $(BUILD)/logs
	rm -rf $(BUILD)/synth_stages
	THREADS=$(THREADS) RTL="$(RTL)" SYNTH_DEFINES="$(DEFINES)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SLOW_LIBS="$(SLOW_LIBS)" SLOW_MACRO_LIBS="$(SLOW_MACRO_LIBS)" TECH_LEF=$(TECH_LEF) \
	SYNTH_STAGES=$(BUILD)/synth_stages SYNTH_NETLIST=$@ \
	  $(GATESYN) tools/synth.tcl > $(BUILD)/logs/synth.log 2>&1 || (tail -30 $(BUILD)/logs/synth.log; exit 1)
	@# A constraint command that fails is only a warning to the synthesis tool, and would leave the
	@# netlist built for area alone.
	@if grep "SDC-002" $(BUILD)/logs/synth.log; then rm -f $@; exit 1; fi
	@grep -E "FLOW-040|FLOW-04[12]" $(BUILD)/logs/synth.log || true

# a layout stage: one flow script in a fresh session, with its log
# usage: $(call run_stage,script,log)
run_stage = $(PNR) $(1) > $(BUILD)/logs/$(2).log 2>&1 || (tail -40 $(BUILD)/logs/$(2).log; exit 1)

# Equivalence in two steps: the RTL against the synthesized netlist, with the synthesis stages as
# hints, then the synthesized netlist against the CI netlist, register by register. The checker
# refuses paths through links, so each step runs in the real path of its folder, with its inputs one
# folder below. The bond pads, which only the layout has, leave the CI netlist's copy.
EQ_NETLIST ?= $(BUILD)/global.v
EQ_DIR = $(BUILD)/eqcheck
EQ_LAYOUT_DIR ?= $(EQ_DIR)/layout
empty :=
space := $(empty) $(empty)
comma := ,

# a job from tools/, run in its folder; the status is kept for the run on a bad netlist
# usage: $(call eq_run,job,folder,libraries)
eq_run = sed -e "s|LIBERTY|$(subst $(space),$(comma) ,$(strip $(3)))|" -e "s|THREADS|$(THREADS)|" \
	  tools/eqcheck_$(1).yaml > $(2)/job.yaml; \
	cd $$(realpath $(2)) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; echo $$status > status; \
	grep -E "diagnosis|Verdict" run.log | cut -c1-600 || tail -5 run.log; exit $$status

.PHONY: equivalence equivalence-synth equivalence-layout equivalence-bad equivalence-final equivalence-final-bad
equivalence: equivalence-synth equivalence-layout

equivalence-synth: $(BUILD)/synth.v
	rm -rf $(EQ_DIR)/synth
	mkdir -p $(EQ_DIR)/synth/in $(BUILD)/logs
	$(GATESYN) ref --top fll_chip $(foreach define,$(DEFINES),-D $(define)) $(foreach lib,$(SLOW_LIBS) $(SLOW_MACRO_LIBS),--lib $(lib)) \
	  -o $(EQ_DIR)/synth/in/ref.v --findings $(EQ_DIR)/synth/in/findings.txt $(RTL) \
	  > $(BUILD)/logs/eqcheck_ref.log 2>&1 || (tail -20 $(BUILD)/logs/eqcheck_ref.log; exit 1)
	cp $(BUILD)/synth.v $(EQ_DIR)/synth/in/net.v
	cp -r $(BUILD)/synth_stages $(EQ_DIR)/synth/in/st
	$(call eq_run,synth,$(EQ_DIR)/synth,$(SLOW_LIBS) $(SLOW_MACRO_LIBS))

# The pads get logic models here, so that the held scan inputs reach the core. The observation
# flops have no partner in the synthesized netlist, and the scan data pins that they feed held the
# registers after them out of the pairing, so a copy without those scan connections is compared.
# After a metal-only ECO, a spare flop that holds a register takes that register's name in the copy.
EQ_LIBS = $(filter-out %sg13g2_io_slow_1p08V_3p0V_125C.lib,$(SLOW_LIBS)) $(SLOW_MACRO_LIBS)
equivalence-layout: $(EQ_NETLIST) $(BUILD)/synth.v
	rm -rf $(EQ_LAYOUT_DIR)
	mkdir -p $(EQ_LAYOUT_DIR)/in
	cp $(BUILD)/synth.v $(EQ_LAYOUT_DIR)/in/synth.v
	grep -v "^ *bondpad_70x70 " $(EQ_NETLIST) > $(EQ_LAYOUT_DIR)/in/net.v
	$(if $(filter 1,$(OBSERVE)),python3 -B signoff/own/observation_cut.py $(EQ_LAYOUT_DIR)/in/net.v $(EQ_LAYOUT_DIR)/in/net.v)
	$(if $(ECO_BASE),python3 -B signoff/own/spare_registers.py $(EQ_LAYOUT_DIR)/in/net.v $(EQ_LAYOUT_DIR)/in/synth.v \
	  $(EQ_LAYOUT_DIR)/in/net.v)
	cp tools/eqcheck_pads.v $(EQ_LAYOUT_DIR)/in/pads.v
	$(call eq_run,layout,$(EQ_LAYOUT_DIR),$(EQ_LIBS))

# The layout step on a copy of the CI netlist in which the first two-input AND on the frequency
# loop's product is made an OR. Only a difference found (exit 1) counts, since a refused job or a
# spent budget would also end non-zero.
equivalence-bad: $(EQ_NETLIST) $(BUILD)/synth.v
	mkdir -p $(EQ_DIR)
	sed '0,/^\( *\)sg13g2_and2_1\( .*u_core\.u_loop\.product\)/s//\1sg13g2_or2_1\2/' $(EQ_NETLIST) > $(EQ_DIR)/bad.v
	! cmp -s $(EQ_NETLIST) $(EQ_DIR)/bad.v
	-$(MAKE) --no-print-directory equivalence-layout EQ_NETLIST=$(EQ_DIR)/bad.v EQ_LAYOUT_DIR=$(EQ_DIR)/bad
	test "$$(cat $(EQ_DIR)/bad/status)" = 1
	@echo "The layout step found the changed gate, as it must."

# The layout step on the final routed netlist, and on a copy of it with the changed gate, for make
# signoff. The spare cells drive nothing and stay unpaired.
equivalence-final: $(BUILD)/final.v $(BUILD)/synth.v
	$(MAKE) --no-print-directory equivalence-layout EQ_NETLIST=$(BUILD)/final.v EQ_LAYOUT_DIR=$(EQ_DIR)/final
equivalence-final-bad: $(BUILD)/final.v $(BUILD)/synth.v
	$(MAKE) --no-print-directory equivalence-bad EQ_NETLIST=$(BUILD)/final.v
