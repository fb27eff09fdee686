The kit's extra DRC rules over the whole die
============================================

Sign-off's drc check runs the kit's main deck, and on a die of over 10,000 cells it leaves the
kit's extra rules (``sg13g2_maximal.drc``) out, also at a release. Release 1.0 had run them on four
cut-outs of route 3 only (record "Fill to the kit's density rules"). For release 1.1 they ran over
the whole final GDS in the sign-off variant ``fll_chip-extra_rules``
(``signoff/fll_chip_extra_rules.toml``: the chip's configuration with ``extra_rules = true`` and
four times the patience), as ``signoff run signoff/fll_chip_extra_rules.toml --only drc -j 2`` on
its own output folder. ``make drc-extra-rules`` holds that command.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 38 16 24

   * - Run
     - Layout
     - Wall time
     - Verdict
   * - Before
     - ``build/s1``, commit ec5aa17 (sign-off 5)
     - 75 min
     - PASS, 3 of 3 items
   * - After
     - ``build/s2``, commit 765b15a (sign-off 6), whose GDS equals the release run's record for record
       apart from time stamps (``flow/gds_equal.py``)
     - 66 min
     - PASS, 3 of 3 items

The deck checked 272 rule categories in each run, and its log ends the same way in both (the run
after took 3,689 s for the deck, the run before 4,216 s)::

    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 3689.39 seconds

Markers by rule
---------------

============================================= ========== =========
Rule group                                    Before     After
============================================= ========== =========
Extra rules, all 272 categories               0          0
Main deck, front end (41 categories)          0          0
Main deck, back end (541 categories)          0 counted  0 counted
Density (7 categories)                        0          0
Wells (9 categories)                          0          0
============================================= ========== =========

The back end found 813 markers in both runs, all of the recommended rule Pad.fR (463 on Metal2, 94
on TopMetal2 and 64 on each of Metal3, Metal4, Metal5 and TopMetal1), where the kit's bond pad
meets the kit's own I/O cell. Sign-off counts none of them, because they lie inside black boxes,
and we have no fix for them short of another pad cell.

No marker had to be fixed. The seven Pad.d1R markers that the cut-out run of release 1.0 found on
the south pad row's own Activ do not appear here, since sign-off reads the kit's pad cells as
black boxes. The layout changed between the two runs only in the routing of the antenna-repaired
nets at the memory inputs (765b15a), so the run after is the one that stands for the release.

The 64-channel part
-------------------

For release 2.0 the variant ``fll_chip64-extra_rules`` (``signoff/fll_chip64_extra_rules.toml``,
the 64-channel configuration with ``extra_rules = true`` and four times the patience) ran as ``make
drc-extra-rules`` on the final GDS of the pre-release build of commit a025b91. That GDS equals the
release 2.0 run's record for record apart from time stamps (``flow/gds_equal.py``: 17,935,954
records), and both come from the same final DEF and netlist. The run took 101 min on two threads
beside the release runs, 92 min of it in the extra rules.

============================================= ==========
Rule group                                    Release 2.0
============================================= ==========
Extra rules, all 272 categories               0
Main deck, front end (41 categories)          0
Main deck, back end                           0 counted
Density (7 categories)                        0
Wells (9 categories)                          0
============================================= ==========

Its last lines::

    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 5514.31 seconds
    PASS  drc          3 of 3 items passed, 6062 s

The back end found the same 813 Pad.fR markers as at 48 channels, where the kit's bond pad meets
its own I/O cell. The pad ring is the same, so their count is too, and sign-off counts none of them.
No marker had to be fixed.

Revision B
----------

For release 3.2 the variant ``fll_chip64b-extra_rules`` (``signoff/fll_chip64b_extra_rules.toml``,
revision B's configuration with ``extra_rules = true``, four times the patience and the own deck on
space beside wide lines) ran as ``make drc-extra-rules`` on the final GDS of the build of a74cbc5.
That GDS equals the release 3.2 run's record for record apart from time stamps
(``flow/gds_equal.py``: 18,211,122 records), and both come from the same final DEF and netlist. The
run took 81 min on two threads beside the release runs, 74 min of it in the extra rules.

============================================= ==========
Rule group                                    Release 3.2
============================================= ==========
Extra rules, all categories                   0
Main deck, front end                          0
Main deck, back end                           0 counted
Density                                       0
Wells                                         0
Own deck, space beside wide lines (11 rules)  0
============================================= ==========

Its last lines::

    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 4457.56 seconds
    PASS  drc          4 of 4 items passed, 4871 s

The back end found the same 813 Pad.fR markers inside the pad cells' black boxes, which sign-off
does not count. On the release 3.0 layout they had run on its pre-release GDS (run record "Release
3.0"), and on the release 3.1 layout they did not finish.
