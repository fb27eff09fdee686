==============================
Chuncheonite-FLL release 1.0
==============================

Release 1.0 is the first complete layout of Chuncheonite-FLL: the 48-channel FFT frequency-tracking
processor on an IHP SG13G2 die of 2489.28 x 2729.16 um with 64 pads, 11 SRAM macros and 37,570
synthesized cells, clocked at 132.99 MHz. It was built from commit afbe02a by ``make signoff`` and
``make handoff`` from a clean checkout (run record "Release 1.0").

Verdict
=======

The sign-off command gave SIGNOFF OPEN: 28 checks passed and one item is open, so the design is not
signed off. The open item is the top-layer rule of routing, which counts the bond pads of the 44
signal pads (the chip's ports, on TopMetal2 in the pad cells' own layout) as signal nets above
Metal5. No routed signal wire lies above Metal5, and the project's floorplan check of the final
DEF holds that in its place. The item's pending reason starts with 'tool:', since a chip whose
ports are bond pads cannot meet it.

Contents
========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Built by
   * - GDS with pad ring, seal ring and fill
     - ``make signoff`` (``build/fll_chip/final.gds``), copied by ``make handoff``
   * - LEF abstract, Liberty at slow, typical and fast
     - ``make handoff``, each timing view in a session of its own corner
   * - Final netlist, SPEF at slow, typical and fast, SDC of the four modes
     - ``make handoff``
   * - IR report under the power-virus workload
     - ``make ir-report`` after ``make signoff``, run record "IR drop under the power-virus
       workload"
   * - Scan and memory BIST simulations on the final netlist
     - the own checks of ``make signoff``, run record "Netlist simulations on the routed netlist"
   * - Integration notes
     - Chuncheonite-FLL integration, with its layout tables from the release run

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Target
     - Limit
     - Release 1.0
   * - Setup at slow with OCV, every mode
     - 0 ns
     - +1.051 ns
   * - Hold at slow and fast, every mode
     - 0 ns
     - +0.322 / +0.066 ns
   * - Update interval / latency
     - 640 / 800 cycles
     - 550 / 628 cycles
   * - Core clock skew / insertion delay
     - 0.6 / 3.5 ns
     - 0.399 / 2.13 ns at slow
   * - Clock-pin slew at typical
     - 150 ps
     - 102 ps
   * - Static drop at 1.25 x power-virus power
     - 2% per rail
     - VDD 0.957%, VSS 0.855%
   * - Power-virus power
     -
     - 163.5 mW, 115.5 mW of it in the memories (estimate)
   * - DRC / LVS
     - clean
     - 0 markers / 26 of 26 items

Known limitations
=================

- The metal fill is not in the extracted parasitics of the flow or of sign-off. It stands 0.5 um
  from the signal wires on Metal1 to Metal5, so the routed nets carry some capacitance that no
  timing run has counted.
- The kit's extra DRC rules ran on four cut-outs of the die (both north corners, the core beside
  the keep-out and the south pad row), not on the whole die.
- Sign-off writes the current of every grid segment but judges none, and no check of our own reads
  it, so current density on the grid is unchecked. Dynamic drop is not analysed.
- The memories' power rests on their typical Liberty data, and the power adds each macro's
  full-rate access power to its simulated activity.
- The flow times with the kit's newer standard-cell Liberty and its own extraction, and reads
  setup about 0.3 ns worse than sign-off, which times with the platform's copy.
- Scan capture is not simulated, and the timed netlist simulations ran at slow and fast only.
