Own checks 1: netlist simulations and layout scripts
====================================================

The project's own scripts (``make own-checks``; ``make own-checks-bad`` runs each on a spoiled
input) ran on the 48-channel layout netlists of placement 7 (``place.v``) and its clock tree
(``cts.v``), before routes 2 and 3.

The scan shift check traces the eight chains from ``in_data[i]`` to the test-mode mux at
``out_data[i]``; every scan flop must sit on exactly one chain. It then shifts 2 x longest + 16
pseudo-random bits through all chains at 40 ns, and each output must equal its input delayed by
exactly the chain's length. A cut scan link failed both the trace and the simulation (726 wrong
bits), and two neighbours with swapped scan data failed it too (371 wrong bits).

The four-state check simulates from X with the kit's cell and memory models and no timing, releases
both resets with ``spi_cs_n`` high, and requires ``out_valid``, ``spi_miso`` and ``out_data`` (while
``out_valid`` is low) to stay known, with ``ID``, ``STATUS``, ``BIST_STATUS`` and ``BIST_FAIL`` read
known over SPI. Without the reset of the ``out_valid`` register it failed.

The BIST check runs the memory BIST over SPI and expects ``BIST_STATUS`` = 0001 and ``BIST_FAIL`` =
0000. Its fault run puts a two-port model with bit 5 of port B's write data stuck at 0 into each
bank in turn; ``BIST_FAIL`` must name exactly that bank (review finding R4). It failed when a clean
result was expected from a faulty bank.

============================================== ============= =============
Check                                          ``place.v``   ``cts.v``
============================================== ============= =============
Scan, 8 chains of 708 or 709 flops (5,667)     PASS          PASS
Unknown outputs after reset                    PASS          PASS
BIST clean / stuck bit in each bank            PASS / PASS   PASS / PASS
============================================== ============= =============

Not run yet: the three simulations on the routed netlist of route 3, and the clock skew and IR
scripts, which read a sign-off run's SPEF and drop results of a readable layout. On the placed
tree with estimated parasitics the slow-corner skew read 0.69 ns against 0.6 (macros 2.03 to
2.24 ns, latest register 2.72 ns), a development figure only. The scripts run with zero delay, so
no hold race shows in them.
