Observation points in the 64-channel layout
===========================================

These runs brought the observation trees of the macros' inputs (plan, section "Observation of the
macros' inputs") into the 64-channel layout. Each ran the flow from the release 2.0 floorplan to
the final database on 7 threads; the comparison is a rebuild of release 2.0 (commit cf9ac91) on the
same machine, whose final DEF is byte for byte that of the release. Setup and hold are the ECO
stage's own figures on its extraction, and the markers are the global route's congestion markers,
gcell edges over the adjusted capacity with tracks still free. The last run's layout is the one
that release 2.1 signed off.

=========================== ============ =========== ========= ============ ======================
Run                         Setup after  Hold after  Markers   Route        Trees
                            the ECO      the ECO               violations
=========================== ============ =========== ========= ============ ======================
Release 2.0, rebuilt        +0.703 ns    +0.109 ns   476       0            none
1: inserted before GP       +0.340 ns    +0.114 ns   828       not read     1,117 XOR cells off
                                                                            every tree
2: inserted after GP        +0.481 ns    +0.112 ns   452       0            313, all nets read
3: inserted before GP       +0.674 ns    +0.117 ns   788       0            307, all nets read
4: as 3, rebuilt trees      +0.754 ns    +0.095 ns   770       0            307, 1,487 nets read
   start at their flop
=========================== ============ =========== ========= ============ ======================

Run 1 lost 0.36 ns of setup. Its power estimate (``make observe-power``) gave 4.5 mW, and the
netlist showed why: 1,117 XOR cells drove nothing. The script kept each tree's XOR cells in a Tcl
dict with ``dict lappend``, which made every tree look as if it had one XOR cell, so each rebuild
made new cells and left the old ones on the functional nets as loads. With the list built properly
(run 3) the final netlist has exactly one XOR cell fewer than inputs in every tree.

Runs 2 and 3 compared the two places for the step. After global placement (run 2) the engine's
placement stays that of release 2.0 and the global route is as clean as the release's, but setup
came to 0.481 ns; we did not trace which paths lost it. Before global placement
(run 3), with each flop held at its pins while the placer runs, setup came to 0.674 ns against
0.703 ns, with 788 markers, 718 of them beside the banks, most in the gap between banks 0 and 1
where release 2.0 had its markers too. Neither route overflowed and both detailed routes ended with no violation, so we
kept run 3's order.

Sign-off's electrical check of run 3 failed at six data pins of bank 1::

    fail slew/func/slow_1p08V_125C: 6 pins over; worst u_core.u_fft.g_bank[1].u_bank.u_macro/B_DIN[31]
      1.12 ns (at most 0.5952), u_core.u_fft.g_bank[1].u_bank.u_macro/B_DIN[30] 1.053 ns (at most 0.5952)

Both nets had one extra load, the first XOR cell of tree 17 of bank 1, 820 um away at (1220, 775)
um, where the placer had put it for the nets that the tree read at insertion. A rebuilt tree
reused its XOR cells where they stood, and the last move of the taps comes after the ECO's design
repair, so nothing buffered the long wire. Every cell of a rebuilt tree now starts at its flop and
the detailed placement legalizes it there (run 4). Sign-off's electrical and slack checks then
passed in every mode at every corner, and setup rose to 0.754 ns.

A 48-channel build during these runs, with the scripts of run 3 (``make final CONFIG=fll_chip``,
8 threads), gave the final DEF and netlist of release 1.3 byte for byte (sha256 901f126e... and
028c2f14...), since the step is off there; the run record "Release 2.1" repeats that with the
release's scripts.

Not checked in these runs: the scan and functional patterns on the changed netlist, which release
2.1's ``make atpg`` simulated, and DRC and LVS, which its ``make signoff`` ran.
