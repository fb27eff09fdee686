Release 2.0
===========

Release 2.0 is the 64-channel part ``fll_chip64``. It was built from commit 5453ed3 in three clean
clones, each into an empty build folder, started within two minutes of each other on the same
machine: ``make signoff`` (64 channels), ``make signoff CONFIG=fll_chip`` (48 channels) and ``make
atpg THREADS=8`` (64 channels), which builds the flow it needs by itself. ``make signoff-release``,
``make check-handoff check-handoff-bad`` and ``make mutant-proof mutant-proof-bad`` then ran on the
64-channel build. Nothing of the working tree's build folder was used.

Commit 5453ed3 holds the hand-off views and recorded figures of a pre-release build of commit
a025b91 (``make signoff SIGNOFF_FLAGS=--record`` from a clean clone, then ``make views``), so that
sign-off's rebuilt and record checks compare the release with it. The three 64-channel builds came
out byte for byte equal to each other and to the pre-release build::

    0300ddae62c9b462...  build/fll_chip64/final.def   (release make signoff, make atpg, pre-release)
    d1bd2d16cf718ea6...  build/fll_chip64/final.v

and the 48-channel build byte for byte equal to release 1.3's::

    901f126eca75776e27a146af1dda4973a4b812393b94ea113fa3a0baebb8040c  build/fll_chip/final.def
    028c2f14ffb5e711828cee7681ac7e88c80373026fe92b661eae8b45261fd37a  build/fll_chip/final.v

The runs shared 15 cores with each other and with the whole-die run of the kit's extra DRC rules,
so their wall times are longer than on a quiet machine.

============================================ ============ ==========================================
Step                                         Wall time    Result
============================================ ============ ==========================================
``make signoff``, 64 channels                63.2 min     exit 0, SIGNOFF PASS, every own check
                                                          passed and every bad-input run failed as
                                                          it must
``make signoff CONFIG=fll_chip``             56.6 min     exit 0, SIGNOFF PASS, the same
``make atpg THREADS=8``, 64 channels         72.3 min     exit 0
``make signoff-release``, 64 channels        27.8 min     exit 0, SIGNOFF PASS with the release bars,
                                                          nothing open
``make check-handoff check-handoff-bad``     6 min        PASS, 16 of 16 mode and corner pairs
                                                          equal to sign-off, and the abstract
                                                          without ``spi_miso`` failed as it must
``make mutant-proof mutant-proof-bad``       under 1 min  survivor 97 proved equivalent from a reset,
                                                          and the stepped element found different
``make drc-extra-rules``, pre-release GDS    101 min      PASS, 0 markers in 272 extra-rule
                                                          categories (run record "The kit's extra
                                                          DRC rules over the whole die")
============================================ ============ ==========================================

Sign-off
--------

Sign-off's last lines at 64 channels, with the die-area goal of the locked limits in force::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 0 s
    SIGNOFF PASS fll_chip64: 30 passed; not applicable: lock, frozen, levels, faults

The goals are ``bench_update_interval_cycles`` 550 (at most 640), ``bench_update_latency_cycles``
628 (at most 800) and ``die_area_um2`` 7,471,126 (at most 7,480,000). The lock check is not
applicable in a clone, which has no lock folder beside it. The run with the release bars on the same build ended::

    SIGNOFF PASS fll_chip64: 30 passed; not applicable: lock, frozen, levels, faults

At 48 channels::

    SIGNOFF PASS fll_chip: 30 passed; not applicable: lock, frozen, levels, faults

Some lines of the 64-channel run's reports::

    PASS  slack        78 of 78 items passed, 252 s
    PASS  clocks       26 of 26 items passed, 436 s
      port_skew/func/slow_1p08V_125C/link_clk pass 0.099734 ns (at most 0.73311)
    PASS  ir           2 of 2 items passed, 781 s
    PASS  drc          3 of 3 items passed, 1752 s
    PASS  lvs          26 of 26 items passed, 1963 s
      top/fll_chip pass compared 147376 instances, 52137 nets and 48 ports
    figures: setup_slack_ns=0.68868 hold_slack_ns=0.073139 power_mw=184.6 synth_cells=39358 die_area_um2=7.4711e+06

Worst path per mode and corner (sign-off's parasitics, 5% OCV, 0.23 ns setup and 0.05 ns hold
uncertainty):

============ ====== ====== ========= ======================================================================
Mode         Corner Check  Slack ns  Path
============ ====== ====== ========= ======================================================================
func, mbist  slow   setup  +0.689    ``u_fft.g_bank[0].u_bank.u_macro`` read into ``a_capture[26]``
func, mbist  slow   hold   +0.301    ``u_ring.g_macro[3].read_request`` into ring macro 3
func, mbist  fast   setup  +4.607    ``u_disc.power_minus[4]`` to ``twice_peak_less_minus[32]``
func, mbist  fast   hold   +0.073    ``u_ring.write_high`` into ring macro 2
scan modes   slow   setup  +21.082   ``u_spi_slave.miso`` to the ``spi_miso`` pad (scan_clk)
scan modes   slow   hold   +0.301    as in func
scan modes   fast   setup  +26.135   as at slow
scan modes   fast   hold   +0.073    as in func
============ ====== ====== ========= ======================================================================

Clock tree
----------

Our skew script on sign-off's parasitics, before (first full pass at 64 channels, commit 78e1300)
and after (release 2.0). The change is the tree's settings alone (run record "Clock tree at 64
channels").

=============================== ================================================= =================================================
Figure                          First full pass                                   Release 2.0
=============================== ================================================= =================================================
Skew at slow, macros included   0.559 ns                                          0.314 ns
Skew at fast                    0.274 ns                                          0.138 ns
Insertion delay, slow / fast    2.623 / 1.208 ns                                  2.296 / 0.994 ns
Earliest sink at slow           2.064 ns, ``g_bank[3]`` ``B_BIST_CLK``            1.983 ns, ring macro 6 ``A_BIST_CLK``
Latest sink at slow             2.623 ns, ``u_fft.ring_data_s4[30]``              2.296 ns, ``g_bank[2].u_bank.a_capture[16]``
Earliest sink at fast           0.935 ns, ring macro 1 ``A_CLK``                  0.855 ns, ``u_intake.s1_q[15]``
Latest sink at fast             1.208 ns, ``u_fft.ring_data_s4[30]``              0.994 ns, ``g_bank[3].rd_addr[2]``
Macro clock pins at slow        2.064 to 2.489 ns                                 1.983 to 2.130 ns
Sign-off's skew (registers)     0.359 ns                                          0.263 ns
Setup, func and mbist, slow     +0.806 ns                                         +0.689 ns
Setup, scan modes, slow         +20.824 ns                                        +21.082 ns
Hold, every mode, slow / fast   +0.356 / +0.102 ns                                +0.301 / +0.073 ns
=============================== ================================================= =================================================

Layout
------

.. image:: fll_chip64-layout.png
   :alt: Final layout of the 64-channel part: pads, macros, the keep-out and the placed cells

.. image:: fll_chip64-congestion.png
   :alt: Congestion markers of the global route over the macros and blockages

The global route of the release run (its ``grt.def`` equal to the pre-release build's) ended
without overflow, since its last pass runs without ``-allow_congestion``. Its report lists 476
congestion markers, gcell edges whose usage passed the adjusted capacity while tracks remained
free, as in the first full pass (695 there). Most lie in the gap between banks 0 and 1, where the
lanes' buses leave the bank strip, and beside the loop macro at the ring column. The detailed route and the ECO ended with 0
violations.

Power and IR drop
-----------------

The run record "IR drop of the 64-channel part" gives the power by group (184.6 mW, 132.3 mW of
it in the 13 macros), the drop maps and the hot spots before and after. At 1.25 times the power
the worst drop is 12.80 mV (1.067%) on VDD and 11.50 mV (0.958%) on VSS, against 2%. The grid
current check's smallest margin is 38.2%, on a Metal1 rail.

Scan test patterns
------------------

``make atpg`` made the patterns from the release's final netlist, 6,250 scan flops in 8 chains of
781 and 782 flops. The classes follow the usual definition (run record "Scan test patterns: fault
classes, chain test, reset and functional patterns" describes the model and the classes). Counts
are collapsed, with uncollapsed ones in brackets, against the 48-channel part of release 1.3:

=========================================================== =================== ===================
Class                                                       64 channels (2.0)   48 channels (1.3)
=========================================================== =================== ===================
Detected by capture patterns                                177,046 (295,532)   167,699 (277,714)
Detected by the chain test                                  17,032 (19,733)     16,358 (18,908)
Detected by the reset pattern                               6,134 (7,392)       5,517 (6,462)
ATPG-untestable, macro shadow                               6,680 (17,011)      5,704 (14,325)
Undetected, blocked in capture only                         3,294 (3,709)       2,544 (2,844)
Aborted at 200,000 conflicts                                10 (10)             10 (50)
Unobservable, spare flops                                   742 (954)           840 (1,080)
Blocked by the test-mode constants in every cycle           75 (346)            76 (298)
Tied                                                        5,166 (6,298)       4,984 (6,193)
Unused output                                               1,113 (1,648)       1,240 (1,816)
Redundant                                                   390 (457)           273 (336)
All                                                         217,682 (353,090)   205,245 (330,026)
=========================================================== =================== ===================

::

    test coverage 95.25%, fault coverage 91.97% (collapsed)
    test coverage 93.96%, fault coverage 91.38% (uncollapsed)
    compaction check: PASS (724 patterns detect the 177046 classes of the full set)
    chain test check: PASS (all 11716 scan data classes detected)
    STIL: build/atpg-fll_chip64/fll_chip64.stil, 8 chains of 781 to 782 flops, shifted in 782 cycles,
      chain test and 725 patterns (1 of them reset patterns), 569970 cycles, 22.799 ms per die at 25 MHz;
      functional pattern 1459 cycles
    Pattern simulation slow: PASS (chain test and 725 patterns in 7 runs, 3948164 bits compared, 569970 cycles)
    Pattern simulation fast: PASS (chain test and 725 patterns in 7 runs, 3948164 bits compared, 569970 cycles)
    functional-slow: Pattern functional_link: PASS (26262 bits compared, 1459 cycles)
    functional-fast: Pattern functional_link: PASS (26262 bits compared, 1459 cycles)
    Pattern simulation failed on the flipped run, as it must.
    Pattern simulation failed on the changed run, as it must.
    Functional pattern simulation failed on the flipped result beat, as it must.
    Compaction check failed on the shortened set, as it must.
    Chain test check failed without chain 3's strobes, as it must.

Every one of the 16 simulations reported no timing-check violation. The test coverage meets the
95% aim on the collapsed faults and misses it on the uncollapsed ones by 1.04 points, for the same
cause as at 48 channels: the macros' shadow and the faults blocked in capture only stay in the
denominator. The test takes 569,970 scan cycles and 1,459 functional cycles at 40 ns, 22.86 ms per
die. The functional pattern's expected outputs came from the RTL at 64 channels and equal those at
48 channels, since the pattern uses channel 0 alone, so it tests nothing that only the larger part
has. Ten faults stay aborted. The padding of an inverted chain in the STIL file is tested only on
generated data, since no chain of this netlist loads a flop inverted.

Not run again
-------------

The 48-channel part's ``make signoff-release``, hand-off check, patterns and extra-rules DRC were
not repeated, since its layout is byte for byte that of release 1.3 and those runs stand for it.
