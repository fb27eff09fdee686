Mutants and coverage on the RTL
===============================

Sign-off's function checks ran on the RTL at commit "Add own SRAM models with fault injection
and a BIST fault run" (``signoff run signoff/fll_chip.toml --only lock,design,bench,coverage,mutants``).

=========================== ============ ===========
Check                       Before       After
=========================== ============ ===========
Mutants, all modules        24 of 30     27 of 30 (bar 26)
Mutants, control logic      17 of 20     18 of 20 (bar 14)
Coverage, lines/branches    pass         pass
=========================== ============ ===========

The first draw left six survivors over all modules. Three sat in the memory BIST (a drain
condition, a ring macro's compare enable, the March read decode) and one in the output FIFO's
full flag during a link reset. No test at the pins could see the BIST ones, because every memory
in simulation was perfect. We wrote our own models of both SRAM types, which behave as the kit's
(20,000 random cycles gave the same outputs) and can hold a stuck write-data bit on a named port.
The new bench run ``mbist_fault`` plants one in ring macro 2 and one on port B of bank 2, and
expects BIST_FAIL to report exactly those two macros. The ``mbist`` run now also bounds how soon
``mem_ready`` may come back, and ``reset_link`` counts a result dropped during a link reset.

The survivors left, and why no test at the pins shows them:

* ``sync_cell`` stage 1 clocked on the falling edge. The synchronizer still works, and only its
  latency moves by half a core cycle, which no timing at the pins bounds.
* ``reset_sync`` with its test-mode select inverted. The functional release of the core reset
  comes two clock edges earlier, which the SPI and ``mem_ready`` margins allow.
* The discriminator's clock gate held open. The design works with every gate open
  (``CTRL.cg_force``), so only power changes.
* ``fft_engine`` frame_start on every pass-8 group (control). The extra strobes reload a
  channel register with the value it holds already.
* ``mbist`` element reset value at a start (control). ``element`` is already 0 on every path
  into the idle state; this rests on reading the RTL, since the automatic proof did not finish.

The fault run depends on the project's own memory models: with the kit's models it fails, since
they hold no fault.
