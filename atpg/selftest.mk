# Self-test of the scan pattern generator on small netlists counted by hand (tests/cases/atpg_small
# and tests/cases/atpg_observe). Include after atpg/atpg.mk: it takes the venv from there. It does
# not need the chip's netlist.
ATPG_SELFTEST_BUILD = build/atpg-selftest
ATPG_SELFTEST_CASES = atpg_small atpg_observe
ATPG_SELFTEST_THREADS ?= 2
# usage: $(call atpg_selftest,case,expected figures,work folder)
atpg_selftest = ATPG_THREADS=$(ATPG_SELFTEST_THREADS) $(ATPG_PYTHON) -B atpg/selftest.py \
  --netlist tests/cases/$(1)/$(1).v --liberty $(LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib \
  --fsim $(ATPG_SELFTEST_BUILD)/fsim --chains 1 --expected $(2) --work $(3)
ATPG_SELFTEST_DEPS = $(ATPG_SELFTEST_BUILD)/fsim $(ATPG_PYTHON) atpg/selftest.py atpg/model.py atpg/atpg.py \
  atpg/spoil.py $(foreach case,$(ATPG_SELFTEST_CASES),tests/cases/$(case)/$(case).v tests/cases/$(case)/expected.txt)
# The lookup of atpg-padding-bad on the observation case, whose padding cell hold1 drives A_ADDR[0].
# usage: $(call atpg_selftest_padding,work folder,classes,pin,log)
atpg_selftest_padding = python3 -B atpg/spoil.py stuck-padding tests/cases/atpg_observe/atpg_observe.v $(1)/padding.v \
  --model $(1)/model.json --classes $(2) --pin '$(3)' --run $(1)/padding.run > $(4) 2>&1

# The flops off the chains of tests/cases/atpg_functional: the model's lines must begin as the
# uncommented lines of its expected.txt.
# usage: $(call atpg_selftest_functional,netlist,work folder,log)
atpg_selftest_functional = mkdir -p $(2); python3 -B atpg/model.py $(1) --liberty $(LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib \
  --out $(2) --chains 1 > $(3) 2>&1 && grep -v "^\#" tests/cases/atpg_functional/expected.txt | \
  while read -r line; do grep -qF "$$line" $(3) || { echo "MISS $$line"; exit 1; }; done
ATPG_SELFTEST_DEPS += tests/cases/atpg_functional/atpg_functional.v tests/cases/atpg_functional/expected.txt

# the simulator built from the current source, apart from the chip run's copy
$(ATPG_SELFTEST_BUILD)/fsim: atpg/fsim.cpp
	mkdir -p $(ATPG_SELFTEST_BUILD)
	g++ -O2 -std=c++17 -pthread -Wall -o $@ $<

.PHONY: atpg-selftest atpg-selftest-bad
atpg-selftest: $(ATPG_SELFTEST_DEPS)
	mkdir -p $(ATPG_SELFTEST_BUILD)
	status=0; $(foreach case,$(ATPG_SELFTEST_CASES), \
	  log=$(ATPG_SELFTEST_BUILD)/$(case).log; \
	  $(call atpg_selftest,$(case),tests/cases/$(case)/expected.txt,$(ATPG_SELFTEST_BUILD)/$(case)) \
	    > $$log 2>&1 || status=1; sed "s|^|$(case): |" $$log; grep -q '^ATPG self-test: PASS' $$log || status=1;) \
	work=$(ATPG_SELFTEST_BUILD)/atpg_observe/solver; log=$(ATPG_SELFTEST_BUILD)/padding.log; \
	$(call atpg_selftest_padding,$$work,$$work/classes.txt,A_ADDR[0],$$log) || status=1; cat $$log; \
	if grep -qx "pattern [0-9]*" $$work/padding.run && grep -q "planted_stuck" $$work/padding.v; then \
	  echo "Padding lookup: PASS (hold1 found at A_ADDR[0], both faults detected)"; \
	else echo "Padding lookup: FAIL"; status=1; fi; \
	work=$(ATPG_SELFTEST_BUILD)/atpg_functional; \
	if $(call atpg_selftest_functional,tests/cases/atpg_functional/atpg_functional.v,$$work,$$work.log); then \
	  echo "Functional flops: PASS (hold_reg off the chain with 15 classes, its load enable hold_mux/S)"; \
	else echo "Functional flops: FAIL (see $$work.log)"; status=1; fi; \
	exit $$status

# The same check against a copy of each case's expected figures with the detected count one higher:
# it must report that count as a miss in both runs and fail.
atpg-selftest-bad: $(ATPG_SELFTEST_DEPS)
	status=0; $(foreach case,$(ATPG_SELFTEST_CASES), \
	  bad=$(ATPG_SELFTEST_BUILD)/bad/$(case); log=$$bad.log; mkdir -p $$bad; \
	  awk '$$1 == "detected" { $$2 = $$2 + 1 } { print }' tests/cases/$(case)/expected.txt > $$bad/expected.txt; \
	  if cmp -s tests/cases/$(case)/expected.txt $$bad/expected.txt; then \
	    echo "ATPG self-test, bad input: FAIL ($(case): the copy is unchanged)"; status=1; fi; \
	  $(call atpg_selftest,$(case),$$bad/expected.txt,$$bad) > $$log 2>&1; result=$$?; sed "s|^|$(case): |" $$log; \
	  if test $$result -eq 1 && grep -q '^MISS random detected: ' $$log && grep -q '^MISS solver detected: ' $$log \
	    && grep -q '^ATPG self-test: FAIL .2 of ' $$log; then \
	    echo "ATPG self-test, bad input: PASS ($(case): the changed count is reported)"; \
	  else echo "ATPG self-test, bad input: FAIL ($(case): the changed count is not reported)"; status=1; fi;) \
	work=$(ATPG_SELFTEST_BUILD)/bad/atpg_observe/solver; \
	$(call atpg_selftest_padding,$$work,$$work/classes.txt,A_MEN,$$work/padding-driver.log); result=$$?; \
	cat $$work/padding-driver.log; \
	if test $$result -eq 1 && grep -q "^spoil: FAIL (sg13g2_buf_1 u2 drives A_MEN .*no hold padding cell)" \
	  $$work/padding-driver.log; then echo "Padding lookup, bad input: PASS (a plain buffer is refused)"; \
	else echo "Padding lookup, bad input: FAIL (the buffer u2 was taken)"; status=1; fi; \
	awk '$$1 == "u1/Y" && $$2 == 0 { $$0 = $$1 " " $$2 " " $$3 " aborted: conflict limit at 2000 conflicts" } { print }' \
	  $$work/classes.txt > $$work/classes-aborted.txt; \
	$(call atpg_selftest_padding,$$work,$$work/classes-aborted.txt,A_ADDR[0],$$work/padding-aborted.log); \
	result=$$?; cat $$work/padding-aborted.log; \
	if test $$result -eq 1 && grep -q "^spoil: FAIL (1 of the two faults of hold1/X undetected)" \
	  $$work/padding-aborted.log; then echo "Padding lookup, bad input: PASS (an undetected stuck-at-0 is refused)"; \
	else echo "Padding lookup, bad input: FAIL (the undetected fault was not reported)"; status=1; fi; \
	work=$(ATPG_SELFTEST_BUILD)/bad/atpg_functional; mkdir -p $$work; \
	sed -e 's/\.D(hd)/.D(t0)/' -e 's/\.Q(hq)/.Q()/' tests/cases/atpg_functional/atpg_functional.v > $$work/spare.v; \
	if $(call atpg_selftest_functional,$$work/spare.v,$$work,$$work.log); then \
	  echo "Functional flops, bad input: FAIL (hold_reg on tie cells was still taken)"; status=1; \
	else echo "Functional flops, bad input: PASS (hold_reg on tie cells is a spare flop)"; fi; \
	exit $$status
