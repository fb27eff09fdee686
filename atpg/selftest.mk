# Self-test of the scan pattern generator on a small netlist counted by hand (tests/cases/atpg_small).
# Include after atpg/atpg.mk: it takes the venv from there. It does not need the chip's netlist.
ATPG_SELFTEST_BUILD = build/atpg-selftest
ATPG_SELFTEST_CASE = tests/cases/atpg_small
ATPG_SELFTEST_THREADS ?= 2
ATPG_SELFTEST = ATPG_THREADS=$(ATPG_SELFTEST_THREADS) $(ATPG_PYTHON) -B atpg/selftest.py \
  --netlist $(ATPG_SELFTEST_CASE)/atpg_small.v --liberty $(LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib \
  --fsim $(ATPG_SELFTEST_BUILD)/fsim --chains 1
ATPG_SELFTEST_DEPS = $(ATPG_SELFTEST_BUILD)/fsim $(ATPG_PYTHON) atpg/selftest.py atpg/model.py atpg/atpg.py \
  $(ATPG_SELFTEST_CASE)/atpg_small.v $(ATPG_SELFTEST_CASE)/expected.txt

# the simulator built from the current source, apart from the chip run's copy
$(ATPG_SELFTEST_BUILD)/fsim: atpg/fsim.cpp
	mkdir -p $(ATPG_SELFTEST_BUILD)
	g++ -O2 -std=c++17 -pthread -Wall -o $@ $<

.PHONY: atpg-selftest atpg-selftest-bad
atpg-selftest: $(ATPG_SELFTEST_DEPS)
	mkdir -p $(ATPG_SELFTEST_BUILD)
	$(ATPG_SELFTEST) --expected $(ATPG_SELFTEST_CASE)/expected.txt --work $(ATPG_SELFTEST_BUILD)/good \
	  > $(ATPG_SELFTEST_BUILD)/good.log 2>&1; status=$$?; cat $(ATPG_SELFTEST_BUILD)/good.log; \
	  test $$status -eq 0 && grep -q '^ATPG self-test: PASS' $(ATPG_SELFTEST_BUILD)/good.log

# The same check against a copy of the expected figures with the detected count one higher: it must
# report that count as a miss in both runs and fail.
atpg-selftest-bad: $(ATPG_SELFTEST_DEPS)
	mkdir -p $(ATPG_SELFTEST_BUILD)/bad
	awk '$$1 == "detected" { $$2 = $$2 + 1 } { print }' $(ATPG_SELFTEST_CASE)/expected.txt \
	  > $(ATPG_SELFTEST_BUILD)/bad/expected.txt
	@if cmp -s $(ATPG_SELFTEST_CASE)/expected.txt $(ATPG_SELFTEST_BUILD)/bad/expected.txt; then \
	  echo "ATPG self-test, bad input: FAIL (the copy is unchanged)"; exit 1; fi
	$(ATPG_SELFTEST) --expected $(ATPG_SELFTEST_BUILD)/bad/expected.txt --work $(ATPG_SELFTEST_BUILD)/bad \
	  > $(ATPG_SELFTEST_BUILD)/bad.log 2>&1; status=$$?; cat $(ATPG_SELFTEST_BUILD)/bad.log; \
	  if test $$status -eq 1 && grep -q '^MISS random detected: ' $(ATPG_SELFTEST_BUILD)/bad.log \
	    && grep -q '^MISS solver detected: ' $(ATPG_SELFTEST_BUILD)/bad.log \
	    && grep -q '^ATPG self-test: FAIL (2 of ' $(ATPG_SELFTEST_BUILD)/bad.log; then \
	    echo "ATPG self-test, bad input: PASS (the changed count is reported)"; \
	  else echo "ATPG self-test, bad input: FAIL (the changed count is not reported)"; exit 1; fi
