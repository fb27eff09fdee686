Hand-off 1: views of route 3 and their cross-check
===================================================

``make handoff`` built the customer's views from the final files of route 3 (the same database
that sign-off 2 read, die 2489.28 x 2736.72 um) in about two minutes: GDS, LEF abstract, final
netlist, Liberty and SPEF at slow, typical and fast, and the SDC of each mode. ``make
check-handoff`` then timed the hand-off netlist from its own SPEF and SDC in every mode at slow and
fast, in OpenSTA with one session per mode and corner, and held the figures against sign-off 2.

The target as it stood depended on ``final.gds``, so it could start the flow, and it wrote its logs
into the flow's build folder. It now reads only the four final files and records their sums, and
the check fails when a final file has changed since. The first build also showed three faults in
the views themselves:

* The SPEF came from the layout tool's own extraction. Against sign-off's extraction of the same
  layout with the same rules it read 7% more capacitance on the median net (up to 2.3 times on a
  few), and 1.52 pF on the pad pin of each of the 44 port nets, which sign-off sees as abutted
  with no wire. OpenROAD's extraction of the final DEF reproduced sign-off's SPEF net for net, so
  it now writes the hand-off SPEF. The slow and fast files carry 12% more and 12% less
  capacitance, as sign-off's corners do.
* The flow reads the kit's standard-cell Liberty (revision 0.1.4), while sign-off times with the
  platform's copy (revision 0.1.3). That alone moved ``func`` setup at slow by 0.22 ns. The views
  now take the platform's copy, and the check reads the library list that the views were written
  with.
* The abstract's TopMetal2 obstruction covered all 64 bond pads, because the pads' metal belongs
  to their own cells too. It is now cut back by the layer's spacing around every pin, and the
  check fails on any pin under an obstruction (64 misses on the old abstract).

Each timing model is written in a session with only its own corner loaded, from the ``func``
constraints less the board's driving cell. The tool leaves out the exceptions between clocks
(``LPN-0006``), so the models' arcs between clocks are tighter than the design needs.

==================================================== ============ ============ ============
Worst slack (ns), corner RC                          Setup, func  Hold, func   Hold, scan
                                                     slow         fast         slow
==================================================== ============ ============ ============
Views, layout tool's extraction, kit Liberty         -0.368       +0.075       -1.554
Views, OpenROAD's extraction, kit Liberty            +0.384       +0.065       -1.409
Views as built now, OpenROAD's, platform Liberty     +0.603       +0.092       -1.369
Sign-off 2                                           +0.603       +0.092       -1.369
==================================================== ============ ============ ============

With the constraints as they were when sign-off 2 ran (commit 616ac66), all 16 figures (setup and
hold, four modes, slow and fast) agreed with sign-off's to the last digit reported, for example::

    Mode           Corner Check    Hand-off    signoff Difference  Verdict
    func           slow  setup       0.603      0.603     -0.000  ok
    scan_shift     slow  hold       -1.369     -1.369     -0.000  ok
    scan_shift     fast  hold       -0.579     -0.579     -0.000  ok
    Hand-off check: PASS (reference: signoff)

The check takes 5 ps as its tolerance against sign-off. Against the current constraints it fails
on setup in the scan modes (19.657 ns at slow from the views, -0.062 ns from sign-off), because
commit 482906e gave the tester's reset one test clock period as its bound after sign-off 2 had
run. The hand-off SDC follows the constraints, so the check passes again once sign-off has run on
them. Without a sign-off run of the same GDS the check compares with the flow's final timing at
nominal RC, and on route 3 that fails by up to 0.78 ns (``func`` setup at slow, +0.809 ns from the
views against +0.028 ns), for the two reasons above.

The abstract matched the DEF in die size, all 48 pins (44 signal, 4 supply), their directions and
every shape, and the pins of the three timing models matched the DEF's signal pins. The bad run,
with ``spi_miso`` taken out of the abstract, failed as it must::

    MISS: pin spi_miso of the DEF is missing from the abstract

Not checked: the timing models' arcs against the flat timing, the hand-off GDS against the DEF
(sign-off's DRC and LVS read the same file), and the typical corner's figures, which have no
reference.
