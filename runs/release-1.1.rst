Release 1.1
===========

The release was built once from a clean clone of commit b1ae8ed into an empty build folder, with
``make signoff``, then ``make signoff-release`` on the same build, then ``make check-handoff
check-handoff-bad``. Nothing of the working tree's build folder was used. The routed DEF came out
byte for byte equal to that of sign-off 6, and the GDS equal record for record apart from its time
stamps (``flow/gds_equal.py``), so the whole-die run of the kit's extra DRC rules on sign-off 6's
GDS stands for this one (record "The kit's extra DRC rules over the whole die").

Sign-off refuses ``--record`` together with ``--release``. The figures were therefore recorded from
sign-off 6 (b1ae8ed commits them), and both runs of this release are held to them by the record
check, which passed 19 of 19 items in each.

=================================== ============ =================================================
Step                                Wall time    Result
=================================== ============ =================================================
Flow, synthesis to filled GDS       3.8 min      0 router violations, keep-out empty, seal ring
                                                 margins 32.2 um on every side
Hand-off views                      1 min        built before sign-off, for its rebuilt check
Sign-off, whole, 8 threads          15.1 min     SIGNOFF PASS, 30 passed
Own checks with bad-input runs      9.2 min      all pass, and every bad-input run failed as it
                                                 must
``make signoff`` in all             29.0 min     exit 0
``make signoff-release``            15.7 min     SIGNOFF PASS with the release bars
Hand-off check and its bad run      2.9 min      PASS, 16 of 16 mode and corner pairs equal to
                                                 sign-off; the bad abstract failed as it must
=================================== ============ =================================================

Sign-off's last lines::

    make signoff:          SIGNOFF PASS fll_chip: 30 passed; not applicable: lock, frozen, levels, faults
    make signoff-release:  SIGNOFF PASS fll_chip: 30 passed; not applicable: lock, frozen, levels, faults

The lock check has nothing to compare in a clone outside the project's own checkout, and prints
N/A there. In the working checkout it passed (2 of 2 items) on the same limits file.

Own checks, lines from the run::

    Scan chains: PASS (5800 of 5800 scan flops on 8 chains)
    Scan shift: PASS (8 of 8 chains shifted through, 5800 flops, 1466 shifts at 40 ns)
    Netlist xprop: PASS, Netlist bist: PASS (clean, and each of the 11 macros faulty in turn)
    Timing checks scan, xprop, bist at slow and fast: PASS (no violation)
    Clock skew slow: PASS (skew 0.268 ns, insertion delay 2.951 ns)
    Clock skew fast: PASS (skew 0.166 ns, insertion delay 1.268 ns)
    Floorplan check: passed (utilization 55.4% of the core less the keep-out, final layout)
    Keep-out (1652.64,1890;2119.2,2358.72): 0 layers with shapes
    Pad antenna: PASS
    mutant runs: every mutated copy failed its run with the expected check
    mutant proof: EQUIVALENT (exit 0), and the stepped-element mutant NOT-EQUIVALENT (exit 1)
    equivalence: RTL to synthesized EQUIVALENT, synthesized to final EQUIVALENT, changed gate found
    Grid current: PASS (smallest margin 42.8%)
    Fill timing: PASS, every slack positive in 24 runs
    IR report: PASS (rails VDD, VSS read in full)

Worst paths
-----------

Setup in ``func`` and ``mbist`` at slow (the same path)::

    Startpoint u_core.u_fft.u_lane0.square_b, clock at 3.015 ns
    Endpoint   u_core.u_fft.sq_mag0[25], data at 9.174 ns
    required 9.876 ns (uncertainty -0.230, pessimism removal +0.232, setup -0.317)
    slack +0.702 ns

Setup in ``scan_shift`` and ``scan_capture`` at slow (an output path; the worst register path is
``spi_mosi`` to ``u_spi_slave.address[0]`` at +25.465 ns)::

    Startpoint u_core.u_spi_slave.miso, clock at 2.867 ns
    u_pad_spi_miso/pad into the 5 pF board load, 5.610 ns
    data at spi_miso 9.314 ns, required 29.770 ns (40 ns period, 10 ns output delay)
    slack +20.456 ns (+20.457 ns in scan_capture)

Hold at fast, every mode (the same path)::

    Startpoint u_core.u_ring.g_macro[3].request_addr[5], clock at 1.084 ns
    Endpoint   u_core.u_ring.g_macro[3].u_ram.u_macro/A_ADDR[5], data at 1.629 ns
    memory clock at 1.234 ns, required 1.519 ns (hold 0.335 of the macro)
    slack +0.110 ns

Flow against sign-off
---------------------

The flow now times with the Liberty that sign-off reads. The difference left is the parasitics: the
flow extracts with the platform's nominal rules, and sign-off takes the kit's rules with 12% more
capacitance at slow and 12% less at fast. The hand-off check shows it, since it times the same
layout from sign-off's extraction at nominal RC too (func at slow: +0.851 ns at nominal RC, +0.702
ns at maximum). On the output paths that bind the scan modes, the flow's extraction also puts about
1.5 pF on each pad's port net, which sign-off does not see.

========================= ========= ========= ========= ========= ========= =========
Mode                      Setup slow          Hold slow           Hold fast
------------------------- ------------------- ------------------- -------------------
\                         flow      sign-off  flow      sign-off  flow      sign-off
========================= ========= ========= ========= ========= ========= =========
func, mbist               +0.780    +0.702    +0.268    +0.276    +0.113    +0.110
scan_shift, scan_capture  +17.651   +20.456   +0.268    +0.276    +0.113    +0.110
========================= ========= ========= ========= ========= ========= =========

The flow's figures are the hand-off check's own timing runs of the final database
(``build/handoff-check/flow_MODE.log``). In the functional modes the flow reads setup 0.08 ns
better than sign-off, and hold within 8 ps. Its repairs keep a 0.08 ns hold margin and aim setup at
0.05 ns, so sign-off's smaller setup figure is still 0.70 ns positive.

Timing with the metal fill (``make fill-timing``, worst of each bound)::

    func, mbist slow:  setup +0.638 (density bound) / +0.657 (fill extracted), hold +0.281 / +0.288
    every mode fast:   hold +0.110 (density bound) / +0.109 (fill extracted)
    scan modes slow:   setup +20.269 (fill extracted)

Views built (build/handoff): the GDS, LEF, netlist, Liberty and SPEF at slow, typical and fast, and
the SDC of the four modes. The LEF, the three Liberty files and the four SDC files equal the
committed ones in ``views/`` (sign-off's rebuilt check, 8 of 8). The hand-off check read the
abstract's 2489.28 x 2729.16 um and 48 pins against the DEF.

Not run in the release: the kit's extra DRC rules (sign-off leaves them out at a release of this
size; the whole-die run on the same GDS is in its own record), scan capture in simulation, and the
typical corner in the timed simulations.
