Equivalence of the CI netlist
=============================

The CI netlist (``global.v``, scan flops swapped in and chains stitched after global placement)
used to be proved against the RTL in one job, which ended inconclusive after its 3,600 s budget
with 700 registers of the reference unknown. It now passes in two steps and about 12 s.

Cause
-----

The job required the netlist to match every x of the reference, whatever value the x stands for.
The reference holds x in the default values of some selections and in the intake, which reads its
per-channel tables (``w_position``, ``w_pending``, ``queue_head``, ``slot_position``) past the end
for channel numbers 48 to 63. Synthesis fills these with whatever is cheapest, so no netlist can
match every x. The registers fed from them, ``u_intake.wr_addr`` first, never paired, and the
search ran out of time. With the hints read and nothing else changed, the proof of the
synthesized netlist against the RTL stopped the same way after 865 s, with the same 700 registers
unknown and ``wr_addr[0]`` named as the suspect.

A second fault hid behind it. The pad models came in a Verilog file of their own, which the
synthesis stages do not include, so the checker refused every stage and ran without hints.

Fix
---

``make equivalence`` now runs two jobs:

1. The RTL against the synthesized netlist, with the synthesis stages as hints and an x of the
   reference taken as don't-care. The pad library is given instead of the pad models, so the
   stages are read and the pads are boxes compared at their pins. The core is then proved for any
   value of the test and reset inputs behind the pads, and no input is held.
2. The synthesized netlist against the CI netlist, with registers paired by name and all their
   pins compared. Scan is held off (``scan_en`` and ``test_mode`` at 0) through the pad models.
   The scan outputs share ``out_data[7:0]`` behind the ``test_mode`` mux, so no port is removed.
   A paired proof holds from any state, so this step names no reset.

The budgets are 180 s for the first step and 120 s for the second. CI now fails on any result
other than a pass, and the ``equivalence`` row has left the list of open items.

``make equivalence-bad`` runs the second step on a copy of the CI netlist in which the first
two-input AND on the frequency loop's product is made an OR. It passes only if the checker reports
a difference, since a refused job or a spent budget also ends with an error.

Runs
----

All runs used 4 threads on a build of synthesis and the flow through global placement. Runs 1 to 5
used the RTL frozen at commit 1c5dddf, and runs 6 to 8 that of commit 482906e, which puts the
test-mode reset selects on mux cells. The first row is the last CI run before this change.

=== ============================================== ============ ===================== =======
Run Job                                            Candidate    Result                Wall
=== ============================================== ============ ===================== =======
\-  One job, as in CI before                       ``global.v`` inconclusive          3,600 s
1   RTL, pad library (hints read), x must match    ``synth.v``  inconclusive          865 s
2   One job as before, x as don't-care             ``global.v`` equivalent            19 s
3   RTL, pad models (no hints), x as don't-care    ``synth.v``  equivalent            21 s
4   Step 1, AND on the loop's product made an OR   ``synth.v``  inconclusive          280 s
5   Step 2, first AND of the netlist made an OR    ``bad.v``    not equivalent        1 s
6   Step 1                                         ``synth.v``  equivalent            9.8 s
7   Step 2                                         ``global.v`` equivalent            0.7 s
8   Step 2, AND on the loop's product made an OR   ``bad.v``    not equivalent        1.3 s
=== ============================================== ============ ===================== =======

Run 4 had a budget of 300 s. The AND of run 5 drives the BIST write enable of the FFT banks, and
the target takes one on the loop's datapath instead, so that the changed gate is plainly
functional. In run 8 the checker named the changed gate as the suspect and 60 differing points,
the first at ``u_core.u_loop.wr_data[18]``.

The whole of ``make equivalence equivalence-bad`` took 12.2 s of wall time in runs 6 to 8, with a
peak of 0.9 GB in step 1.

========================================= ================== ==================
Figure (runs 6 and 7)                     Step 1             Step 2
========================================= ================== ==================
Registers, reference / candidate          5,806 / 5,805      5,805 / 5,805
Outputs compared                          18                 18
Box pins compared                         3,250 (55 boxes)   3,206 (11 macros)
Instances dropped, reference / candidate  20 / 20            20 / 229
========================================= ================== ==================

The 55 boxes of step 1 are the 11 macros and 44 signal pads. The dropped instances are the supply
pads, and in the CI netlist also the corners and pad fillers. The one register of the reference
without a partner is ``u_fft.stage_pipe[78]``, which synthesis removed as unused. The checker's own
lines from these runs are kept with the tool files.

Run 2 shows that the don't-care alone would have closed the old job. We kept the two steps because
the second proves each layout in under a second and names a changed gate, while the first step on
a changed netlist (run 4) used its whole budget and ended without a trace. A fault that synthesis
brought in may likewise end step 1 as inconclusive after 180 s, which fails CI as well.

Not checked
-----------

Glitches and races on clocks and resets are not looked for, and step 2 proves the functional mode
only. Scan shift is covered by the netlist simulations of the project's own checks. The routed
netlist is not part of CI. The whole ``make ci`` was not run for this record.
