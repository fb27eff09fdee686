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
	THREADS=$(THREADS) RTL="$(RTL)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SLOW_LIBS="$(SLOW_LIBS)" SLOW_MACRO_LIBS="$(SLOW_MACRO_LIBS)" TECH_LEF=$(TECH_LEF) \
	SYNTH_STAGES=$(BUILD)/synth_stages SYNTH_NETLIST=$@ \
	  $(GATESYN) tools/synth.tcl > $(BUILD)/logs/synth.log 2>&1 || (tail -30 $(BUILD)/logs/synth.log; exit 1)
	@grep -E "FLOW-040|FLOW-04[12]" $(BUILD)/logs/synth.log || true

# a layout stage: one flow script in a fresh session, with its log
# usage: $(call run_stage,script,log)
run_stage = $(PNR) $(1) > $(BUILD)/logs/$(2).log 2>&1 || (tail -40 $(BUILD)/logs/$(2).log; exit 1)

# equivalence of the last netlist of the CI flow (scan stitched) with the RTL, in functional mode:
# scan_en and test_mode are held low. The checker refuses paths through links, so it runs in the
# build folder's real path, with its inputs one folder below. The pads get logic models, so that the
# constants reach the core, and the bond pads, which only the layout has, leave the netlist's copy.
EQ_NETLIST ?= $(BUILD)/global.v
EQ_LIBS = $(filter-out %sg13g2_io_slow_1p08V_3p0V_125C.lib,$(SLOW_LIBS)) $(SLOW_MACRO_LIBS)
empty :=
space := $(empty) $(empty)
comma := ,
.PHONY: equivalence
equivalence: $(EQ_NETLIST) $(BUILD)/synth.v
	rm -rf $(BUILD)/eqcheck
	mkdir -p $(BUILD)/eqcheck/in
	$(GATESYN) ref --top fll_chip $(foreach lib,$(SLOW_LIBS) $(SLOW_MACRO_LIBS),--lib $(lib)) \
	  -o $(BUILD)/eqcheck/in/ref.v --findings $(BUILD)/eqcheck/in/findings.txt $(RTL) > $(BUILD)/logs/eqcheck_ref.log 2>&1
	grep -v "^ *bondpad_70x70 " $(EQ_NETLIST) > $(BUILD)/eqcheck/in/net.v
	cp tools/eqcheck_pads.v $(BUILD)/eqcheck/in/pads.v
	cp -r $(BUILD)/synth_stages $(BUILD)/eqcheck/in/st
	sed -e "s|LIBERTY|$(subst $(space),$(comma) ,$(strip $(EQ_LIBS)))|" -e "s|THREADS|$(THREADS)|" \
	  tools/eqcheck.yaml > $(BUILD)/eqcheck/job.yaml
	cd $$(realpath $(BUILD)/eqcheck) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status
