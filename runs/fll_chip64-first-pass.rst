First full pass at 64 channels
==============================

The derivative ``fll_chip64`` was built with ``make signoff CONFIG=fll_chip64`` from an empty build
folder at commit 8a262ba: the flow to the filled GDS (4.4 min), sign-off's whole run on 8 threads
(20.5 min) and the own checks with their bad-input runs (11 min), 35.5 min in all. The outline is
the one derived in the specification (section "Derivative at 64 channels"), 2,489.28 x 3,001.32 um.

.. image:: fll_chip64-layout.png

The picture is of the release 2.0 layout, which has this pass's floorplan and a rebuilt clock tree
(run record "Clock tree at 64 channels").

Placement
---------

Two things changed between the first placement and this pass, each judged at placement or global
route before any detailed route.

With the pocket north of the loop macro open to cells, the placer filled it with the input link,
the input FIFO and the intake. Their nets then crowded the 100 um channel between the ring column
and the loop macro, the only way down from the pocket, since no vertical layer crosses a macro.
Blocked, as at 48 channels, the pocket's cells moved to the band below the ring column.

The scan chains, stitched by location, stepped from a link flop to an SPI flop in chain 4. The two
clocks have no common period and no crossing bound covers that pair, so the step was timed at their
closest edges::

    Startpoint: u_core.u_link_tx.payload[2]$_DFFE_PN0P_ (link_clk)
    Endpoint:   u_core.u_spi_slave.address[3]$_DFFE_PN0P_/SCD (spi_clk)
                                        -0.905   slack (VIOLATED)

The stitching now puts the next core flop down the chain between such a pair, so every step across
domains is a bounded crossing with the core. The 48-channel chains have no such step, and their
layout is unchanged.

=========================================== ============ ============== ============
Figure                                      Pocket open  Pocket blocked Stitch fixed
=========================================== ============ ============== ============
Setup WNS at placement, func, slow (ns)     +1.177       -0.905         +0.891
Congestion markers at global route          653          607            695
Markers beside the loop macro               208          84             109
Gcell edges over the adjusted capacity      812          786            893
=========================================== ============ ============== ============

Every gcell edge over the adjusted capacity still had free tracks, as at 48 channels (971 edges
there), and the detailed route closed with 0 violations. The markers beside the loop macro come
from the intake's channel state, placed up to the loop macro's top.

Sign-off
--------

Sign-off's last line::

    SIGNOFF FAIL fll_chip64 (not signed off): 29 passed; failed: rebuilt, record; not applicable: frozen, levels, faults

Both failures are bookkeeping, and stand in the pending list. No hand-off view of the derivative
is built or committed yet (``views/fll_chip64.lef`` is missing), and ``runs/signoff.csv`` holds no
figures of ``fll_chip64`` for the record check. Every check of the layout passed, DRC and LVS
included.

Worst paths at slow (setup) and fast (hold), with sign-off's parasitics:

=============== ========= ==============================================================================
Mode            Slack     Path
=============== ========= ==============================================================================
func, mbist     +0.709 ns ``u_fft.stage_pipe[69]`` to ``u_fft.u_xbar.g_write[2].data[26]``
scan_shift      +20.897   ``u_spi_slave.miso`` to ``spi_miso`` (40 ns period)
scan_capture    +20.897   the same output path
hold, all modes +0.094 ns ``u_fft.g_bank[2].rd_addr[7]`` to the bank's ``A_ADDR[7]``
hold at slow    +0.297 ns ``u_loop.ram_wdata[34]`` to the loop macro's ``A_DIN[34]``
recovery, func  +1.271 ns core reset to ``u_ring.g_macro[7].read_d3``
=============== ========= ==============================================================================

The worst register path of the scan modes is ``in_data[12]`` into ``u_link_rx.beat_data[12]``
(+25.863 ns). The flow's own extraction read the functional setup at +0.009 ns, on the bound of
``link_rst_n`` into ``u_link_reset_to_core``. That extraction puts about 1.5 pF on each pad's port
net, which sign-off does not see, and the same path reads +3.09 ns after the clock tree.

================================ ==================== ====================
Figure                           48 channels (1.2)    64 channels
================================ ==================== ====================
Placed cells                     47,520               50,725
Standard-cell area (um2)         769,055              820,738
Utilization, sign-off            51.9%                51.7%
Utilization, plan's definition   55.4%                55.2%
Power at the power virus         165.0 mW             184.4 mW
Clock skew, own check, slow      0.268 ns             0.482 ns
Clock skew, own check, fast      0.166 ns             0.266 ns
Insertion delay, own check, slow 2.95 ns              2.443 ns
Sign-off's clock latency         2.75 ns              2.294 ns
Clock-pin slew at typical        98 ps                100 ps
IR drop at 1.25x, VDD            0.965%               1.080% (12.96 mV)
IR drop at 1.25x, VSS            0.859%               0.958% (11.49 mV)
Grid current, smallest margin    42.8%                38.4% (a Metal1 rail)
Pad antennas, worst margin       2.06x                2.06x (``clk``)
Scan chains                      8 x 725              8 x 781 or 782
Spare cells                      60 groups, 2.1%      72 groups, 1,224 cells, 2.7%
================================ ==================== ====================

Power came out at the specification's estimate of about 185 mW, 132.3 mW of it in the macros
with their full-rate access power. The skew's earliest sink is the
loop macro's clock (1.962 ns), clocked ahead of the registers on purpose; the latest is a lane
register (2.443 ns). Both drop hot spots lie over the ring column (VDD worst at (902.9, 2105.5) um,
over 395 to 1,348 x 1,609 to 2,287 um), where the eight ring macros draw their full-rate power.

Ring read bus from the northern pair
------------------------------------

The read path from ring macros 6 and 7 runs in three registered legs. Slacks in ``func`` at slow
with sign-off's parasitics, from a timing session of the final database:

========================================================= =========
Leg                                                       Slack
========================================================= =========
Macro 6 capture register to ``u_ring.rd_data``            +2.919 ns
Macro 7 capture register to ``u_ring.rd_data``            +2.901 ns
Macro 7 read select (``read_d3``) to ``u_ring.rd_data``   +2.367 ns
``u_ring.rd_data`` to ``u_fft.ring_data_s4`` (lane strip) +5.091 ns
Engine's request (``ring_rd_*``) to macro 7's request     +2.923 ns
Write data to macro 7's ``A_DIN``                         +1.597 ns
========================================================= =========

The read mux's output register sits in the channel of the second pair, so the first leg carries
most of the 2 mm. Its worst path has slow edges on the long nets (0.77 ns at an ``inv_1``) but
meets timing with 2.9 ns to spare, so no register stage is needed on the bus::

    u_ring.g_macro[7].u_ram.rdata[33]/Q     2.944
    rebuffer10491/Y (inv_2)  0.207 pF       3.583
    remap11074/Y (inv_1)     0.117 pF       4.561
    rebuffer10736/Y (inv_2)  0.139 pF       6.193
    u_ring.rd_data[33]/D                    6.240   required 9.141   slack 2.901

Own checks
----------

Every own check passed, and every bad-input run failed as it must::

    Scan chains: PASS (6250 of 6250 scan flops on 8 chains)
    Scan shift: PASS (8 of 8 chains shifted through, 6250 flops, 1580 shifts at 40 ns)
    Netlist xprop: PASS, Netlist bist: PASS (clean, and each of the 13 macros faulty in turn)
    Timing checks scan, xprop, bist at slow and fast: PASS (no violation)
    Clock skew slow: PASS (skew 0.482 ns, insertion delay 2.443 ns)
    Clock skew fast: PASS (skew 0.266 ns, insertion delay 1.104 ns)
    Floorplan check: passed (utilization 55.2%, 13 macros in 4 ring pairs, final layout)
    Keep-out (1621.92,2131.92;2119.2,2630.88): 0 layers with shapes
    Pad antenna: PASS
    equivalence: RTL to synthesized EQUIVALENT, synthesized to final EQUIVALENT, changed gate found
    Grid current: PASS (smallest margin 38.4%)
    Fill timing: PASS, every slack positive in 24 runs (func slow setup +0.612 ns, density bound)
    IR report: PASS (rails VDD, VSS read in full)

The mutant runs and proof were not run. They answer the surviving mutants of sign-off's run at 48
channels, and sign-off's own mutant check passed on this run (100% of all, 95% of control).

Rerun with hand-off views and recorded figures
----------------------------------------------

Two bookkeeping items and one target were closed, and the pass was run again, again with ``make
signoff CONFIG=fll_chip64`` from an empty build folder, at commit 78e1300 with
``SIGNOFF_FLAGS=--record`` (35.5 min):

- ``make handoff`` names each configuration's views after it and keeps them side by side in
  ``build/handoff``. The derivative's views were built from this layout and copied into
  ``views/`` with ``make views CONFIG=fll_chip64``, and sign-off's rebuilt check found all eight
  equal to the ones that the run rebuilt.
- The run wrote the derivative's figures into ``runs/signoff.csv``, and the pending list is empty
  again.
- The spare-cell grid is a layout setting. At 240 um (seven columns and nine rows) it gives 53
  groups, 901 cells, 1.8% of the placed cells.

Sign-off's last line::

    SIGNOFF PASS fll_chip64: 30 passed; not applicable: frozen, levels, faults, record

The record check is not applicable in the run that writes the figures. Every own check passed
again, and every bad-input run failed as it must. The picture above is of this layout.

==================================== ================== ==================
Figure                               First pass         Rerun
==================================== ================== ==================
Setup, func and mbist, slow          +0.709 ns          +0.806 ns
Setup, scan modes, slow              +20.897 ns         +20.824 ns
Hold, every mode, fast               +0.094 ns          +0.102 ns
Placed cells                         50,725             51,105
Standard-cell area (um2)             820,738            821,865
Spare cells                          72 groups, 2.7%    53 groups, 1.8%
Power at the power virus             184.4 mW           184.4 mW
IR drop at 1.25x, VDD / VSS          1.080% / 0.958%    1.074% / 0.947%
Grid current, smallest margin        38.4%              38.2%
Clock skew, own check, slow / fast   0.482 / 0.266 ns   0.559 / 0.274 ns
Insertion delay, own check, slow     2.443 ns           2.623 ns
Sign-off's clock latency / skew      2.294 / 0.223 ns   2.392 / 0.359 ns
Fill timing, func slow setup         +0.612 ns          +0.735 ns
Northern pair capture to rd_data     +2.901 ns          +2.803 ns
Engine's request to macro 7          +2.923 ns          +2.360 ns
==================================== ================== ==================

The worst paths of the rerun at slow are ``u_disc.power_minus[4]`` to
``u_disc.twice_peak_less_minus[32]`` in the functional modes and the ``spi_miso`` output in the
scan modes. Hold binds at ``u_ring.g_macro[1].write_request`` into the macro's ``A_REN``. VDD's
worst drop, 12.89 mV at (733.0, 2067.7) um, lies over the ring column again.

Open points
-----------

- The own clock skew at slow rose to 0.559 ns with the new placement, 41 ps inside the 0.6 ns
  target. The earliest sink is a bank's BIST clock (2.064 ns) and the latest a lane-strip
  register of the ring bus (2.623 ns). The tree's own bound is 0.45 ns, so the rest comes from
  routing and sign-off's extraction.
- The derivative's limits hold no goal on the die area yet.
- The timed netlist runs covered slow and fast only, as at 48 channels.

``make check-handoff check-handoff-bad CONFIG=fll_chip64`` on the rerun's views passed, with 16 of
16 mode and corner pairs equal to sign-off (func at slow +0.806 ns, +0.873 ns at nominal RC), and
the abstract without ``spi_miso`` failed as it must.
