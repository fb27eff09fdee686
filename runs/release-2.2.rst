Release 2.2
===========

Release 2.2 is the 64-channel part with metal-only ECO 1, the loop hold, configuration
``fll_chip64_eco1`` (plan, section "Metal-only ECO 1: loop hold"). It was built from commit
adb1edf in two clean clones, each into an empty build folder, started together on the same
machine: ``make signoff``, which rebuilds and signs off the release 2.1 base before it applies the
ECO, and ``make atpg THREADS=6``, which builds the flow it needs by itself. ``make signoff-release``
then ran on the ``make signoff`` build. Nothing of the working tree's build folder was used.

A first release attempt from 28d1d6d stopped in ``make signoff`` at the base's sign-off, whose
rebuilt check failed::

    fail views/fll_chip64_*.lib: 6 files are committed and 3 built: fll_chip64_eco1_fast.lib, ...
    fail views/fll_chip64_*.sdc: 8 files are committed and 4 built: fll_chip64_eco1_func.sdc, ...

The check's patterns on the configuration's name also took the ECO's committed views, named
``fll_chip64_eco1_*``, which the base's build does not make. The pre-release runs had signed off
the ECO alone, on a base built before its views existed, so they did not see it. Commit adb1edf
names every view file by file, and both configurations passed the rebuilt check on the working
build (8 of 8) before the release was run again from it. Its ``make atpg`` was stopped with it.

=========================================== ============ ==========================================
Step                                        Wall time    Result
=========================================== ============ ==========================================
``make signoff``, base and ECO              88.9 min     exit 0, SIGNOFF PASS for ``fll_chip64`` (30
                                                         checks) and ``fll_chip64_eco1`` (31), every
                                                         own check passed and every bad-input run
                                                         failed as it must
``make atpg THREADS=6``                     71.3 min     exit 0
``make signoff-release``, ECO build         29.0 min     exit 0, SIGNOFF PASS with the release bars
                                                         (31 checks), nothing open
``make check-handoff check-handoff-bad``    about 4 min  PASS, all 16 mode and corner pairs of the
                                                         views equal to sign-off's timing (func at
                                                         slow: setup 0.6699 ns, hold 0.2948 ns);
                                                         the abstract without ``spi_miso`` failed
                                                         as it must
``make gds-layers``, ECO build              under 1 min  13 of 57 layers changed
=========================================== ============ ==========================================

The base rebuilt byte for byte as release 2.1, and the ECO's final DEF and netlist equal those of
the pre-release build in the working tree::

    df6e8533d156e54c50a8bc83f32aa6c2f587865050ca91ffd73d102a810e32a6  build/fll_chip64/final.def
    ffe392e36086f11dd4af9cdb4271ace66b79ad9ac15e59e8666a03c16de880ba  build/fll_chip64/final.v
    83bb7c67328cc819c9d72b7092f85cb493a7e6844e23ed26affe983871e556c2  build/fll_chip64_eco1/final.def
    09a23fb9d84828b6f6d9dcf0d79da9c7b8b7c3ad41e21fae88abed893753ab73  build/fll_chip64_eco1/final.v

The ECO's GDS equals the pre-release one record for record, time stamps aside (``flow/gds_equal.py``:
18,141,473 records), so the kit's extra DRC rules, run over the whole pre-release GDS (``make
drc-extra-rules CONFIG=fll_chip64_eco1``, 85.4 min on two threads), stand for it: PASS, no marker
outside the kit's black boxes, where the 813 markers of the bond pads meeting their I/O cells are
not counted.

The ECO script
--------------

The script reads the release 2.1 final database, finds its taps by query and wires seven spare
cells. Its report of the release run::

    ECO1: register, load enable and read-back from spare_5_4 (1773.8, 1506.3), OR from spare_5_3 (1758.7, 1249.3)
    ECO1: 307 leaves of the ungated core clock
    ECO1: tap CTRL write enable      _32767_                                  5 loads
    ECO1: tap CTRL address decode    _25866_                                  4 loads
    ECO1: tap write data bit 2       u_core.u_spi_slave.req_wdata\[2\]        4 loads
    ECO1: tap core reset             net5880                                  8 loads
    ECO1: tap read value bit 2       _25987_                                  1 loads
    ECO1: tap zero window            u_core.u_disc.res_zero                   4 loads
    ECO1: leaf clknet_leaf_265__00939_, 8 sinks, clock-pin slew at typical 84.2 ps routed, 47.9 ps added by the new pin, 132.2 ps expected
    ECO1: leaf clknet_leaf_272__00939_, 8 sinks, clock-pin slew at typical 52.5 ps routed, 21.8 ps added by the new pin, 74.3 ps expected
    ECO1: clock from leaf clknet_leaf_272__00939_, 74.3 ps expected
    ECO1: spare cells used: spare_5_4_flop_a, spare_5_4_mux, spare_5_4_inv_a, spare_5_4_nand_a, spare_5_4_nand_b, spare_5_3_nor_a, spare_5_3_inv_a
    ECO1: routed leaf clknet_leaf_272__00939_, clock-pin slew at typical 72.2 ps
    ECO1: paths into loop_hold register: setup 4.528 ns, hold 0.226 ns
    ECO1: paths into ack_data[2], the read-back: setup 2.769 ns, hold 0.294 ns
    ECO1: paths into u_loop.zero, the hold decision: setup 5.474 ns, hold 0.327 ns
    ECO1: func_slow setup 0.755 ns, hold 0.301 ns
    ECO1: func_fast setup 4.586 ns, hold 0.095 ns

The other eight candidate leaves were expected at 91.4 to 172.4 ps.

The first version took the nearest clock leaf whose expected clock-pin slew stayed under 135 ps,
which was ``clknet_leaf_265`` at 132.2 ps expected (84.2 ps routed plus 47.9 ps for the new pin's
wire) and 132.5 ps routed. That passed sign-off (SIGNOFF PASS in a pre-release run, clock-pin slew
131.9 ps), but left 18 ps of the 150 ps limit where release 2.1 had 48. The third of the ten
nearest leaves, ``clknet_leaf_272``, branches closer to the spare group and had 74.3 ps expected,
so the script now takes the leaf with the lowest expected slew among the ten. The routed slew of
that leaf is 72.2 ps, and sign-off's worst clock-pin slew is 101.5 ps, as in release 2.1.

=============================== ======================= =======================
Figure                          nearest leaf under 135  lowest expected slew
=============================== ======================= =======================
Leaf                            ``clknet_leaf_265``     ``clknet_leaf_272``
Expected slew at typical        132.2 ps                74.3 ps
Routed slew at typical          132.5 ps                72.2 ps
Sign-off clock-pin slew         131.9 ps                101.5 ps
Hold at slow (sign-off)         +0.297 ns               +0.295 ns
=============================== ======================= =======================

The router took 15 s in all on 8 threads. It routed the 7 new nets, the 7 tapped ones and the 5 tie
nets that let go of the spares' inputs, and jogged 2 neighbours (``clknet_leaf_242`` and
``net4428``), one Metal2 segment each, within 10 um of the spare group. Making every other net
``dont_touch`` through the route did not hold them. Sign-off counts 21 nets rerouted.

Frozen layout and mask layers
-----------------------------

Sign-off's frozen check against the release 2.1 final database passed all 9 items: placement, base
layers, pins, pin order and outline, and the wires and vias of TopVia1, TopMetal1, TopVia2 and
TopMetal2. Its figures are 0 cells added, removed, moved and resized, and 21 nets rerouted. The
layer-by-layer comparison of the two GDS (``make gds-layers``)::

    layer 8/0: changed, shapes added 0, removed 0
    layer 10/0: changed, shapes added 66, removed 51
    layer 10/22: changed, shapes added 14, removed 19
    layer 19/0: changed, shapes added 0, removed 0
    layer 29/0: changed, shapes added 0, removed 0
    layer 30/0: changed, shapes added 49, removed 39
    layer 30/22: changed, shapes added 156, removed 123
    layer 49/0: changed, shapes added 0, removed 0
    layer 50/0: changed, shapes added 17, removed 3
    layer 50/22: changed, shapes added 122, removed 203
    layer 66/0: changed, shapes added 0, removed 0
    layer 67/0: changed, shapes added 14, removed 2
    layer 67/22: changed, shapes added 61, removed 30
    GDS layers: 13 of 57 layers changed: 8/0 10/0 10/22 19/0 29/0 30/0 30/22 49/0 50/0 50/22 66/0 67/0 67/22

Metal1 changed only through the pads of new Via1 cuts. The metal fill was made again by the
release script, which fills Activ and GatPoly from the cells alone, and it moved only near the new
wires.

Sign-off
--------

Both configurations of the run gave SIGNOFF PASS. The base's 30 checks are those of release 2.1
(frozen does not apply to it), with the record check within 2% of release 2.1's figures. The ECO's
31 checks add frozen (9 of 9 items) and the goals of no cell added, removed, moved or resized (7 of
7 with the bench's and the die's). Against the base in the same run:

========================================= ================ ================
Figure (sign-off)                         ``fll_chip64``   ``fll_chip64_eco1``
========================================= ================ ================
Setup at slow, func and mbist             +0.6699 ns       +0.6699 ns
Setup at slow, scan shift                 +20.3903 ns      +20.3902 ns
Hold at slow, func                        +0.2970 ns       +0.2948 ns
Hold at fast, every mode                  +0.0873 ns       +0.0873 ns
Clock-pin slew at typical                 101.5 ps         101.5 ps
Clock skew, registers                     0.244 ns         0.244 ns
Clock latency at slow                     2.7278 ns        2.7279 ns
Power at the power-virus workload         189.034 mW       189.049 mW
IR drop at 1x power, worst rail           0.883%           0.883%
DRC markers / LVS items                   0 / 26 of 26     0 / 26 of 26
========================================= ================ ================

The hold at slow lost 2 ps at a register of the leaf that took the new flop. The new register's
power, about 15 uW, does not show in the drop at the reported digits.

Equivalence
-----------

The patched RTL against its synthesis, and that synthesis against the ECO's final netlist with the
spare flop named after its register, both proved (checker lines in ``tools/``, "Metal-only ECO
1")::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming the run starts fr
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register, assuming inputs held at constants: scan_en=0, test
    Verdict: NOT-EQUIVALENT (exit 1)


The first two verdicts of the run are the BIST element mutant's proof and its bad twin.

Own checks
----------

Every own check of the ECO build passed and every bad-input run failed as it must (39 lines "as
it must" in the log):

- scan shift through all 8 chains (6,557 flops), the four-state run with no unknown control output
  after reset, the BIST and each of the 13 faulty macros found alone, and the timed runs at slow
  and fast with no timing-check violation;
- clock skew 0.243 ns at slow and 0.175 ns at fast, insertion delay 2.874 ns at slow;
- floorplan and keep-out, utilization 55.4% (56.5% with the observation points), no shape in the
  keep-out of the final GDS, no signal wire above Metal5;
- antennas at the pads, worst margin 2.06x;
- current density, smallest margin 35.7%; fill timing in 24 runs, worst setup +0.597 ns and hold
  +0.087 ns; IR report, VDD 1.103% and VSS 0.976% at 1.25 times the power;
- observation taps on all 2,431 live macro input pins;
- the BIST element mutant proved equivalent, and its bad twin found different;
- the ECO script on ``ctrl_intake_en``'s full clock leaf stopped at nine loads.

The IR hot spots are those of release 2.1 (VDD worst at (810.7, 2097.9) um in the northern ring
pairs, 13.24 mV; VSS at (811.9, 2094.1) um, 11.71 mV), since the ECO moved no cell and added 15 uW.

Scan test patterns
------------------

``make atpg`` of the release build, on the ECO's final netlist (collapsed, uncollapsed in brackets):

=================================================== ==================== ====================
Class                                               Release 2.1          Release 2.2
=================================================== ==================== ====================
Detected by capture patterns                        see its record       185,989 (316,509)
Detected by the chain test                                               18,901 (21,525)
Detected by the reset pattern                                            5,916 (6,892)
Detected by the functional pattern                  (no such line)       20 (29)
Undetected, functional flop off the chains          (no such line)       2 (2)
Macro shadow, input side / read-data side           1,317 / 3,107        1,317 / 3,107
Scan path, undetected                               2,913                2,914
Aborted                                                                  13
Test coverage                                       96.63% (96.90%)      96.63% (96.90%)
Fault coverage                                      93.26% (94.17%)      93.27% (94.18%)
=================================================== ==================== ====================

The new register's 22 classes (31 faults) stay in the denominator on their own line. The
functional pattern (3,318 cycles) sets the hold, reads ``CTRL`` back as 0x0005 and ``KP`` as
0x0040, gets the held frame ``0093 0000 0000 6d3b``, clears the hold, gets the updated frame
``0013 0000 000c 3537`` and reads ``CTRL`` as 0x0001 after a ``KP`` write of 0x0044. Its serial
fault simulation ran 321 classes and detected 40, both stuck values of the load enable's select
among them. The two classes left are the flop's ``RESET_B`` stuck at 1 and the zero-window input
of the new OR stuck at 0. The test program is the chain test, 743 capture patterns, 1 reset
pattern and the functional pattern: 613,214 scan cycles, 24.53 ms per die at 25 MHz.

Every pattern passed from the STIL file on the final netlist with SDF at slow and at fast, 4,280,018
bits of the scan patterns and 59,724 of the functional pattern per corner, with no timing-check
violation. Every planted fault failed as it must: a flipped expected bit, an inverter made a
buffer, a flipped result beat, the compacted set without its last pattern, the chain test without
chain 3's strobes, the stuck hold padding at a ring macro's address pin, and the load enable's
select stuck at 1, whose run misses ``spi_miso`` at cycle 605::

    MISS functional_link, cycle 605: spi_miso expected 1, got 0
    Functional pattern simulation failed on the stuck load enable, as it must.

Not run
-------

- The functional pattern is fault simulated without timing, and only for the 321 classes of the
  new logic's reach. The scan patterns are not fault simulated at other corners.
- The 48-channel part was not signed off again. The ECO does not apply to it, and ``make final
  CONFIG=fll_chip THREADS=4`` in the ``make atpg`` clone of adb1edf, after that run, gave release
  1.3's final DEF and netlist byte for byte (``901f126e...`` and ``028c2f14...``), so release 1.3's
  runs stand for it. Its sign-off configuration changed in form only (the bench with the checks
  inside the chip moved into it, and the views are named file by file).
- Dynamic drop is not analysed.
