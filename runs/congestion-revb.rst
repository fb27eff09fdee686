Congestion of revision B: the channel between banks 0 and 1
============================================================

Release 2.1 left 770 congestion markers at global route (``reports/congestion.rpt`` of the rebuilt
``build/fll_chip64``), with no overflow. We read the map and counted the nets through the channel
between the upper banks from the global route's guides, following each net through its buffers to
the logical net.

Cause
-----

699 of the 770 markers lie in the channel between banks 0 and 1 (x 1152.6 to 1349.8 um, 197 um
wide) or just below its mouth in the lane strip, 657 of them on the upright layers (Metal2 and
Metal4). 66 sit at the ring column beside the loop macro and 5 elsewhere. The banks' pins face
south and no upright layer crosses a bank, so most wires from the lane strip to the logic north of
the banks take this channel. The read-bus channel (80 um) is nearly full, and the 66 um strip east
of bank 1 carries only 27 tracks.

Across the channel at the bank row, Metal2 offers about 105 tracks and Metal4 about 261, 371 in
all, against 408 to 523 tracks of demand per row of global-route cells (453 at the middle row).
The via stacks under the six TopMetal1 straps, one every 30 um, leave 2 to 15 tracks in their
columns. The 453 nets at the middle row are:

=========================================================== ====== ===================
Kind                                                        Nets   Share of crossings
=========================================================== ====== ===================
FFT pipeline registers placed north of the banks            133    27.0%
Bank buses: capture and address registers                   57     16.5%
Bank buses: bank 0 read data                                25     5.5%
Bank buses: lanes, crossbar, bank 1                         7      1.9%
Discriminator                                               64     14.1%
Observation trees and the macro inputs they tap             61     13.8%
Clock                                                       14     3.3%
Other                                                       92     17.8%
=========================================================== ====== ===================

The channel also held 705 cells, 52.8% of its 21,907 um2 of free area, mostly the read-select
muxes between the bank captures and the FFT registers, and 226 of the 453 crossings at the middle
row belong to nets with pins on these cells. So the bank buses and the observation trees explain
only about 38% of the load. The cells in the channel are what we can take out without moving a
bank: moving bank 1 flush east would add about 60 um (about 110 tracks) but close the east strip,
and the same move tried at the 48-channel routing changed little (run record "Routes 2 and 3:
congestion, scan order and a clean detailed route").

Fix
---

``bank_channel_density`` (revision B only) puts a partial placement blockage of 20% over the
channel's free part in ``flow/macros.tcl``. The observation trees and their flops stay at their
macros' pin edges. The legalizer takes a partial blockage for a full one, so the channel ends with
no cells, and the wires through it keep their repeaters outside it.

================================ ======== ================== ========= ============ =============
Global route                     Markers  Edges / tracks      Setup,    Hold, fast   Cells in the
                                          over adjusted       func,     (ns)         channel
                                          capacity            slow (ns)
================================ ======== ================== ========= ============ =============
Release 2.1                      770      1,172 / 2,107       +0.615    +0.057       52.8%
Revision B, no cap               534      625 / 645           +0.410    +0.050       51.8%
Cap 20%                          321      390 / 550           +0.593    +0.036       0%
Cap in global placement only     372      455 / 633           +0.518    +0.061       11.3%
Cap 20% with the gates' own      337      420 / 603           +0.705    +0.024       0%
clock tree (kept)
================================ ======== ================== ========= ============ =============

Every run had zero overflow: each edge over its adjusted capacity still had free tracks, and the
flow's last global route, which refuses congestion, passed. The second attempt, which lifted the
cap after global placement, left 11% of the channel filled and more markers, so the first was
kept. Of the 337 markers left, about 110 are in or at the mouth of the channel and about 190 at
the ring column beside the loop macro, which was already at 173 without the cap and is untouched.
No bank moved, so the grid and the IR hot spots are release 2.1's (row B6 does not apply). The
map of the release run is ``runs/fll_chip64b-congestion.png``.

Not done: other cap values, the widening, and holding bank 0's capture flops at its pin edge,
which would take about 55 nets out of the channel and shorten bank 0's read path.
