# Own sign-off checks, and for each a bad-input run that must catch its planted fault

OWN_BUILD   ?= build/own$(CHECK_SUFFIX)
OWN_THREADS  = 4
POPPY       ?= poppy

# netlist under test: a layout netlist, or rtl for the RTL with the kit's cell models
OWN_NETLIST ?= $(BUILD)/place.v
OWN_DESIGN   = $(if $(filter rtl,$(OWN_NETLIST)),$(RTL),$(OWN_NETLIST) tb/netlist/bondpad_70x70.v)

# sign-off run whose layout, parasitics and IR results are read
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
OWN_DEF     ?= $(SIGNOFF_OUT)/layout/final.def
OWN_SPEF_slow ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
OWN_SPEF_fast ?= $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
OWN_IR      ?= $(SIGNOFF_OUT)/ir

# kit models: cells and pads as they are, the memories' functional models, or our own memories
# with a stuck write-data bit in the macro that a plusarg names
KIT_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
             $(KIT)/sg13g2_io/verilog/sg13g2_io.v \
             $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
KIT_MEMORIES = $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
FAULTY_MEMORIES = tb/netlist/faulty_sram_1p.sv tb/netlist/faulty_sram_2p.sv

# four-state simulation from X, without timing
# usage: $(call own_sim,top,files and plusargs,log)
own_sim = $(POPPY) sim -nospecify -DFUNCTIONAL --threads $(OWN_THREADS) --top $(1) $(KIT_MODELS) $(2) > $(3) 2>&1

# the configuration's defines, for a run on the RTL
RTL_DEFINES = $(addprefix -D,$(DEFINES))

# The run passes on exit 0 with its PASS line, and a planted fault only with its FAIL line.
# usage: $(call own_pass,log,verdict) and $(call own_caught,log,verdict)
own_pass = status=$$?; grep -E "^(chain|MISS|faulty|BIST_FAIL|$(2))" $(1) | tail -20; \
           test $$status -eq 0 && grep -q "^$(2): PASS" $(1)
own_caught = grep -E "^(MISS|$(2))|$(2): FAIL|not shifted through" $(1) | tail -4; grep -q "$(2): FAIL" $(1) && \
             echo "$(2) failed on the planted fault, as it must."

.PHONY: own-checks own-checks-bad own-scan own-scan-bad own-xprop own-xprop-bad own-bist own-bist-bad \
        own-bist-fault own-bist-fault-bad own-timed own-timed-bad own-skew own-skew-bad own-ir own-ir-bad
own-checks: own-scan own-xprop own-bist own-bist-fault own-timed own-skew own-ir
own-checks-bad: own-scan-bad own-xprop-bad own-bist-bad own-bist-fault-bad own-timed-bad own-skew-bad own-ir-bad

# the flow's routed netlist, copied so that a rebuild of the flow can't change it during a run
$(OWN_BUILD)/final.v: $(BUILD)/final.v
	@mkdir -p $(OWN_BUILD)
	cp $< $@

# scan shift through the eight chains
own-scan: $(OWN_NETLIST)
	@mkdir -p $(OWN_BUILD)
	python3 -B signoff/own/scan_chains.py $(OWN_NETLIST) --plusargs $(OWN_BUILD)/chains.f
	$(call own_sim,scan_shift_tb,$(KIT_MEMORIES) $(OWN_DESIGN) tb/netlist/scan_shift_tb.sv -f $(OWN_BUILD)/chains.f,$(OWN_BUILD)/scan.log); \
	  $(call own_pass,$(OWN_BUILD)/scan.log,Scan shift)

own-scan-bad: own-scan
	for fault in cut-scan swap-scan; do \
	  python3 -B signoff/own/spoil_netlist.py $(OWN_NETLIST) $(OWN_BUILD)/$$fault.v $$fault || exit 1; \
	  python3 -B signoff/own/scan_chains.py $(OWN_BUILD)/$$fault.v --plusargs $(OWN_BUILD)/$$fault.f \
	    > $(OWN_BUILD)/$$fault.trace.log; $(call own_caught,$(OWN_BUILD)/$$fault.trace.log,Scan chains) || exit 1; \
	  $(call own_sim,scan_shift_tb,$(KIT_MEMORIES) $(OWN_BUILD)/$$fault.v tb/netlist/bondpad_70x70.v \
	    tb/netlist/scan_shift_tb.sv -f $(OWN_BUILD)/chains.f,$(OWN_BUILD)/$$fault.log); \
	  $(call own_caught,$(OWN_BUILD)/$$fault.log,Scan shift) || exit 1; \
	done

# no unknown control output after reset
own-xprop: $(OWN_NETLIST)
	@mkdir -p $(OWN_BUILD)
	$(call own_sim,chip_tb,$(KIT_MEMORIES) $(OWN_DESIGN) tb/netlist/chip_tb.sv +test=xprop,$(OWN_BUILD)/xprop.log); \
	  $(call own_pass,$(OWN_BUILD)/xprop.log,Netlist xprop)

own-xprop-bad: $(OWN_NETLIST)
	@mkdir -p $(OWN_BUILD)
	python3 -B signoff/own/spoil_netlist.py $(OWN_NETLIST) $(OWN_BUILD)/drop-reset.v drop-reset
	$(call own_sim,chip_tb,$(KIT_MEMORIES) $(OWN_BUILD)/drop-reset.v tb/netlist/bondpad_70x70.v tb/netlist/chip_tb.sv \
	  +test=xprop,$(OWN_BUILD)/drop-reset.log); $(call own_caught,$(OWN_BUILD)/drop-reset.log,Netlist xprop)

# memory BIST: a clean run on the kit's models, then a stuck write-data bit in each macro in turn
# (port B of a bank, the only port of a ring or loop macro), which BIST_FAIL must name alone
OWN_RING_MACROS = $(shell seq 0 $$(($(CHANNELS) / 8 - 1)))
own-bist: $(OWN_NETLIST)
	@mkdir -p $(OWN_BUILD)
	$(call own_sim,chip_tb,$(KIT_MEMORIES) $(OWN_DESIGN) tb/netlist/chip_tb.sv +test=bist,$(OWN_BUILD)/bist.log); \
	  $(call own_pass,$(OWN_BUILD)/bist.log,Netlist bist)

own-bist-bad: $(OWN_NETLIST)
	@mkdir -p $(OWN_BUILD)
	$(call own_sim,chip_tb,$(FAULTY_MEMORIES) $(OWN_DESIGN) tb/netlist/chip_tb.sv +test=bist +stuck_bank=2, \
	  $(OWN_BUILD)/bist-bad.log); $(call own_caught,$(OWN_BUILD)/bist-bad.log,Netlist bist)

own-bist-fault: $(OWN_NETLIST)
	@mkdir -p $(OWN_BUILD)
	$(call own_sim,chip_tb,$(FAULTY_MEMORIES) $(OWN_DESIGN) tb/netlist/chip_tb.sv +test=bist, \
	  $(OWN_BUILD)/bist-fault-none.log); $(call own_pass,$(OWN_BUILD)/bist-fault-none.log,Netlist bist)
	for bank in 0 1 2 3; do \
	  $(call own_sim,chip_tb,$(FAULTY_MEMORIES) $(OWN_DESIGN) tb/netlist/chip_tb.sv +test=bist \
	    +stuck_bank=$$bank +fault_bank=$$bank,$(OWN_BUILD)/bist-fault-$$bank.log); \
	  $(call own_pass,$(OWN_BUILD)/bist-fault-$$bank.log,Netlist bist) || exit 1; \
	done
	for ring in $(OWN_RING_MACROS); do \
	  $(call own_sim,chip_tb,$(FAULTY_MEMORIES) $(OWN_DESIGN) tb/netlist/chip_tb.sv +test=bist +stuck_bit=37 \
	    +stuck_ring=$$ring +fault_ring=$$ring,$(OWN_BUILD)/bist-fault-ring$$ring.log); \
	  $(call own_pass,$(OWN_BUILD)/bist-fault-ring$$ring.log,Netlist bist) || exit 1; \
	done
	$(call own_sim,chip_tb,$(FAULTY_MEMORIES) $(OWN_DESIGN) tb/netlist/chip_tb.sv +test=bist +stuck_bit=37 \
	  +stuck_loop +fault_loop,$(OWN_BUILD)/bist-fault-loop.log); $(call own_pass,$(OWN_BUILD)/bist-fault-loop.log,Netlist bist)

# The ring twin must fail on ring 3's own bit, so that a fault which never armed can't pass for one
# that was caught.
own-bist-fault-bad: $(OWN_NETLIST)
	@mkdir -p $(OWN_BUILD)
	$(call own_sim,chip_tb,$(FAULTY_MEMORIES) $(OWN_DESIGN) tb/netlist/chip_tb.sv +test=bist +stuck_bank=2 \
	  +fault_bank=1,$(OWN_BUILD)/bist-fault-bad.log); $(call own_caught,$(OWN_BUILD)/bist-fault-bad.log,Netlist bist)
	$(call own_sim,chip_tb,$(FAULTY_MEMORIES) $(OWN_DESIGN) tb/netlist/chip_tb.sv +test=bist +stuck_bit=37 \
	  +stuck_ring=3 +fault_ring=4,$(OWN_BUILD)/bist-fault-ring-bad.log); \
	  $(call own_caught,$(OWN_BUILD)/bist-fault-ring-bad.log,Netlist bist) && \
	  grep -q "^BIST_FAIL = 0100, failing: ring 3$$" $(OWN_BUILD)/bist-fault-ring-bad.log

# Timed runs: an SDF at each corner from the sign-off SPEF, maximum delays at slow and minimum at
# fast, with X on every timing-check violation. The faulty memory models have no timing, so the
# fault runs stay at zero delay. Violations before the chip bench releases its resets (12 link
# cycles) are only counted.
OWN_SDF_DELAY_slow = max
OWN_SDF_DELAY_fast = min
OWN_RESET_RELEASE_NS = 293

define own_sdf_rule
$$(OWN_BUILD)/$(1).sdf: $$(OWN_DEF) $$(OWN_SPEF_$(1)) signoff/own/write_sdf.tcl
	@mkdir -p $$(OWN_BUILD)
	SDF_CORNER=$(1) SDF_DEF=$$(OWN_DEF) SDF_SPEF=$$(OWN_SPEF_$(1)) SDF_OUT=$$@ \
	  $$(LAYPNR) -threads $$(OWN_THREADS) -exit signoff/own/write_sdf.tcl > $$(OWN_BUILD)/sdf_$(1).log 2>&1; \
	  status=$$$$?; tail -1 $$(OWN_BUILD)/sdf_$(1).log; exit $$$$status
endef
$(foreach corner,slow fast,$(eval $(call own_sdf_rule,$(corner))))

$(OWN_BUILD)/%_functional.sdf: $(OWN_BUILD)/%.sdf signoff/own/sdf_mode.py
	python3 -B signoff/own/sdf_mode.py $< $@ functional
$(OWN_BUILD)/%_shift.sdf: $(OWN_BUILD)/%.sdf signoff/own/sdf_mode.py
	python3 -B signoff/own/sdf_mode.py $< $@ shift

# usage: $(call own_sim_timed,top,corner,sdf,files and plusargs,log without suffix)
own_sim_timed = $(POPPY) sim --threads $(OWN_THREADS) -neg_tchk -tchk_xgen -tchk_report $(5).tchk \
                -sdf $(OWN_SDF_DELAY_$(2)):$(1).dut=$(3) --top $(1) $(KIT_MODELS) $(4) > $(5).log 2>&1
# usage: $(call own_timing,log without suffix,name,from ns)
own_timing = python3 -B tools/timing_checks.py $(1).log $(1).tchk --name $(2) --from-ns $(3)

# usage: $(call own_timed_runs,corner); sets failed=1 where a run fails
own_timed_runs = \
  $(call own_sim_timed,scan_shift_tb,$(1),$(OWN_BUILD)/$(1)_shift.sdf,$(KIT_MEMORIES) $(OWN_DESIGN) \
    tb/netlist/scan_shift_tb.sv -f $(OWN_BUILD)/chains.f,$(OWN_BUILD)/scan-$(1)); \
  { $(call own_pass,$(OWN_BUILD)/scan-$(1).log,Scan shift); } || failed=1; \
  $(call own_timing,$(OWN_BUILD)/scan-$(1),scan-$(1),0) || failed=1; \
  for test in xprop bist; do \
    $(call own_sim_timed,chip_tb,$(1),$(OWN_BUILD)/$(1)_functional.sdf,$(KIT_MEMORIES) $(OWN_DESIGN) \
      tb/netlist/chip_tb.sv +test=$$test,$(OWN_BUILD)/$$test-$(1)); \
    { $(call own_pass,$(OWN_BUILD)/$$test-$(1).log,Netlist $$test); } || failed=1; \
    $(call own_timing,$(OWN_BUILD)/$$test-$(1),$$test-$(1),$(OWN_RESET_RELEASE_NS)) || failed=1; \
  done;

own-timed: $(OWN_NETLIST) $(foreach corner,slow fast,$(OWN_BUILD)/$(corner)_functional.sdf $(OWN_BUILD)/$(corner)_shift.sdf)
	@mkdir -p $(OWN_BUILD)
	python3 -B signoff/own/scan_chains.py $(OWN_NETLIST) --plusargs $(OWN_BUILD)/chains.f | tail -1
	failed=0; $(call own_timed_runs,slow) $(call own_timed_runs,fast) exit $$failed

# a hold race planted on the scan data of one flop of chain 3, at slow
own-timed-bad: $(OWN_NETLIST) $(OWN_BUILD)/slow_shift.sdf
	@mkdir -p $(OWN_BUILD)
	python3 -B signoff/own/scan_chains.py $(OWN_NETLIST) --plusargs $(OWN_BUILD)/chains.f | tail -1
	python3 -B signoff/own/spoil_sdf.py $(OWN_NETLIST) $(OWN_BUILD)/slow_shift.sdf $(OWN_BUILD)/hold-race.sdf
	$(call own_sim_timed,scan_shift_tb,slow,$(OWN_BUILD)/hold-race.sdf,$(KIT_MEMORIES) $(OWN_DESIGN) \
	  tb/netlist/scan_shift_tb.sv -f $(OWN_BUILD)/chains.f,$(OWN_BUILD)/hold-race); \
	  $(call own_caught,$(OWN_BUILD)/hold-race.log,Scan shift)
	$(call own_timing,$(OWN_BUILD)/hold-race,hold-race,0) > $(OWN_BUILD)/hold-race.judged; \
	  $(call own_caught,$(OWN_BUILD)/hold-race.judged,Timing checks hold-race)

# core clock skew and insertion delay at slow and fast
# usage: $(call own_skew,corner,def,log,settings)
own_skew = CLOCK_CORNER=$(1) CLOCK_DEF=$(2) CLOCK_SPEF=$(OWN_SPEF_$(1)) $(4) \
           $(LAYPNR) -threads $(OWN_THREADS) -exit signoff/own/clock_skew.tcl > $(3) 2>&1
own_skew_judged = $(call own_skew,$(1),$(OWN_DEF),$(OWN_BUILD)/skew_$(1).log) || status=1; \
                  grep -E "^(core_clk|  |Clock skew)" $(OWN_BUILD)/skew_$(1).log; \
                  grep -q "^Clock skew $(1): PASS" $(OWN_BUILD)/skew_$(1).log || status=1
own-skew:
	@mkdir -p $(OWN_BUILD)
	status=0; $(call own_skew_judged,slow); $(call own_skew_judged,fast); exit $$status

own-skew-bad:
	@mkdir -p $(OWN_BUILD)
	$(call own_skew,slow,$(OWN_DEF),$(OWN_BUILD)/skew_tight.log,SKEW_LIMIT=0.01); \
	  $(call own_caught,$(OWN_BUILD)/skew_tight.log,Clock skew slow)
	CLOCK_DEF=$(OWN_DEF) BAD_DEF=$(OWN_BUILD)/clock_pin_open.def \
	  $(LAYPNR) -threads $(OWN_THREADS) -exit signoff/own/spoil_clock.tcl > $(OWN_BUILD)/clock_pin_open.log 2>&1
	$(call own_skew,slow,$(OWN_BUILD)/clock_pin_open.def,$(OWN_BUILD)/skew_pin_open.log); \
	  $(call own_caught,$(OWN_BUILD)/skew_pin_open.log,Clock skew slow)

# IR drop per rail and hot spots, for the run record
own-ir:
	@mkdir -p $(OWN_BUILD)
	python3 -B signoff/own/ir_report.py $(OWN_IR) > $(OWN_BUILD)/ir.txt; status=$$?; cat $(OWN_BUILD)/ir.txt; exit $$status

own-ir-bad:
	rm -rf $(OWN_BUILD)/ir_bad && mkdir -p $(OWN_BUILD)/ir_bad
	cp $(OWN_IR)/VSS.voltage.csv $(OWN_BUILD)/ir_bad/
	awk -F, -v OFS=, 'NR == 1000 { $$NF = "n/a" } 1' $(OWN_IR)/VDD.voltage.csv > $(OWN_BUILD)/ir_bad/VDD.voltage.csv
	python3 -B signoff/own/ir_report.py $(OWN_BUILD)/ir_bad > $(OWN_BUILD)/ir_bad.log; \
	  $(call own_caught,$(OWN_BUILD)/ir_bad.log,IR report)
	awk -F, -v OFS=, 'NR > 1000 && $$2 == "VDD" && !done { $$NF = 0.6; done = 1 } 1' $(OWN_IR)/VDD.voltage.csv \
	  > $(OWN_BUILD)/ir_bad/VDD.voltage.csv
	python3 -B signoff/own/ir_report.py $(OWN_BUILD)/ir_bad > $(OWN_BUILD)/ir_sunken.log
	grep -A2 "^Hot spots of VDD" $(OWN_BUILD)/ir_sunken.log
	grep -A2 "^Hot spots of VDD" $(OWN_BUILD)/ir_sunken.log | awk 'NR == 3 && $$2 > 700 { found = 1 } END { exit !found }' && \
	  echo "The report put the node at 0.6 V first, as it must."
