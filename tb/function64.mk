# Vectors and function checks of the 64-channel configurations

THREADS ?= 4
CASES64       = tests/cases/channels64
CASES64_CHECK ?= build/cases64-check
FUNCTION64_OUT ?= build/signoff/fll_chip64-function
BENCH64_OUT    ?= build/signoff/fll_chip64-bench

.PHONY: cases64 cases64-check bench64 function64

# vectors from the reference model of release 2.1, in the frozen copy of its sources
CASES64_GENERATOR = frozen/release-2.1/model/gen_cases.py
cases64:
	python3 $(CASES64_GENERATOR) --channels 64 --out $(CASES64)

# The committed vectors must equal a fresh run of the generator.
cases64-check:
	rm -rf $(CASES64_CHECK)
	python3 $(CASES64_GENERATOR) --channels 64 --out $(CASES64_CHECK) > /dev/null
	diff -r $(CASES64_CHECK) $(CASES64)
	@echo "The vectors in $(CASES64) equal the generator's output."

# sources and bench alone, for quick work on the bench
bench64: cases64-check
	signoff run signoff/fll_chip64.toml -j $(THREADS) --only design,bench --out $(BENCH64_OUT)

# sign-off's function checks: sources, bench, coverage and mutants
function64: cases64-check
	signoff run signoff/fll_chip64.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out $(FUNCTION64_OUT)

# Vectors of metal-only ECO 1, from the patched generator in the ECO's copy of the sources. The
# committed vectors must equal a fresh run of it.
CASES_ECO1       = tests/cases/eco1/channels64
CASES_ECO1_CHECK ?= build/cases-eco1-check

.PHONY: cases-eco1 cases-eco1-check
cases-eco1:
	$(MAKE) --no-print-directory eco-sources CONFIG=fll_chip64_eco1 BUILD=build/fll_chip64_eco1
	python3 build/fll_chip64_eco1/src/model/gen_cases.py --channels 64 --out $(CASES_ECO1)

cases-eco1-check:
	$(MAKE) --no-print-directory eco-sources CONFIG=fll_chip64_eco1 BUILD=build/fll_chip64_eco1
	rm -rf $(CASES_ECO1_CHECK)
	python3 build/fll_chip64_eco1/src/model/gen_cases.py --channels 64 --out $(CASES_ECO1_CHECK) > /dev/null
	diff -r $(CASES_ECO1_CHECK) $(CASES_ECO1)
	@echo "The vectors in $(CASES_ECO1) equal the patched generator's output."

# Vectors of revision B, from the project's own generator. The committed vectors must equal a fresh
# run of it.
CASES_REVB       = tests/cases/revb/channels64
CASES_REVB_CHECK ?= build/cases-revb-check

.PHONY: cases-revb cases-revb-check
cases-revb:
	python3 model/gen_cases.py --channels 64 --out $(CASES_REVB)

cases-revb-check:
	rm -rf $(CASES_REVB_CHECK)
	python3 model/gen_cases.py --channels 64 --out $(CASES_REVB_CHECK) > /dev/null
	diff -r $(CASES_REVB_CHECK) $(CASES_REVB)
	@echo "The vectors in $(CASES_REVB) equal the generator's output."
