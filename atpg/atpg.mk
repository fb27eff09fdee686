# Scan test patterns of the final netlist
ATPG_BUILD = build/atpg
ATPG_THREADS ?= $(THREADS)
ATPG_SAT_SECONDS ?= 900
ATPG_PYTHON = $(ATPG_BUILD)/venv/bin/python

.PHONY: atpg
atpg: $(ATPG_BUILD)/summary.json

$(ATPG_PYTHON):
	mkdir -p $(ATPG_BUILD)
	python3 -m venv $(ATPG_BUILD)/venv
	$(ATPG_BUILD)/venv/bin/pip install -q python-sat==1.9.dev24

$(ATPG_BUILD)/fsim: atpg/fsim.cpp
	mkdir -p $(ATPG_BUILD)
	g++ -O2 -std=c++17 -pthread -Wall -o $@ $<

$(ATPG_BUILD)/model.txt: $(BUILD)/final.v atpg/model.py signoff/own/netlist.py signoff/own/scan_chains.py
	mkdir -p $(ATPG_BUILD)
	python3 -B atpg/model.py $< --liberty $(LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib --out $(ATPG_BUILD) \
	  > $(ATPG_BUILD)/model.out 2>&1 || { cat $(ATPG_BUILD)/model.out; exit 1; }
	cat $(ATPG_BUILD)/model.out

$(ATPG_BUILD)/summary.json: $(ATPG_BUILD)/model.txt $(ATPG_BUILD)/fsim $(ATPG_PYTHON) atpg/atpg.py
	ATPG_THREADS=$(ATPG_THREADS) $(ATPG_PYTHON) -B atpg/atpg.py --work $(ATPG_BUILD) --fsim $(ATPG_BUILD)/fsim \
	  --sat-seconds $(ATPG_SAT_SECONDS) > $(ATPG_BUILD)/atpg.out 2>&1 || { cat $(ATPG_BUILD)/atpg.out; exit 1; }
	cat $(ATPG_BUILD)/atpg.out

# the first patterns applied to the final netlist, four-state and without timing
ATPG_CAPTURE_PATTERNS ?= 40
.PHONY: atpg-capture
atpg-capture: $(ATPG_BUILD)/summary.json
	$(ATPG_PYTHON) -B atpg/bench_vectors.py $(ATPG_BUILD)/patterns.txt --count $(ATPG_CAPTURE_PATTERNS) \
	  --out $(ATPG_BUILD)/vectors.txt
	$(call own_sim,capture_tb,$(KIT_MEMORIES) $(BUILD)/final.v tb/netlist/bondpad_70x70.v atpg/capture_tb.sv \
	  +vectors=$(ATPG_BUILD)/vectors.txt,$(ATPG_BUILD)/capture.log); \
	  $(call own_pass,$(ATPG_BUILD)/capture.log,Capture)
