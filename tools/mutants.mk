# Sign-off's surviving mutants: the bench on mutated copies of the RTL in poppy, and the eqcheck
# proof of the mutant that no bench can tell apart. Runs alone (make -f tools/mutants.mk TARGET)
# or included by the top-level Makefile.

MUTANT_DIR ?= build/mutant-copies
MUTANT_KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
MUTANT_RTL ?= $(sort $(wildcard $(SOURCE_DIR)rtl/*.v))
POPPY      ?= poppy
GATESYN    ?= gatesyn
EQCHECK    ?= eqcheck
YOSYS      ?= yosys

.PHONY: mutant-runs mutant-proof mutant-proof-bad

# The bench on the RTL copy in folder $(1), run $(2), into log $(4); $(3) is 'inside' for the bench
# built with the checks inside the chip, else 'pins'.
mutant_bench = $(POPPY) sim -nospecify -DFUNCTIONAL --timescale 1ns/1ps --threads 4 --top fll_tb \
	$$(test $(3) = inside && echo -DINSIDE_CHECKS $(SOURCE_DIR)tb/inside_checks.sv) \
	$(MUTANT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(MUTANT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(MUTANT_KIT)/sg13g2_io/verilog/sg13g2_io.v \
	$(SOURCE_DIR)tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(SOURCE_DIR)tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(patsubst $(SOURCE_DIR)rtl/%,$(1)/rtl/%,$(MUTANT_RTL)) $(SOURCE_DIR)tb/fll_tb.sv +test=$(2) +period_ns=7.519 > $(4) 2>&1

# mutant, run, bench and the failure that the run must report
MUTANT_CASES = \
	sync_stage1_falling/smoke/inside/synchronizer.stage.fll_tb.dut.u_core.u_in_fifo.g_sync.2..u_wr_to_rd.u_stage1 \
	core_reset_bypass_inverted/reset_core/pins/STATUS.mem_ready.1.after.edge.257 \
	core_reset_bypass_inverted/smoke/inside/core.reset.from.fll_tb.dut.u_core.u_core_reset_sync \
	core_reset_bypass_inverted/test_mode/inside/test.mode:.core.reset.from \
	disc_gate_open/smoke/inside/clock.gate.fll_tb.dut.u_core.u_disc.u_clock_gate \
	frame_start_every_group/smoke/inside/clock.gate.fll_tb.dut.u_core.u_disc.u_clock_gate

mutant-runs:
	@mkdir -p $(MUTANT_DIR)/logs
	python3 -B $(SOURCE_DIR)tb/mutant_copies.py $(MUTANT_DIR) $(sort $(foreach case,$(MUTANT_CASES),$(firstword $(subst /, ,$(case)))))
	@for run in smoke reset_core test_mode; do \
	  $(call mutant_bench,$(or $(SOURCE_ROOT),.),$$run,inside,$(MUTANT_DIR)/logs/unmutated.$$run.log); status=$$?; \
	  tail -1 $(MUTANT_DIR)/logs/unmutated.$$run.log | grep -q "^BENCH PASS" && test $$status -eq 0 || \
	    { echo "unmutated RTL, $$run: no BENCH PASS"; exit 1; }; \
	  echo "unmutated RTL, $$run: BENCH PASS"; \
	done
	@for case in $(MUTANT_CASES); do \
	  name=$${case%%/*}; rest=$${case#*/}; run=$${rest%%/*}; rest=$${rest#*/}; bench=$${rest%%/*}; expect=$${rest#*/}; \
	  log=$(MUTANT_DIR)/logs/$$name.$$run.$$bench.log; \
	  $(call mutant_bench,$(MUTANT_DIR)/$$name,$$run,$$bench,$$log); \
	  line=$$(grep -m1 "^BENCH FAIL" $$log | cut -c1-300); \
	  echo "$$name, $$run ($$bench): $${line:-no BENCH FAIL}"; \
	  grep -m1 "^BENCH FAIL" $$log | grep -qE "$$expect" || { echo "  expected a failure matching $$expect"; exit 1; }; \
	done
	@echo "Every mutated copy failed its run with the expected check, and the unmutated RTL passed."

# The element mutant of the memory BIST, proved against the original module from a reset. The
# golden is the reference writer's print of rtl/mbist.v. The copy is lowered to Yosys's gate cells
# with no optimisation, and its x (the decode's unused defaults, as in the golden) are set to 0,
# which golden_x: dont_care allows. RING_MACROS follows the configuration's channel count (8 channels a ring macro).
# usage: $(call mutant_proof,copy,folder)
mutant_proof = rm -rf $(2) && mkdir -p $(2)/in && dir=$$(realpath $(2)) && \
	$(GATESYN) ref --top mbist -G RING_MACROS=$(MUTANT_RING_MACROS) -o $$dir/in/golden.v --findings $$dir/in/golden.findings $(SOURCE_DIR)rtl/mbist.v \
	  > $$dir/ref.log 2>&1 && \
	TMPDIR=/tmp $(YOSYS) -q -p "read_verilog -sv $(1)/rtl/mbist.v; chparam -set RING_MACROS $(MUTANT_RING_MACROS) mbist; hierarchy -top mbist; \
	  proc; flatten; techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr $$dir/in/mutant.v" \
	  > $$dir/lower.log 2>&1 && \
	cp tools/eqcheck_mutant_mbist.yaml $$dir/job.yaml && \
	(cd $$dir && $(EQCHECK) --config job.yaml > run.log 2>&1; echo $$? > status); \
	grep -E "diagnosis: points|Verdict" $$dir/run.log | cut -c1-600 || tail -5 $$dir/run.log

MUTANT_RING_MACROS = $$(( $(CHANNELS) / 8 ))

# Only exit 0 with its EQUIVALENT verdict is a proof.
mutant-proof:
	python3 -B $(SOURCE_DIR)tb/mutant_copies.py $(MUTANT_DIR) bist_element_start
	-@$(call mutant_proof,$(MUTANT_DIR)/bist_element_start,$(MUTANT_DIR)/proof/bist_element_start)
	test "$$(cat $(MUTANT_DIR)/proof/bist_element_start/status)" = 0
	grep -q "Verdict: EQUIVALENT (exit 0)" $(MUTANT_DIR)/proof/bist_element_start/run.log
	@echo "The element mutant of the memory BIST is equivalent to the RTL from a reset."

# The same job on a mutant that the bench catches must find a difference (exit 1), not merely fail.
mutant-proof-bad:
	python3 -B $(SOURCE_DIR)tb/mutant_copies.py $(MUTANT_DIR) bist_element_step
	-@$(call mutant_proof,$(MUTANT_DIR)/bist_element_step,$(MUTANT_DIR)/proof/bist_element_step)
	test "$$(cat $(MUTANT_DIR)/proof/bist_element_step/status)" = 1
	grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(MUTANT_DIR)/proof/bist_element_step/run.log
	@echo "The proof job found the difference in the stepped element, as it must."
