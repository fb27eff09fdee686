Scan test patterns: fault list, pattern generation and coverage
===============================================================

We generated stuck-at patterns for scan capture on the release 1.1 final netlist (the release
run's ``final.v``, byte-identical to ``build/fll_chip/final.v``) with the fragment ``atpg/atpg.mk``.
The fragment was not yet included in the Makefile then, so it ran as
``make -f Makefile -f atpg/atpg.mk -o build/fll_chip/final.v atpg-capture``, which makes the
patterns (target ``atpg``) and then applies the first 40 to the netlist. An earlier run of
``atpg`` alone with ``THREADS=6`` gave the same counts, coverage and patterns. The capture model,
the fault classes and the pattern file are described in the scripts' README (Scan test patterns).
Capture follows the scan capture constraints: ``test_mode`` = 1, ``scan_en`` = 0, ``rst_n`` = 1.

Model and fault list
--------------------

The model has 246,059 primitive gates, 5,820 sources (5,800 scan flops and 20 free inputs) and
5,818 observe points (5,800 captures and 18 outputs). The chains trace as 8 of 725 flops from
``in_data[i]`` to ``out_data[i]``, none of them inverting. Clock gates and test clock muxes were
followed for every scan flop.

==================================================== ===========
Faults                                               Count
==================================================== ===========
Stuck-at 0 and 1 on every cell pin, before collapsing 330,026
of these on the clock network (outside the model)     16,372
Classes after collapsing                              198,133
==================================================== ===========

Results
-------

=============================================== =========== ============
Class                                           Collapsed   Uncollapsed
=============================================== =========== ============
Detected                                        161,596     263,647
Untestable, blocked by the test-mode constants  23,446      27,057
Untestable, macro or spare flop shadow          6,816       15,179
Untestable, tied                                4,744       5,593
Untestable, unused output                       1,232       1,773
Untestable, redundant (SAT proof)               269         332
Aborted at 20,000 conflicts                     30          73
Clock network, not modelled                     (none)      16,372
=============================================== =========== ============

============================================= ==================================
Figure                                        Value
============================================= ==================================
Test coverage, collapsed                      99.98%
Fault coverage, collapsed                     81.56%
Test coverage, uncollapsed, clock undetected  94.13%
Fault coverage, uncollapsed                   79.89%
Patterns                                      2,506 (1,486 random, 2,236 from the
                                              solver, 3,722 before compaction)
Cycles per die                                1,820,081 ((2,506 + 1) x 725 + 2,506)
Test time per die at 25 MHz                   72.8 ms
============================================= ==================================

Test coverage is detected over all faults less the proved untestable ones. The uncollapsed figure
counts the clock-network faults as undetected, because the capture model leaves them out. Most of
them will stop a shift, so the chain test should find them, but that was not simulated. The 6,816
shadow faults include 2,895 that the solver could detect only with chosen macro output values.
They need memory-aware patterns to be covered. Of the 23,446 blocked classes, 16,778 sit on ``SCD``
and ``SCE`` pins, the scan path that capture can't see and the chain test covers, and 4,233 on
``RESET_B`` pins, whose stuck-at 1 only a pattern that pulses ``rst_n`` can find.

Run times of the make run (4 threads, 4 min 36 s wall clock in all): model 15 s, random patterns
2.4 s, solver 172 s, compaction 1.5 s, responses 0.3 s, and the netlist bench about 73 s.

Checks
------

- 20 detected faults, picked at random, were confirmed by a full evaluation of good and faulty
  model in Python on their recorded pattern.
- Every fault with a structural untestable class stayed undetected by the random patterns and by
  the final set (the run stops if one is detected). The compacted set detects the same number of
  faults as the full one. A rerun of ``atpg`` with this final check added gave the same figures.
- The first 40 patterns were applied to the final netlist by ``capture_tb`` in the simulator,
  four-state from X, without timing, with the kit's cell, pad and memory models::

      Capture: PASS (40 patterns, 204560 bits compared, 28160 unknown)

  With one expected unload bit flipped, the same bench fails, as it must::

      MISS pattern 0 chain 0 unload bit 0: expected 0, got 1
      Capture: FAIL (3 patterns, 1 of 15342 bits wrong)

- The model script fails on a netlist with an unknown cell type and on one with chain 0 cut at
  its scan-out mux (``chain 0 after ...remainder[12]$_DFFE_PN0P_ reaches nothing``, then
  ``Capture model: FAIL``).

Not done yet
------------

- STIL output and a timed simulation of the patterns (slow and fast, with SDF).
- A netlist simulation of all 2,506 patterns. A run of all of them was stopped after 30 minutes,
  so only the first 40 were checked.
- A CI test of the generator on a small circuit.
- Chain test patterns, and a simulation of the clock-network faults with them.
- Pattern count: each solver answer fills only its own cone, and no secondary faults are
  targeted. Dynamic compaction should cut the 2,506 patterns considerably.
- The 30 aborted faults were not retried with a larger budget.
