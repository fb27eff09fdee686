Release 1.0
===========

The release was built once from a clean clone of commit afbe02a into an empty build folder, with
``make signoff SIGNOFF_FLAGS=--record`` and then ``make handoff check-handoff check-handoff-bad``.
Nothing of the working tree's build folder was used. The routed DEF came out byte for byte equal to
that of sign-off 4 (built with 6 threads, the release with 8).

=================================== ============ =================================================
Step                                Wall time    Result
=================================== ============ =================================================
Flow, synthesis to filled GDS       5 min        route 4, 0 router violations, keep-out empty,
                                                 seal ring margins 32.2 um on every side
Sign-off, whole, 8 threads          17 min       SIGNOFF OPEN: 28 passed, routing open
Own checks on the final netlist,    2.3 min      all pass, and every bad-input run failed as it
DEF and GDS, with bad-input runs                 must
IR report                           seconds      VDD 0.957%, VSS 0.855% at 1.25 x power virus
``make signoff`` in all             24.5 min     exit 0
Hand-off views and their check      3.5 min      PASS against the release run's sign-off, and the
                                                 bad abstract failed as it must
=================================== ============ =================================================

Sign-off's last line::

    SIGNOFF OPEN fll_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record
      fail top_layer: 44 nets above Metal5: clk on TopMetal2 at 1187.000 105.000 um, in_data[0] on TopMetal2 ...

The record check was not applicable in this run because ``--record`` wrote runs/signoff.csv from
it, which is committed (8acb0e4). Later runs are held to those figures.

Own checks, lines from the run::

    Scan chains: PASS (5800 of 5800 scan flops on 8 chains)
    Scan shift: PASS (8 of 8 chains shifted through, 5800 flops, 1466 shifts at 40 ns)
    Netlist xprop: PASS
    Netlist bist: PASS                  (clean, and each of the 11 macros faulty in turn)
    Clock skew slow: PASS (skew 0.399 ns, insertion delay 2.134 ns)
    Clock skew fast: PASS (skew 0.182 ns, insertion delay 0.917 ns)
    Floorplan check: passed
    Seal ring: margins west 32.20, south 32.20, east 32.20, north 32.20 um
    Keep-out (1652.64,1890;2119.2,2358.72): 0 layers with shapes
    IR report: PASS (rails VDD, VSS read in full; the limit itself is judged by sign-off's ir check)

The timed scan, four-state and BIST runs at the slow and fast corners (SDF from the release run's
parasitics) passed as part of ``own-checks``. Their bad-input runs, and those of the scan trace,
the BIST fault runs, the skew script, the IR report, the floorplan check (a cell in the keep-out
and a signal wire on TopMetal1) and the keep-out check of the GDS, all failed as they must.

Views built (build/handoff): fll_chip.gds, fll_chip.lef, fll_chip.v, fll_chip_slow.lib,
fll_chip_typ.lib, fll_chip_fast.lib, the SPEF at slow, typical and fast, and the SDC of func,
mbist, scan_shift and scan_capture. The hand-off check timed the netlist from these views in every
mode at slow and fast and found the same setup and hold as sign-off in all 16 pairs, and read the
abstract's 2489.28 x 2729.16 um and 48 pins against the DEF.

Not run in the release: the kit's extra DRC rules over the whole die (sign-off leaves them out
above 10,000 cells), scan capture in simulation, and the typical corner in the timed simulations.
