Netlist simulations on the routed netlist
=========================================

The scan shift, the four-state check after reset and the memory BIST ran on the routed netlist
that the flow's final stage wrote on 22 December (``final.v``, sha256 ``eb357515...``). The
netlist was copied into the run's build folder first, so that a rebuild of the flow could not
change it during the runs. It holds 45,519 timed instances (cells, pads and macros) and 5,800
scan flops. Every run below was
started as::

    make TARGET OWN_NETLIST=build/own-sim/final.v OWN_BUILD=build/own-sim OWN_THREADS=3 \
         SIGNOFF_OUT=build/own-sim/signoff

and every one gave the expected result. Nothing in the checks had to be fixed for the routed
netlist. They were extended in three ways: a single-port fault model, a report of each scan chain,
and runs with delays from the sign-off parasitics.

Zero-delay runs
---------------

================================ ====================================================== ========
Target                           Result                                                 Runtime
================================ ====================================================== ========
``own-scan``                     8 chains of 725 flops shifted through                  7.2 s
``own-xprop``                    known outputs and registers after reset                1.0 s
``own-bist``                     ``BIST_STATUS`` = 0001, ``BIST_FAIL`` = 0000           1.5 s
``own-bist-fault``               each of the 11 macros faulty in turn, named alone      18.8 s
================================ ====================================================== ========

The scan trace now gives each chain's length and its two pins, and the bench judges a chain
shifted through when all of its 741 compared bits are right and both values came out::

    chain 3: 725 flops, scan-in in_data[3], scan-out out_data[3], \u_core.u_link_rx.beat_data[1]$_DFF_PP0_ to ...
    chain 3: in_data[3] to out_data[3], 725 flops, 741 bits compared, 0 wrong, shifted through
    Scan shift: PASS (8 of 8 chains shifted through, 5800 flops, 1466 shifts at 40 ns)

Memory faults
-------------

The fault run used to cover the four banks only. A single-port model of
``RM_IHPSG13_1P_256x64_c2_bm_bist`` now does the same for the ring and loop macros. Its write data
loses one bit behind the BIST mux, so functional and BIST writes both see the fault. The bench
builds the expected ``BIST_FAIL`` from the fault plusargs (bit 4 for the loop macro, bit 5 + m for
ring macro m) and requires exactly that value with ``BIST_STATUS.fail`` set.

======================= =============================================================
Plusarg                 Meaning
======================= =============================================================
``+stuck_bank=B``       Port B of bank B is faulty (two-port model)
``+stuck_ring=M``       Ring macro M is faulty (single-port model)
``+stuck_loop``         The loop macro is faulty (single-port model)
``+stuck_bit=N``        The bit held at 0, 5 by default; the runs use 37 on the 64-bit macros
``+fault_bank=B``       The bench expects bank B in ``BIST_FAIL``
``+fault_ring=M``       The bench expects ring macro M
``+fault_loop``         The bench expects the loop macro
======================= =============================================================

Each of the 11 runs reported its own macro and no other::

    faulty SRAM: chip_tb.dut.u_core.u_ring.g_macro[3].u_ram.u_macro, write data bit 37 stuck at 0
    BIST_FAIL = 0100, failing: ring 3
    faulty SRAM: chip_tb.dut.u_core.u_loop.u_state_ram.u_macro, write data bit 37 stuck at 0
    BIST_FAIL = 0010, failing: loop

Runs with delays
----------------

The simulator's help lists SDF annotation with a choice of minimum, typical or maximum values, so
the three checks also ran with delays. The SPEF came from a sign-off run of the parasitics check
alone on the same layout (``signoff run signoff/fll_chip.toml --only parasitics -j 3 --out
build/own-sim/signoff``, 2 min 47 s). Its three corner items passed with 0 of 47,370 loaded nets
unannotated. The run still ended in FAIL, because the pending row for parasitics, written at the
first full pass, now has nothing under it. ``signoff/own/write_sdf.tcl`` writes an SDF at slow and
at fast from the exported DEF and that SPEF, without constraints, and stops if a loaded net has no
parasitics. The runs take maximum delays at slow and minimum at fast, and every timing-check
violation puts X into its flop.

Two things in the kit's views needed a change to the SDF copy that the runs read
(``signoff/own/sdf_mode.py``):

* The scan flop models check setup and hold on both D and SCD, whatever SCE holds. In the
  functional runs the SCD pins that follow an SPI-domain flop on the chain then fail against the
  core clock, although SCD is not selected. Four core flops did so in a first trial by hand on the
  unfiltered file (``updates[0]``, ``ack_data[13]``, ``ack_data[15]``, ``bist_fail_map[11]``).
  The functional runs now leave out the SCD checks of the scan flops, and the scan run leaves out
  the D checks (23,200 rows each).
* The memories' Liberty has no arc from the BIST clock to the read data, so BIST reads would have
  come back after the model's own 1 ns instead of about 5.3 ns at slow (1.9 ns at fast). The copy
  repeats the functional clock's 704 read rows for the BIST clock, since both pins are tied to
  ``clk`` in the wrappers.

===================================================== ========== ==========
BIST run, violations after the resets are released    Slow       Fast
===================================================== ========== ==========
SDF as written (trial by hand)                        2          3
SCD checks left out, BIST read paths added            0          0
===================================================== ========== ==========

``make own-timed`` (58 s for both SDF files and the six runs) gave::

    Scan shift: PASS (8 of 8 chains shifted through, 5800 flops, 1466 shifts at 40 ns)
    SDF: 45519 of 45519 cells, 179519 of 179519 paths, 88020 of 88020 checks applied, 11 negative check pairs infeasible; every instance fully annotated
    Timing checks scan-slow: PASS (no violation)
    Timing checks xprop-slow: PASS (no violation, 1 before 293 ns while the resets were held)
    Timing checks bist-slow: PASS (no violation, 1 before 293 ns while the resets were held)
    Timing checks scan-fast: PASS (no violation)
    Timing checks xprop-fast: PASS (no violation, 1 before 293 ns while the resets were held)
    Timing checks bist-fast: PASS (no violation, 1 before 293 ns while the resets were held)

The one early violation in each chip run is a setup check at 6.0 ns (slow) or 4.6 ns (fast),
while the flops are still in reset and their inputs settle from X. The functional results at both corners were the
same as at zero delay.

Bad inputs
----------

=========================== ============================================================ ========
Target                      Planted fault, and what caught it                            Runtime
=========================== ============================================================ ========
``own-scan-bad``            Chain 3 cut or two scan links swapped: trace FAIL, and       16.0 s
                            chain 3 not shifted through (741 and 378 wrong bits)
``own-xprop-bad``           Reset of the ``out_valid`` flop removed: ``out_valid`` X     1.5 s
``own-bist-bad``            Bank 2 faulty, clean result expected                         1.5 s
``own-bist-fault-bad``      Bank 2 faulty with bank 1 expected, and ring 3 faulty with   3.1 s
                            ring 4 expected (ring 3 must show in ``BIST_FAIL``)
``own-timed-bad``           Hold of 2 ns on the scan data of flop 363 of chain 3 at      19.2 s
                            slow: 560 violations, 378 wrong bits on chain 3
=========================== ============================================================ ========

::

    MISS BIST_FAIL reads 0100 (ring 3), expected 0200 (ring 4) (69431.0 ns)
    chain 3: in_data[3] to out_data[3], 725 flops, 741 bits compared, 378 wrong, not shifted through, first at shift 726 (out x, expected 1)
    Timing checks hold-race: FAIL (560 violations)

Not run
-------

* Scan capture, and the chip in test mode with ``scan_en`` low. The scan bench holds ``rst_n``
  high, so the scan-mode hold misses that the flow reports from the reset inputs (-0.66 ns at
  fast) are not exercised here.
* The fault runs with delays, since the fault models have no timing, and the typical corner.
* The 44 SDF entries from the ports to the bond pads were not applied. They carry no delay and the
  bond pads have no function.
* Which 11 pairs of negative limits at slow the simulator could not meet together is not known. It
  does not say, and none of them shows as a violation.
* The clock skew and IR scripts. The SPEF of this run would serve the skew script.
