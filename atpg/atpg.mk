# Scan test patterns of the final netlist
ATPG_BUILD ?= build/atpg$(CHECK_SUFFIX)
ATPG_THREADS ?= $(THREADS)
ATPG_SAT_SECONDS ?= 900
# the faults still aborted after the search are tried once more at this budget
ATPG_RETRY_CONFLICTS ?= 200000
ATPG_RETRY_SECONDS ?= 900
ATPG_PYTHON = $(ATPG_BUILD)/venv/bin/python
ATPG_STIL = $(ATPG_BUILD)/$(DESIGN).stil

.PHONY: atpg atpg-patterns atpg-sim atpg-sim-bad atpg-padding-bad atpg-compaction-bad atpg-chain-bad \
        atpg-load-enable-bad atpg-revision-bad
atpg: atpg-sim atpg-sim-bad atpg-padding-bad atpg-compaction-bad atpg-chain-bad atpg-load-enable-bad \
      atpg-revision-bad
atpg-patterns: $(ATPG_STIL)

$(ATPG_PYTHON):
	mkdir -p $(ATPG_BUILD)
	python3 -m venv $(ATPG_BUILD)/venv
	$(ATPG_BUILD)/venv/bin/pip install -q python-sat==1.9.dev24

$(ATPG_BUILD)/fsim: atpg/fsim.cpp
	mkdir -p $(ATPG_BUILD)
	g++ -O2 -std=c++17 -pthread -Wall -o $@ $<

# The final stage writes final.v beside final.def, which is the target that make knows.
$(ATPG_BUILD)/model.txt: $(BUILD)/final.def atpg/model.py signoff/own/netlist.py signoff/own/scan_chains.py
	mkdir -p $(ATPG_BUILD)
	python3 -B atpg/model.py $(BUILD)/final.v --liberty $(LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib --out $(ATPG_BUILD) \
	  > $(ATPG_BUILD)/model.out 2>&1 || { cat $(ATPG_BUILD)/model.out; exit 1; }
	cat $(ATPG_BUILD)/model.out

$(ATPG_BUILD)/summary.json: $(ATPG_BUILD)/model.txt $(ATPG_BUILD)/fsim $(ATPG_PYTHON) atpg/atpg.py atpg/sequence.py \
                             $(ATPG_BUILD)/functional/faults.txt
	ATPG_THREADS=$(ATPG_THREADS) $(ATPG_PYTHON) -B atpg/atpg.py --work $(ATPG_BUILD) --fsim $(ATPG_BUILD)/fsim \
	  --sat-seconds $(ATPG_SAT_SECONDS) --retry-conflicts $(ATPG_RETRY_CONFLICTS) --retry-seconds $(ATPG_RETRY_SECONDS) \
	  --functional-faults $(ATPG_BUILD)/functional/faults.json \
	  > $(ATPG_BUILD)/atpg.out 2>&1 || { cat $(ATPG_BUILD)/atpg.out; exit 1; }
	cat $(ATPG_BUILD)/atpg.out

# The functional pattern (test_mode low, one input frame and its result frame, or the loop hold
# where the RTL has it) takes its expected outputs from a recording run on the RTL at the
# configuration's defines, with the kit's memory models.
ATPG_FUNCTIONAL = $(ATPG_BUILD)/functional
$(ATPG_FUNCTIONAL)/stimulus.txt: atpg/functional.py $(RTL)
	mkdir -p $(ATPG_FUNCTIONAL)
	python3 -B atpg/functional.py stimulus --out $@ --rtl $(RTL)

$(ATPG_FUNCTIONAL)/probe.stil: $(ATPG_FUNCTIONAL)/stimulus.txt atpg/stil.py
	python3 -B atpg/stil.py --functional $< --design $(DESIGN) --out $@

$(ATPG_FUNCTIONAL)/record.txt: $(ATPG_FUNCTIONAL)/probe.stil $(RTL) $(BUILD)/defines.txt atpg/stil_tb.sv
	rm -f $@
	$(call own_sim,stil_tb,$(RTL_DEFINES) $(KIT_MEMORIES) $(RTL) atpg/stil_tb.sv +stil=$< +pattern=functional_link \
	  +record=$@.new,$(ATPG_FUNCTIONAL)/record.log); status=$$?; tail -2 $(ATPG_FUNCTIONAL)/record.log; \
	  test $$status -eq 0 && grep -q "^Pattern functional_link: recorded" $(ATPG_FUNCTIONAL)/record.log
	python3 -B atpg/functional.py check --record $@.new --rtl $(RTL)
	mv $@.new $@

# Serial fault simulation of the functional pattern for the classes that a flop off the chains
# hides from the scan patterns: one netlist copy per class with its site stuck, runs side by side
# without timing, and a class is detected where a strobe has the opposite known value. The
# fault-free netlist must give every recorded value first.
ATPG_FAULTS = $(ATPG_FUNCTIONAL)/faults
ATPG_FAULT_RUNS ?= $(ATPG_RUNS)
# the planted fault: the load enable's select stuck at 1, so that the flop never loads
ATPG_LOAD_ENABLE_STUCK ?= 1
ATPG_FAULT_FILES = $(KIT_MEMORIES) tb/netlist/bondpad_70x70.v atpg/stil_tb.sv \
  +stil=$(ATPG_FUNCTIONAL)/functional.stil +pattern=functional_link
$(ATPG_FUNCTIONAL)/functional.stil: $(ATPG_FUNCTIONAL)/record.txt atpg/stil.py
	python3 -B atpg/stil.py --functional $(ATPG_FUNCTIONAL)/stimulus.txt --functional-record $< --design $(DESIGN) --out $@

$(ATPG_FUNCTIONAL)/faults.txt: OWN_THREADS = 1
$(ATPG_FUNCTIONAL)/faults.txt: $(ATPG_BUILD)/model.txt $(ATPG_FUNCTIONAL)/functional.stil atpg/faultsim.py
	rm -rf $(ATPG_FAULTS)
	mkdir -p $(ATPG_FAULTS)
	python3 -B atpg/faultsim.py list --model $(ATPG_BUILD)/model.json --out $(ATPG_FAULTS)/list.txt
	$(call own_sim,stil_tb,$(BUILD)/final.v $(ATPG_FAULT_FILES) +record=$(ATPG_FAULTS)/good.txt,$(ATPG_FAULTS)/good.log)
	count=$$(grep -c "^fault " $(ATPG_FAULTS)/list.txt); first=0; \
	while [ $$first -lt $$count ]; do \
	  for fault in $$(seq $$first $$(( first + $(ATPG_FAULT_RUNS) - 1 ))); do \
	    [ $$fault -lt $$count ] || break; \
	    ( python3 -B atpg/faultsim.py netlist $(BUILD)/final.v $(ATPG_FAULTS)/$$fault.v --list $(ATPG_FAULTS)/list.txt \
	        --fault $$fault > $(ATPG_FAULTS)/$$fault.site && \
	      $(call own_sim,stil_tb,$(ATPG_FAULTS)/$$fault.v $(ATPG_FAULT_FILES) +record=$(ATPG_FAULTS)/$$fault.txt, \
	        $(ATPG_FAULTS)/$$fault.log); rm -f $(ATPG_FAULTS)/$$fault.v ) & \
	  done; wait; first=$$(( first + $(ATPG_FAULT_RUNS) )); \
	done
	python3 -B atpg/faultsim.py collect --list $(ATPG_FAULTS)/list.txt --stimulus $(ATPG_FUNCTIONAL)/stimulus.txt \
	  --record $(ATPG_FUNCTIONAL)/record.txt --runs $(ATPG_FAULTS) --out $@.new --json $(ATPG_FUNCTIONAL)/faults.json \
	  --stuck $(ATPG_LOAD_ENABLE_STUCK) > $(ATPG_FUNCTIONAL)/faults.out 2>&1; \
	  status=$$?; cat $(ATPG_FUNCTIONAL)/faults.out; test $$status -eq 0
	mv $@.new $@

$(ATPG_STIL): $(ATPG_BUILD)/summary.json $(ATPG_FUNCTIONAL)/record.txt atpg/stil.py
	python3 -B atpg/stil.py $(ATPG_BUILD)/patterns.txt --model $(ATPG_BUILD)/model.json \
	  --functional $(ATPG_FUNCTIONAL)/stimulus.txt --functional-record $(ATPG_FUNCTIONAL)/record.txt --design $(DESIGN) --out $@ \
	  > $(ATPG_BUILD)/stil.out 2>&1; status=$$?; cat $(ATPG_BUILD)/stil.out; exit $$status

# Parasitics of the final layout from sign-off's extraction alone, in a folder of their own, so that
# the pattern runs need no whole sign-off run. The SDF at each corner comes from them as for the
# other timed netlist runs.
ATPG_SIGNOFF = build/signoff/$(DESIGN)-parasitics
ATPG_SDF = $(ATPG_BUILD)/sdf
$(ATPG_SIGNOFF)/extracted: $(BUILD)/final_or.odb $(BUILD)/final.gds $(BUILD)/synth.v
	mkdir -p $(ATPG_BUILD)
	signoff run signoff/$(DESIGN).toml --only parasitics -D flow=$(BUILD) -j $(ATPG_THREADS) --out $(ATPG_SIGNOFF) \
	  > $(ATPG_BUILD)/parasitics.log 2>&1; status=$$?; tail -3 $(ATPG_BUILD)/parasitics.log; test $$status -eq 0
	test -s $(ATPG_SIGNOFF)/parasitics/slow_1p08V_125C.spef && test -s $(ATPG_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
	touch $@

$(ATPG_SDF)/written: $(ATPG_SIGNOFF)/extracted
	$(MAKE) --no-print-directory OWN_BUILD=$(ATPG_SDF) SIGNOFF_OUT=$(ATPG_SIGNOFF) $(ATPG_SDF)/slow.sdf $(ATPG_SDF)/fast.sdf \
	  $(ATPG_SDF)/slow_functional.sdf $(ATPG_SDF)/fast_functional.sdf
	touch $@

# Every pattern at slow and fast from the STIL file. The patterns are split into runs of consecutive
# loads that go side by side, each with its own first load and the unload after its last one, so
# that every unload is compared once.
ATPG_RUNS ?= 7
# timing checks before the functional pattern releases its resets are only counted
ATPG_FUNCTIONAL_FROM_NS = 200
ATPG_CORNERS = slow fast
ATPG_SIM_FILES = $(KIT_MEMORIES) $(BUILD)/final.v tb/netlist/bondpad_70x70.v atpg/stil_tb.sv

atpg-sim: OWN_THREADS = 1
atpg-sim: $(ATPG_STIL) $(ATPG_SDF)/written
	rm -f $(ATPG_BUILD)/sim-*
	loads=$$(grep -c 'Call "load_unload"' $(ATPG_STIL)); \
	per_run=$$(( (loads - 1 + $(ATPG_RUNS) - 1) / $(ATPG_RUNS) )); \
	$(foreach corner,$(ATPG_CORNERS),for run in $$(seq 0 $$(( $(ATPG_RUNS) - 1 ))); do \
	  first=$$(( run * per_run )); last=$$(( first + per_run - 1 )); \
	  if [ $$last -gt $$(( loads - 2 )) ]; then last=$$(( loads - 2 )); fi; \
	  if [ $$first -le $$last ]; then \
	    ( $(call own_sim_timed,stil_tb,$(corner),$(ATPG_SDF)/$(corner).sdf,$(ATPG_SIM_FILES) +stil=$(ATPG_STIL) \
	      +first_load=$$first +last_load=$$last,$(ATPG_BUILD)/sim-$(corner)-$$run) ) & \
	  fi; \
	  ( $(call own_sim_timed,stil_tb,$(corner),$(ATPG_SDF)/$(corner)_functional.sdf,$(ATPG_SIM_FILES) \
	    +stil=$(ATPG_STIL) +pattern=functional_link,$(ATPG_BUILD)/functional-$(corner)) ) & \
	done;) wait
	status=0; \
	$(foreach corner,$(ATPG_CORNERS), \
	  log=$(ATPG_BUILD)/functional-$(corner); \
	  $(call own_timing,$$log,functional-$(corner),$(ATPG_FUNCTIONAL_FROM_NS)) > $$log.judged || status=1; \
	  grep -E "^(MISS|Pattern functional_link)" $$log.log | tail -3 | sed "s|^|functional-$(corner): |"; \
	  cat $$log.judged; grep -q "^Pattern functional_link: PASS" $$log.log || status=1; \
	  for log in $(ATPG_BUILD)/sim-$(corner)-*.log; do \
	    $(call own_timing,$${log%.log},$$(basename $${log%.log}),0) > $${log%.log}.judged || status=1; \
	    grep -E "^(MISS|Scan patterns)" $$log | tail -3 | sed "s|^|$$(basename $$log): |"; \
	    cat $${log%.log}.judged; \
	  done; \
	  python3 -B atpg/sim_report.py $(ATPG_BUILD)/sim-$(corner)-*.log --stil $(ATPG_STIL) --name $(corner) \
	    || status=1;) \
	exit $$status

# Planted faults at slow: one expected unload bit of pattern 0 flipped in a copy of the STIL file,
# one inverter that pattern 0 tests made a buffer in a copy of the netlist, and out_valid of the
# functional pattern's first result beat flipped. Each run must fail with a miss.
atpg-sim-bad: OWN_THREADS = 1
atpg-sim-bad: $(ATPG_STIL) $(ATPG_SDF)/written
	python3 -B atpg/spoil.py flip-bit $(ATPG_STIL) $(ATPG_BUILD)/flipped.stil
	python3 -B atpg/spoil.py flip-functional $(ATPG_STIL) $(ATPG_BUILD)/flipped-functional.stil
	python3 -B atpg/spoil.py change-gate $(BUILD)/final.v $(ATPG_BUILD)/changed.v \
	  --model $(ATPG_BUILD)/model.json --status $(ATPG_BUILD)/status.compact.txt
	( $(call own_sim_timed,stil_tb,slow,$(ATPG_SDF)/slow.sdf,$(ATPG_SIM_FILES) +stil=$(ATPG_BUILD)/flipped.stil \
	    +first_load=0 +last_load=1,$(ATPG_BUILD)/bad-flipped) ) & \
	( $(call own_sim_timed,stil_tb,slow,$(ATPG_SDF)/slow.sdf,$(KIT_MEMORIES) $(ATPG_BUILD)/changed.v \
	    tb/netlist/bondpad_70x70.v atpg/stil_tb.sv +stil=$(ATPG_STIL) +first_load=0 +last_load=1, \
	    $(ATPG_BUILD)/bad-changed) ) & \
	( $(call own_sim_timed,stil_tb,slow,$(ATPG_SDF)/slow_functional.sdf,$(ATPG_SIM_FILES) \
	    +stil=$(ATPG_BUILD)/flipped-functional.stil +pattern=functional_link,$(ATPG_BUILD)/bad-functional) ) & \
	wait
	status=0; for run in flipped changed; do \
	  log=$(ATPG_BUILD)/bad-$$run.log; grep -E "^MISS|Scan patterns" $$log | head -3; \
	  if grep -q "^MISS pattern 0" $$log && grep -q "Scan patterns: FAIL" $$log; then \
	    echo "Pattern simulation failed on the $$run run, as it must."; \
	  else echo "Pattern simulation bad input: FAIL (the $$run run did not fail on pattern 0)"; status=1; fi; \
	done; \
	log=$(ATPG_BUILD)/bad-functional.log; grep -E "^MISS|Pattern functional_link" $$log | head -3; \
	if grep -q "^MISS functional_link" $$log && grep -q "Pattern functional_link: FAIL" $$log; then \
	  echo "Functional pattern simulation failed on the flipped result beat, as it must."; \
	else echo "Functional pattern bad input: FAIL (the run did not fail)"; status=1; fi; \
	exit $$status

# Planted fault at the hold padding, at slow: the first ring macro address pin behind a padding cell
# (A_ADDR[0] of ring macro 7 first; ATPG_PADDING_MACRO and ATPG_PADDING_PIN name another) must have
# both output faults of that cell detected by the patterns. Its output is opened and a tie cell of
# the value that the first detecting pattern exposes drives the pin's net, and the run of that
# pattern must fail with a miss.
ATPG_PADDING_MACRO ?=
ATPG_PADDING_PIN ?=
$(ATPG_BUILD)/padding.v: $(ATPG_BUILD)/summary.json atpg/spoil.py
	python3 -B atpg/spoil.py stuck-padding $(BUILD)/final.v $@.new --model $(ATPG_BUILD)/model.json \
	  --classes $(ATPG_BUILD)/classes.txt $(if $(ATPG_PADDING_MACRO),--macro '$(ATPG_PADDING_MACRO)') $(if $(ATPG_PADDING_PIN),--pin '$(ATPG_PADDING_PIN)') \
	  --run $(ATPG_BUILD)/padding.run > $(ATPG_BUILD)/padding.out 2>&1; status=$$?; cat $(ATPG_BUILD)/padding.out; \
	  test $$status -eq 0 && test -s $@.new
	mv $@.new $@

atpg-padding-bad: OWN_THREADS = 1
atpg-padding-bad: $(ATPG_BUILD)/padding.v $(ATPG_STIL) $(ATPG_SDF)/written
	( $(call own_sim_timed,stil_tb,slow,$(ATPG_SDF)/slow.sdf,$(KIT_MEMORIES) $(ATPG_BUILD)/padding.v \
	    tb/netlist/bondpad_70x70.v atpg/stil_tb.sv +stil=$(ATPG_STIL) $$(head -1 $(ATPG_BUILD)/padding.run), \
	    $(ATPG_BUILD)/bad-padding) ); \
	label=$$(sed -n 2p $(ATPG_BUILD)/padding.run); log=$(ATPG_BUILD)/bad-padding.log; \
	grep -E "^MISS|Scan patterns" $$log | head -3; \
	if test -n "$$label" && grep -q "^MISS $$label," $$log && grep -q "Scan patterns: FAIL" $$log; then \
	  echo "Pattern simulation failed on the stuck padding cell in $$label, as it must."; \
	else echo "Padding bad input: FAIL (the run did not fail in $${label:-no pattern})"; exit 1; fi

# Planted fault at a revision bit, at slow: where the RTL reads REVISION from tie cells, the first bit
# on a whole tie pair (or ATPG_REVISION_BIT) has its net moved to the other cell of its pair in a copy
# of the netlist, as a metal change would do. The tie output stuck at the other value must be
# detected, and the run of its first detecting pattern must fail with a miss.
ATPG_REVISION_BIT ?=
atpg-revision-bad: OWN_THREADS = 1
atpg-revision-bad: $(ATPG_BUILD)/summary.json $(ATPG_STIL) $(ATPG_SDF)/written
	@if ! grep -q "revision_tie" $(RTL); then echo "No REVISION tie cells in the RTL: nothing planted."; exit 0; fi; \
	python3 -B atpg/spoil.py stuck-revision $(BUILD)/final.v $(ATPG_BUILD)/revision.v --model $(ATPG_BUILD)/model.json \
	  --classes $(ATPG_BUILD)/classes.txt $(if $(ATPG_REVISION_BIT),--bit $(ATPG_REVISION_BIT)) \
	  --run $(ATPG_BUILD)/revision.run > $(ATPG_BUILD)/revision.out 2>&1; status=$$?; cat $(ATPG_BUILD)/revision.out; \
	test $$status -eq 0 || { echo "Revision bad input: FAIL (no revision bit planted)"; exit 1; }; \
	( $(call own_sim_timed,stil_tb,slow,$(ATPG_SDF)/slow.sdf,$(KIT_MEMORIES) $(ATPG_BUILD)/revision.v \
	    tb/netlist/bondpad_70x70.v atpg/stil_tb.sv +stil=$(ATPG_STIL) $$(head -1 $(ATPG_BUILD)/revision.run), \
	    $(ATPG_BUILD)/bad-revision) ); \
	label=$$(sed -n 2p $(ATPG_BUILD)/revision.run); log=$(ATPG_BUILD)/bad-revision.log; \
	grep -E "^MISS|Scan patterns" $$log | head -3; \
	if test -n "$$label" && grep -q "^MISS $$label," $$log && grep -q "Scan patterns: FAIL" $$log; then \
	  echo "Pattern simulation failed on the moved revision bit in $$label, as it must."; \
	else echo "Revision bad input: FAIL (the run did not fail in $${label:-no pattern})"; exit 1; fi

# Planted fault at a functional flop off the chains, at slow: the select of its load enable stuck
# at ATPG_LOAD_ENABLE_STUCK in a copy of the netlist. The fault simulation must have detected it,
# and the functional pattern of the STIL file must fail with a miss. Without such a flop the
# target only says so.
atpg-load-enable-bad: OWN_THREADS = 1
atpg-load-enable-bad: $(ATPG_FUNCTIONAL)/faults.txt $(ATPG_STIL) $(ATPG_SDF)/written
	@sed -n '/^Pattern "functional_link"/,$$p' $(ATPG_STIL) > $(ATPG_FAULTS)/stil-block.txt; \
	sed -n '/^Pattern "functional_link"/,$$p' $(ATPG_FUNCTIONAL)/functional.stil > $(ATPG_FAULTS)/simulated-block.txt; \
	if cmp -s $(ATPG_FAULTS)/stil-block.txt $(ATPG_FAULTS)/simulated-block.txt; then \
	  echo "The fault simulation ran the functional pattern of $(ATPG_STIL)."; \
	else echo "Load enable bad input: FAIL (the fault simulation's functional pattern is not the STIL file's)"; exit 1; fi; \
	if ! grep -q "^load_enable " $(ATPG_FAULTS)/list.txt; then \
	  echo "No functional flop with a load enable off the chains: nothing planted."; exit 0; fi; \
	grep "^load enable .*stuck-at-$(ATPG_LOAD_ENABLE_STUCK):" $(ATPG_FUNCTIONAL)/faults.out; \
	grep -q "^load enable .*stuck-at-$(ATPG_LOAD_ENABLE_STUCK): class [0-9]*, detected" $(ATPG_FUNCTIONAL)/faults.out || \
	  { echo "Load enable bad input: FAIL (the fault simulation did not detect it)"; exit 1; }; \
	python3 -B atpg/faultsim.py netlist $(BUILD)/final.v $(ATPG_BUILD)/load-enable.v --list $(ATPG_FAULTS)/list.txt \
	  --stuck $(ATPG_LOAD_ENABLE_STUCK) || exit 1; \
	( $(call own_sim_timed,stil_tb,slow,$(ATPG_SDF)/slow_functional.sdf,$(KIT_MEMORIES) $(ATPG_BUILD)/load-enable.v \
	    tb/netlist/bondpad_70x70.v atpg/stil_tb.sv +stil=$(ATPG_STIL) +pattern=functional_link,$(ATPG_BUILD)/bad-load-enable) ); \
	log=$(ATPG_BUILD)/bad-load-enable.log; grep -E "^MISS|Pattern functional_link" $$log | head -3; \
	if grep -q "^MISS functional_link" $$log && grep -q "Pattern functional_link: FAIL" $$log; then \
	  echo "Functional pattern simulation failed on the stuck load enable, as it must."; \
	else echo "Load enable bad input: FAIL (the run did not fail)"; exit 1; fi

# The generator's own checks on bad inputs: the compacted set less its last pattern must miss a
# fault of the full set, and the chain test without chain 3's scan-out strobes must leave that
# chain's scan data faults undetected.
atpg-compaction-bad: $(ATPG_BUILD)/summary.json
	$(ATPG_PYTHON) -B atpg/atpg.py --work $(ATPG_BUILD) --fsim $(ATPG_BUILD)/fsim --check-compaction \
	  --drop-before-check -1 > $(ATPG_BUILD)/compaction-bad.out 2>&1; status=$$?; cat $(ATPG_BUILD)/compaction-bad.out; \
	if test $$status -ne 0 && grep -q "^compaction check: FAIL" $(ATPG_BUILD)/compaction-bad.out; then \
	  echo "Compaction check failed on the shortened set, as it must."; \
	else echo "Compaction check bad input: FAIL (the shortened set passed)"; exit 1; fi

atpg-chain-bad: $(ATPG_BUILD)/summary.json
	ATPG_THREADS=$(ATPG_THREADS) $(ATPG_PYTHON) -B atpg/atpg.py --work $(ATPG_BUILD) --fsim $(ATPG_BUILD)/fsim \
	  --mask-chain 3 > $(ATPG_BUILD)/chain-bad.out 2>&1; status=$$?; cat $(ATPG_BUILD)/chain-bad.out; \
	if test $$status -ne 0 && grep -q "^chain test check: FAIL" $(ATPG_BUILD)/chain-bad.out; then \
	  echo "Chain test check failed without chain 3's strobes, as it must."; \
	else echo "Chain test check bad input: FAIL (the masked chain passed)"; exit 1; fi

# Slack and drivers at the macros' functional inputs, for the cost of observing them in test
.PHONY: atpg-macro-inputs
atpg-macro-inputs: $(ATPG_SIGNOFF)/extracted
	MACRO_DEF=$(ATPG_SIGNOFF)/layout/final.def MACRO_SPEF=$(ATPG_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  $(LAYPNR) -threads $(ATPG_THREADS) -exit atpg/macro_inputs.tcl > $(ATPG_BUILD)/macro_inputs.log 2>&1; \
	  status=$$?; grep -E "^(macros|setup|driver|Macro inputs)" $(ATPG_BUILD)/macro_inputs.log; \
	  test $$status -eq 0 && grep -q "^Macro inputs: PASS" $(ATPG_BUILD)/macro_inputs.log
