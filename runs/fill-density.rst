Fill to the kit's density rules
===============================

Sign-off 2 (route 3) and sign-off 3 (route 4) both failed the kit's density deck. Sign-off 3
reported::

    OPEN  drc          GFil.g 1, M1.j 1, M2.j 1, AFil.g2 1, M1Fil.h 1, M2Fil.h 14, M3Fil.h 4, M4Fil.h 3, M5Fil.h 11

The old fill had three limits. It kept all metal fill out of every pad-ring cell, although the
signal pads and the pad fillers leave Metal2 almost empty (0 to 13% of their area) and much of
Metal1 free; the pad ring is about a quarter of the die. It treated the via cells of the power
grid as placed cells, so Activ and GatPoly fill stopped short of every via stack. And its one
pattern of 2 x 5 um boxes, 1.2 um apart, never reached the gaps between wires. The windows around
the keep-out suffer most, since the empty square takes up to a third of each of them.

The spacing markers at the north pad-ring corners in sign-off 2 came from the seal ring drawn
rotated, as the record "Sign-off 2: route 3 rebuilt from the committed files" explains. The ring
has been centred since route 4, and neither sign-off 3 nor our back-end run on the new fill shows
a marker there.

What we changed in the fill script:

* Metal fill now goes over the I/O cells, pad fillers and corner cells, clear of their own shapes.
  It stays out of the bond pads on every layer, and out of the SRAMs on Metal1 to Metal4, the
  layers of their LEF obstructions. Metal5 and the top metals are filled over the SRAMs too.
* Each layer takes two or three passes: 4.5 um boxes on Metal1 and Metal2 and 4 um boxes on
  Metal3 to Metal5, 0.5 um apart, then 2 um and 1.1 um boxes in the gaps the earlier passes leave.
  This fill keeps 0.5 um from the layer's wires, and top-metal fill 3 um. The script stops if a
  pattern puts the boxes of one pass closer than the layer's fill spacing; we saw it stop on the
  1.2 um boxes at 1.6 um that first broke the kit's 0.42 um rule.
* Via cells, which hold only wiring, no longer keep Activ and GatPoly fill away. Activ fill is
  4 um boxes at 6.25 um, and GatPoly fill lies as bars in the lanes between them, 0.3 um clear, so
  that no GatPoly fill overlaps Activ fill.
* The tiles run in four rounds of tiles two apart, on ``THREADS`` worker processes. The fill step
  took 142 s with 3 workers; the old one took 167 s in one.

Fill on the inputs of route 3, laid by the old and the new script inside the same centred ring:

========== ================== ==================
Layer      Old fill (mm2)     New fill (mm2)
========== ================== ==================
Activ      0.427              0.621
GatPoly    0.257              0.475
Metal1     0.432              1.318
Metal2     0.743              2.432
Metal3     0.697              1.264
Metal4     0.648              1.228
Metal5     0.670              1.606
TopMetal1  0.343              0.944
TopMetal2  0.280              0.868
========== ================== ==================

The kit's density deck, run as sign-off runs it (one thread, deep mode, the layout's extent as
the boundary), gave no marker on either layout. Global density, in percent:

========== =========== =========== =========== =========== ==========
Layer      Sign-off 2  Sign-off 3  New fill,   New fill,   Limits
           (route 3)   (route 4)   route 3     route 4
========== =========== =========== =========== =========== ==========
Activ      35.16       35.30       38.08       38.02       35 to 55
GatPoly    13.84       13.42       16.51       16.46       15
Metal1     34.14       33.91       46.93       46.88       35 to 60
Metal2     27.81       27.06       51.95       52.26       35 to 60
Metal3     43.26       43.79       52.05       52.35       35 to 60
Metal4     43.67       44.50       52.75       54.67       35 to 60
Metal5     40.24       40.99       54.24       56.38       35 to 60
TopMetal1  39.63       39.71       48.53       48.45       25 to 70
TopMetal2  36.81       36.49       45.20       45.22       25 to 70
Windows    35          34          0           0           25 to 75
========== =========== =========== =========== =========== ==========

The last row counts the 800 um windows that broke a limit. The deck reports only failing windows,
so we summed each window ourselves; our sums matched the deck's on the sign-off 2 layout. The
lowest windows of the new fill on route 4 are Activ 26.9% and Metal1 27.1%, both in the windows
around the keep-out, and the highest is Metal5 65.4%. Metal5 holds 56.4% of route 4 against a
60% ceiling, so a denser Metal5 pattern would not fit.

Other checks on the route 3 result, each run as sign-off runs it unless noted:

* Back end (the tiled main deck with the recommended rules): no marker at the corners, no
  metal-fill marker and no Seal.l. The Pad.fR markers at the bond pads are there as before (not
  counted). It also gave 7,168 Metal1 pin off-grid markers, all on the SRAMs' own pin shapes. We
  ran the deck on the flow's GDS, and sign-off's prepared copy of route 4 has none of them.
* Front end (Activ and GatPoly tables, fill rules among them): no marker, on route 3 and on
  route 4.
* The kit's extra-rule deck on four cut-outs of route 3 (both north corners, the core beside the
  keep-out, and the south pad row): no marker beyond 3 um from a cut edge, except 7 Pad.d1R at the
  south pads. They are on the I/O cells' own Activ and show up alike without any fill.
* The keep-out check: no shape in the square, on route 3 and on route 4.

Sign-off 4 then ran on route 4 rebuilt with this fill (record "Sign-off 4: route 4 with the denser
fill"). Its density deck read the same figures as our route 4 column to 0.01%, its back end found
only the Pad.fR markers, and LVS passed with the fill over the pad ring.

Not checked: the extra-rule deck beyond the four cut-outs, and the effect on timing. The fill now
sits 0.5 um from signal wires on Metal1 to Metal5, and no extraction of the flow or of sign-off
includes it.
