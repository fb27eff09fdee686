Routes 2 and 3: congestion, scan order and a clean detailed route
=================================================================

The first full pass routed globally with overflow allowed and left 92,642 violations after
detailed routing, most of them Metal5, Metal3 and Metal2 shorts. Its global route reported::

    GRT-9012 15% of the die asks for more than detailed routing can fill, up to 1196% near (1382.4, 964.8) um.
    With 59429 tracks over 115% and 24587 gcell edges short of free tracks ...

The worst gcells lay at the west edges of the macros (the upper banks, the ring column and the loop
macro), where wires that cannot cross a macro on Metal2 to Metal4 wait for the few Metal5 tracks
between the straps. The layer adjustments of 0.3, 0.25 and 0.1 let the global route promise far
more of Metal2 and Metal3 than the router can use in the cell rows.

We changed four things:

* Layer adjustments of 0.65 (Metal2), 0.5 (Metal3) and 0.15 (Metal4, Metal5), in global and
  detailed routing. The last global route before detailed routing now runs without allowing
  congestion, so any overflow stops the flow there.
* Scan chains by band: chain *i* takes the *i*-th of eight horizontal bands of equal flop count and
  runs in 40 um rings around its output pad, so it ends beside ``out_data[i]``. The old order cut one
  serpentine over the whole die into eight pieces. Placed wire length at global route went from
  5.70 m to 3.22 m with this, the new RTL and the new adjustments together. We did not separate
  their shares.
* The scan-enable tree names its cells ``scan_en_buf*`` and its nets ``scan_en_net*``, since one
  name for both made the netlist unreadable. A ``sg13g2_buf_16`` at the core edge beside the
  ``scan_en`` pad now drives the root, so the pad no longer sees the tree's top level.
* Banks 1 and 3 keep the west column's phase to the 60 um TopMetal1 straps (route 3). In route 2 a
  strap covered each of their west edges by its last half micron, and the grid's via arrays there
  broke TopVia1 spacing (10 markers) and Metal5 spacing (2 markers).

A trial with bank 1 flush with the core's east edge (a wider corridor between the upper banks)
changed little at global route (4,447 gcell edges over the adjusted capacity against 4,566), so it
was not kept.

=============================== ============ ============ ============
Figure                          Route 1      Route 2      Route 3
=============================== ============ ============ ============
Gcell edges short of tracks     24,587       0            0
Edges over adjusted capacity                 4,566        6,217
Detailed-route violations       92,642       12           0
Antenna violations (router)     172 (s/o)    0            0
Setup WNS, func, slow (ns)      -0.64 (GR)   +0.208 (GR)  +0.028 (final)
Hold WNS, func, slow/fast (ns)               +0.067/-0.006 +0.239/+0.080
Detailed route, wall time       16 min       32 s         32 s
=============================== ============ ============ ============

Route 3 by stage (func, slow setup and hold, fast hold, in ns):

============================ ======== ========= =========
Stage                        Setup    Hold slow Hold fast
============================ ======== ========= =========
Clock tree                   +0.746   +0.117    +0.100
Global route                 +0.331   +0.077    -0.031
Detailed route, extracted    -0.862
Final, after the ECO         +0.028   +0.239    +0.080
============================ ======== ========= =========

Route 3 is the latest RTL (synthesis reran when the ring read register landed). Its extracted
setup after detailed routing was -0.862 ns, and the ECO stage repaired it to +0.028 ns with a
clean incremental route. The router still reports 30.8% of the wire off the tracks; this is no
violation.

Still open: hold in the scan modes at the flow's own timing, -1.40 ns slow and -0.66 ns fast, from
the ``rst_n`` and ``link_rst_n`` inputs into the reset synchronizers and a few discriminator flops.
The flow repairs hold in ``func`` only. Sign-off has not yet read routes 2 and 3.
