Mutants and coverage on the RTL
===============================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic from the
RTL as Yosys reads it, and runs every bench run on each. Each mutant is one inverted or stuck bit
in a flat copy of the chip, selected at run time. On the frozen RTL five of them survived the
bench, and the previous version of this record explained them by reading alone. We now answer
each one with a check that fails on it, or with a proof that no bench can tell it apart.

Runs
----

The RTL is the frozen one in every run. Runs A and B used the bench as released (last changed in
ea6fce3), and runs C and D the bench of commit d5a07b7. At the time the checkout's sign-off
configuration kept its settings in ``signoff/fll_chip_common.toml``, which
``signoff/fll_chip.toml`` includes.

=== ============================================================================== ==================
Run Command                                                                        Bench
=== ============================================================================== ==================
A   ``signoff run signoff/fll_chip.toml --only lock,design,bench,mutants -j 4``    the bench as
    ``--out build/signoff/mutants-h``                                              released
B   the same with ``--only design,bench,coverage``, on an export of commit         the bench as
    bbb6230                                                                        released
C   ``signoff run signoff/fll_chip.toml --only lock,design,bench,coverage,``       the design's bench
    ``mutants -j 4 --out build/signoff/mutants-h``
D   as C, with a configuration that includes ``signoff/fll_chip.toml`` and adds    design's bench and
    the extra bench below, ``--out build/signoff/mutants-inside-h``                the extra bench
=== ============================================================================== ==================

============================== ================ ================ ================= ========
Figure                         Before (A, B)    After (C)        After (D)         Bar
============================== ================ ================ ================= ========
Mutants, all modules           27 of 30, 90%    28 of 30, 93.3%  30 of 30, 100%    85%
Mutants, control logic         18 of 20, 90%    18 of 20, 90%    19 of 20, 95%     70%
Coverage, lines                99.695%          99.695%          99.695%           90%
Coverage, branches             99.552%          99.552%          99.552%           90%
Bench runs on the RTL, total   3.1 s            2.8 s            2.9 s             40 s
============================== ================ ================ ================= ========

Every check in these runs passed, with ``design`` at 14 of 14 items. The draw is the same in all
of them, since it follows the RTL's text. Sign-off counts an extra bench for coverage and mutants
but not at a release, and run D says so: "all: 93.3% by the design's own bench alone, which is
what binds at a release".

The checks inside the chip
--------------------------

Three of the survivors change no result and no timing that the specifications fix at the pins,
so they can only be caught by looking at cells inside the chip. Sign-off's design check refuses that in the
design's bench: a first try with the checkers in the bench failed it with "fail bench/inside: 4
places where the bench reaches inside the design" (the four ``bind`` lines). The checks are
therefore compiled only with the define ``INSIDE_CHECKS`` and ``tb/inside_checks.sv``, and that
build is meant as sign-off's extra bench of the same top:

.. code-block:: toml

    [[extra_bench]]
    top = "fll_tb"
    files = ["tb/fll_tb.sv", "tb/inside_checks.sv"]
    defines = ["INSIDE_CHECKS"]
    timescale = "1ns/1ps"
    plusargs = ["+test=smoke", "+test=reset_core", "+test=reset_link", "+test=test_mode"]

These lines are not yet in the sign-off configuration, so run C is what a plain ``signoff run``
gives today. The checkers are bound to the kit cells that the RTL instantiates. Sign-off gives a
netlist run no define of its own, but it simulates a netlist as one flat module of Liberty
functions in which none of these cells is instantiated, so the checks drop out there. The
testbench notes describe the checks and the count of checkers that each run prints. That count
was seen to fail once, on a copy of ``tb/inside_checks.sv`` without the bind to the clock gate
cell: "BENCH FAIL latency: inside checks: 44 synchronizer stages, 2 reset releases and 0 clock
gates, expected 2 releases and 5 gates".

Survivors and their answers
---------------------------

Each mutant was also applied to a copy of the RTL by ``tb/mutant_copies.py`` under
``build/mutant-copies/``, and the bench was run on the copy in the four-state simulator with the
kit's cell models (``make -f tools/mutants.mk mutant-runs``). Each copy failed the run given with
the line shown, and the unmutated RTL passed the same runs. In run D, sign-off's own mutants
failed in Verilator on the same checks: number 15 first in the extra bench's ``test_mode`` run, 23
in ``reset_core`` of the design's bench, and 25 and 93 in the extra bench's ``smoke`` run.

1. ``sync_cell`` stage 1 on the falling edge (all, number 15), in
   ``u_core.u_in_fifo.g_sync[2].u_wr_to_rd``. Bit 2 of the input FIFO's write pointer then reaches
   the core a cycle early in half of the phases, which the Gray code tolerates, so no result
   changes. The stage check in the extra bench holds every synchronizer stage to a rising edge of
   a clock pin::

       BENCH FAIL smoke: synchronizer stage fll_tb.dut.u_core.u_in_fifo.g_sync[2].u_wr_to_rd.u_stage1.u_stage_check
       clocked at 5.073 ns, which is no rising edge of clk, link_clk or spi_sclk (8.8 ns)

2. ``reset_sync`` with its test-mode select inverted (all, number 23), in
   ``u_core.u_core_reset_sync``. The functional core reset is released as ``rst_n`` rises, two
   edges early, and in test mode it goes through the synchronizer. The design's bench now catches
   it from the pins: the ``reset_core`` run times two STATUS reads across the end of the memory
   clear, which the interface specification (section "Resets") puts at the 258th rising edge of
   ``clk`` after ``rst_n`` rises. The mutant ends it at the 256th::

       BENCH FAIL reset_core: STATUS.mem_ready 1 after edge 257 of clk since rst_n rose, expected to rise at edge 258 (765168.3 ns)

   The reset check of the extra bench fails as well, in functional and in test mode::

       BENCH FAIL smoke: core reset from fll_tb.dut.u_core.u_core_reset_sync.u_bypass.u_mux.u_release_check is 1 with
       the pin's reset at 1 and 0 clock edges since it rose, expected the release at the second (328.4 ns)
       BENCH FAIL test_mode: test mode: core reset from fll_tb.dut.u_core.u_core_reset_sync.u_bypass.u_mux.u_release_check
       is 0, rst_n 1 (302.1 ns)

3. The discriminator's clock gate held open (all, number 25). The gate check of the extra bench
   requires every gate to stay closed in the idle window at the end of a run (the last 600 link
   cycles of the wait after the script) unless the run set ``CTRL.cg_force``::

       BENCH FAIL smoke: clock gate fll_tb.dut.u_core.u_disc.u_clock_gate.u_gate.u_gate_check passed a clock edge while
       the chip is idle (204755.9 ns)

4. ``fft_engine`` frame_start on every group 0 (control, number 93). The mutant leaves
   ``s5_group == 0`` alone in the strobe, and the group field of the idle pipeline is 0, so
   ``frame_start`` stays high whenever the engine is idle. The extra strobes reload
   ``stream_channel`` with the value it holds already, but they also hold the discriminator's
   clock gate open, and the same gate check fails with the same line as number 25.

5. ``mbist`` element at a start (control, number 97). The mutation inverts the constant of the
   ``ST_IDLE`` item in the decode of ``element`` alone. In ``ST_IDLE`` the register then takes the
   drain's update (0 or hold) instead of 0 at a start, and in ``ST_CLEAR`` it holds, as it did.
   ``element`` is 0 on every path into ``ST_IDLE``, so nothing changes from a reset, and no bench
   can see it, inside the chip or not. The equivalence checker proves ``rtl/mbist.v`` equal to the
   mutated copy from a reset (``make -f tools/mutants.mk mutant-proof``): pass verdict with exit
   0, in mode reset with free registers, where the copy is lowered to Yosys's gate cells without
   optimisation and the reference's x (unused decode defaults, in both) may take any value. The
   same job on the copy with bit 0 of the element step stuck at 0 (control mutant 101, which the
   bench catches) found the difference and exited 1 (``mutant-proof-bad``). The checker's lines are
   kept with the job in ``tools/``.

What still survives
-------------------

Sign-off still lists number 97 as a survivor, because its own analysis leaves it undecided. The
proof above stands for it. At a release only the design's bench counts, and there 15,
25, 93 and 97 survive (28 of 30 and 18 of 20, above both bars). No pin rule of the specification
bounds the crossing latency that 15 changes, and 25 and 93 change only when the discriminator's
clock runs, which costs power and not function. That 25 and 93 change no output was read from the
RTL and was not proved.

Not run
-------

Sign-off's gate-level simulation was not among the groups run. Instead the design's bench was
built as sign-off builds it for the netlist runs of sign-off 4, on that run's netlists. All 12 runs
passed on the final netlist from a random start, and ``reset_core`` from three random starts and
from all ones on both the synthesized and the final netlist. The bench built with
``INSIDE_CHECKS`` printed "inside checks: none, no kit cell of the RTL is instantiated (a
netlist)" on the final netlist and passed. Both builds of the bench also passed all 12 runs on the
RTL in the four-state simulator.

At 64 channels
--------------

The 64-channel configuration builds the same RTL with ``NUM_CHANNELS`` = 64 (8 ring macros). Its
bench reads the vectors in ``tests/cases/channels64`` and sweeps every channel number in the
``errors`` run. Both configurations were run at commit c455d36, with the extra bench of the checks
inside the chip, which the shared sign-off settings now hold:

=== ====================================================================================
Run Command
=== ====================================================================================
E   ``signoff run signoff/fll_chip64.toml --only lock,design,bench,coverage,mutants -j 3``
    ``--out build/signoff/fll_chip64-function`` (again through ``make function64``)
F   the same on ``signoff/fll_chip.toml``, ``--out build/signoff/fll_chip-function48``
=== ====================================================================================

============================== ================= ================= ========
Figure                         48 channels (F)   64 channels (E)   Bar
============================== ================= ================= ========
Mutants, all modules           30 of 30, 100%    30 of 30, 100%    85%
Mutants, control logic         19 of 20, 95%     19 of 20, 95%     70%
Design's own bench alone       93.3% and 90.0%   93.3% and 90.0%
Proved equivalent by sign-off  20, 29, 91, 95    20, 29, 91, 95
Set aside by sign-off's rule   10, 104, 106      10, 104, 111
Coverage, lines                99.695%           99.695%           90%
Coverage, branches             99.552%           99.552%           90%
Bench runs on the RTL, total   2.7 s             3.4 to 4.9 s      40 s
``update_interval_cycles``     550               550               640
``update_latency_cycles``      628               628               800
============================== ================= ================= ========

All five checks passed in both runs. The draw follows the RTL's text, so both sizes draw the same
30 mutants over all modules. In control logic one mutant differs: at 64 channels the write select
of ``g_code_phase[61]`` stuck at 1 (number 112, caught by ``errors``) takes the place of the MISO
window mutant of ``spi_slave`` (number 113 at 48 channels, caught by ``latency``), which shifts
the numbers from 98 on. Set-aside 111 at 64 channels is the same mutant as 104 at 48, and 104 at
64 the same as 106 at 48.

Number 97, the ``mbist`` element at a start, is again the only survivor, and again sign-off leaves
it undecided. It is answered by the same proof as at 48 channels. The 64-channel ``mbist`` has
``RING_MACROS`` = 8, while the proof rule in ``tools/mutants.mk`` elaborates 6, so the rule's job
was run by hand with 8 for the reference and for the lowered copy, on 3 threads. It gave the pass
verdict with exit 0, and the same job on the stepped-element copy (number 101 at 48 channels,
caught by the bench) found the difference and exited 1. No bench test was added for a mutant.

The bench was also run at both sizes in the four-state simulator with the kit's cell models, as
``tools/mutants.mk`` builds it (on 3 threads), with ``-DNUM_CHANNELS=64`` and without it. All 12
runs passed at both sizes, and so did the four runs of the extra bench at 64 channels ("inside
checks: 44 synchronizer stages, 2 reset releases, 5 clock gates").

The channel sweep of the ``errors`` run is not among the drawn mutants' catches. On a copy of
``rtl/intake.v`` whose range check compares the low 7 bits of the channel alone, the vectors'
part of the run passed and the sweep failed at 64 channels::

    BENCH FAIL errors: channel sweep: 2 result frames for channel 0, expected 1 (889062.1 ns)
    BENCH FAIL errors: channel sweep: register 0a reads 0083, expected 00c3 (mask ffff) (897282.1 ns)

Not run: the gate-level simulation of sign-off at 64 channels, because no 64-channel netlist was
built for it. The hand proof of number 97 at 8 ring macros is not repeated by any make rule yet.
