============================
Chuncheonite-FLL integration
============================

Chuncheonite-FLL is a frequency-tracking processor for 64 GPS L5 pilot channels on one IHP SG13G2
die. It takes one prompt subsum per channel and epoch from the correlator on a 16-bit input link,
and returns one frequency and phase result per channel update on a 16-bit output link. It is set up
over an SPI slave. The die carries its own ring of 64 pads with bond pads, a seal ring and metal
fill, so it is bonded as it is. What the pins and registers do is given in the interface
specification (Chuncheonite-FLL interface), and how the design works in the design specification
(Chuncheonite-FLL design specification). This page collects what is needed to put the die into a
package and onto a board.

The released part is revision B of the 64-channel configuration, with 13 SRAM macros, released at
3.2 (configuration ``fll_chip64b``), and every make target builds it by default. It replaces the
release 2.2 die in the same outline, pad ring, pin shapes, pin order and package, which sign-off's
frozen check holds to the release 2.1 layout. The die tables below are revision B's. The release
2.2 die (``fll_chip64_eco1``, the loop hold as metal-only ECO 1 on the release 2.1 layout, section
"Metal-only ECO 1") has the same outline, pads and supplies; its chains, spare-cell places and
timing at the pins are those of release 2.1, whose generated tables stand in the integration notes
of release 2.2 (commit 0d85f50). The same design and pad ring also build as the 48-channel part
``fll_chip`` of release 1.3, with 11 macros, when ``CONFIG=fll_chip`` is given. The sections up to
"The 48-channel part" describe the 64-channel die, and that section lists what differs at 48
channels.

The tables marked as generated are written by ``doc/integration_tables.py`` from the final layout,
the hand-off check and the sign-off run of one configuration, and each names the run it was read
from. For the 64-channel part that is the release 3.2 run of revision B. Once a new layout has been through
``make signoff`` and ``make check-handoff``, the tables are refreshed with::

    python3 doc/integration_tables.py --layout-run "route N" --check-run "hand-off N" --signoff-run "sign-off N"

With ``--config fll_chip`` the script writes the blocks of the 48-channel part instead, whose names
end in ``fll_chip``, and ``--blocks`` limits it to some of the blocks.


Die and keep-out
================

Coordinates are in um from the lower left corner of the die, with north up, as in the GDS and the
LEF abstract.

.. generated outline

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Area
     - Lower left (um)
     - Upper right (um)
     - Size (um)
   * - Die
     - 0, 0
     - 2489.28, 3001.32
     - 2489.28 x 3001.32
   * - Core
     - 370.08, 370.44
     - 2119.20, 2630.88
     - 1749.12 x 2260.44
   * - Keep-out
     - 1621.92, 2131.92
     - 2119.20, 2630.88
     - 497.28 x 498.96

Read from the final DEF of release 3.2.

.. end of generated outline

The northeast square of the core is a keep-out. It is reserved for the process-monitor oscillators
and the ESD clamp that the production test program probes, and it holds nothing of this design: no
cell, wire, via, supply strap or fill on any layer from Metal1 to TopMetal2. Its side is the square
root of a sixteenth of the core area, rounded up to whole sites and rows (design specification,
section "Derivative at 64 channels"). The core ring runs outside the core, so the supply pads beside
the corner still feed the core. Every GDS built by the flow is checked for shapes inside the square,
and the GDS of the release 2.2 run had none on any layer.


Pads
====

Every signal port has one pad cell named ``u_pad_<port>`` (``u_pad_in_data_<i>`` for bus bits), and
every pad has a 70 x 70 um bond pad on TopMetal2 at the die edge. Inputs use ``sg13g2_IOPadIn``, the
output link ``sg13g2_IOPadOut16mA`` and ``spi_miso`` ``sg13g2_IOPadOut4mA``. Pads are numbered from
the southwest corner, the south and north rows from west to east, and the west and east columns from
south to north. The input link is on the west side, the output link on the east side below the
keep-out, and the clocks, resets, SPI and test pins on the south side, with ``clk`` near the centre
and ``link_clk`` at the west end.

.. generated pads

.. list-table:: South side, 16 pads
   :header-rows: 1
   :widths: 6 18 10 24 24 18

   * - No.
     - Signal
     - Direction
     - Pad cell
     - Instance
     - Bond pad centre (um)
   * - 1
     - ``link_clk``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_link_clk``
     - 378.0, 105.0
   * - 2
     - ``link_rst_n``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_link_rst_n``
     - 493.0, 105.0
   * - 3
     - ``IOVDD``
     - supply
     - ``sg13g2_IOPadIOVdd``
     - ``u_pad_iovdd_south0``
     - 609.0, 105.0
   * - 4
     - ``IOVSS``
     - supply
     - ``sg13g2_IOPadIOVss``
     - ``u_pad_iovss_south0``
     - 725.0, 105.0
   * - 5
     - ``test_mode``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_test_mode``
     - 840.0, 105.0
   * - 6
     - ``scan_en``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_scan_en``
     - 956.0, 105.0
   * - 7
     - ``VDD``
     - supply
     - ``sg13g2_IOPadVdd``
     - ``u_pad_vdd_south0``
     - 1071.0, 105.0
   * - 8
     - ``clk``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_clk``
     - 1187.0, 105.0
   * - 9
     - ``VSS``
     - supply
     - ``sg13g2_IOPadVss``
     - ``u_pad_vss_south0``
     - 1302.0, 105.0
   * - 10
     - ``rst_n``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_rst_n``
     - 1418.0, 105.0
   * - 11
     - ``IOVSS``
     - supply
     - ``sg13g2_IOPadIOVss``
     - ``u_pad_iovss_south1``
     - 1534.0, 105.0
   * - 12
     - ``IOVDD``
     - supply
     - ``sg13g2_IOPadIOVdd``
     - ``u_pad_iovdd_south1``
     - 1649.0, 105.0
   * - 13
     - ``spi_cs_n``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_spi_cs_n``
     - 1765.0, 105.0
   * - 14
     - ``spi_sclk``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_spi_sclk``
     - 1880.0, 105.0
   * - 15
     - ``spi_mosi``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_spi_mosi``
     - 1996.0, 105.0
   * - 16
     - ``spi_miso``
     - output
     - ``sg13g2_IOPadOut4mA``
     - ``u_pad_spi_miso``
     - 2111.0, 105.0

.. list-table:: East side, 21 pads
   :header-rows: 1
   :widths: 6 18 10 24 24 18

   * - No.
     - Signal
     - Direction
     - Pad cell
     - Instance
     - Bond pad centre (um)
   * - 1
     - ``out_data[0]``
     - output
     - ``sg13g2_IOPadOut16mA``
     - ``u_pad_out_data_0``
     - 2384.0, 368.0
   * - 2
     - ``out_data[1]``
     - output
     - ``sg13g2_IOPadOut16mA``
     - ``u_pad_out_data_1``
     - 2384.0, 463.0
   * - 3
     - ``out_data[2]``
     - output
     - ``sg13g2_IOPadOut16mA``
     - ``u_pad_out_data_2``
     - 2384.0, 558.0
   * - 4
     - ``out_data[3]``
     - output
     - ``sg13g2_IOPadOut16mA``
     - ``u_pad_out_data_3``
     - 2384.0, 654.0
   * - 5
     - ``out_data[4]``
     - output
     - ``sg13g2_IOPadOut16mA``
     - ``u_pad_out_data_4``
     - 2384.0, 749.0
   * - 6
     - ``out_data[5]``
     - output
     - ``sg13g2_IOPadOut16mA``
     - ``u_pad_out_data_5``
     - 2384.0, 845.0
   * - 7
     - ``out_data[6]``
     - output
     - ``sg13g2_IOPadOut16mA``
     - ``u_pad_out_data_6``
     - 2384.0, 940.0
   * - 8
     - ``out_data[7]``
     - output
     - ``sg13g2_IOPadOut16mA``
     - ``u_pad_out_data_7``
     - 2384.0, 1035.0
   * - 9
     - ``VDD``
     - supply
     - ``sg13g2_IOPadVdd``
     - ``u_pad_vdd_east0``
     - 2384.0, 1131.0
   * - 10
     - ``VSS``
     - supply
     - ``sg13g2_IOPadVss``
     - ``u_pad_vss_east0``
     - 2384.0, 1226.0
   * - 11
     - ``out_data[8]``
     - output
     - ``sg13g2_IOPadOut16mA``
     - ``u_pad_out_data_8``
     - 2384.0, 1321.0
   * - 12
     - ``out_data[9]``
     - output
     - ``sg13g2_IOPadOut16mA``
     - ``u_pad_out_data_9``
     - 2384.0, 1417.0
   * - 13
     - ``out_data[10]``
     - output
     - ``sg13g2_IOPadOut16mA``
     - ``u_pad_out_data_10``
     - 2384.0, 1512.0
   * - 14
     - ``out_data[11]``
     - output
     - ``sg13g2_IOPadOut16mA``
     - ``u_pad_out_data_11``
     - 2384.0, 1607.0
   * - 15
     - ``out_data[12]``
     - output
     - ``sg13g2_IOPadOut16mA``
     - ``u_pad_out_data_12``
     - 2384.0, 1703.0
   * - 16
     - ``out_data[13]``
     - output
     - ``sg13g2_IOPadOut16mA``
     - ``u_pad_out_data_13``
     - 2384.0, 1798.0
   * - 17
     - ``out_data[14]``
     - output
     - ``sg13g2_IOPadOut16mA``
     - ``u_pad_out_data_14``
     - 2384.0, 1894.0
   * - 18
     - ``out_data[15]``
     - output
     - ``sg13g2_IOPadOut16mA``
     - ``u_pad_out_data_15``
     - 2384.0, 1989.0
   * - 19
     - ``out_valid``
     - output
     - ``sg13g2_IOPadOut16mA``
     - ``u_pad_out_valid``
     - 2384.0, 2084.0
   * - 20
     - ``VDD``
     - supply
     - ``sg13g2_IOPadVdd``
     - ``u_pad_vdd_east1``
     - 2384.0, 2336.0
   * - 21
     - ``VSS``
     - supply
     - ``sg13g2_IOPadVss``
     - ``u_pad_vss_east1``
     - 2384.0, 2426.0

.. list-table:: North side, 6 pads
   :header-rows: 1
   :widths: 6 18 10 24 24 18

   * - No.
     - Signal
     - Direction
     - Pad cell
     - Instance
     - Bond pad centre (um)
   * - 1
     - ``IOVDD``
     - supply
     - ``sg13g2_IOPadIOVdd``
     - ``u_pad_iovdd_north0``
     - 474.0, 2896.0
   * - 2
     - ``IOVSS``
     - supply
     - ``sg13g2_IOPadIOVss``
     - ``u_pad_iovss_north0``
     - 782.0, 2896.0
   * - 3
     - ``VDD``
     - supply
     - ``sg13g2_IOPadVdd``
     - ``u_pad_vdd_north0``
     - 1091.0, 2896.0
   * - 4
     - ``VSS``
     - supply
     - ``sg13g2_IOPadVss``
     - ``u_pad_vss_north0``
     - 1399.0, 2896.0
   * - 5
     - ``IOVSS``
     - supply
     - ``sg13g2_IOPadIOVss``
     - ``u_pad_iovss_north1``
     - 1707.0, 2896.0
   * - 6
     - ``IOVDD``
     - supply
     - ``sg13g2_IOPadIOVdd``
     - ``u_pad_iovdd_north1``
     - 2015.0, 2896.0

.. list-table:: West side, 21 pads
   :header-rows: 1
   :widths: 6 18 10 24 24 18

   * - No.
     - Signal
     - Direction
     - Pad cell
     - Instance
     - Bond pad centre (um)
   * - 1
     - ``VSS``
     - supply
     - ``sg13g2_IOPadVss``
     - ``u_pad_vss_west0``
     - 105.0, 376.0
   * - 2
     - ``VDD``
     - supply
     - ``sg13g2_IOPadVdd``
     - ``u_pad_vdd_west0``
     - 105.0, 489.0
   * - 3
     - ``VSS``
     - supply
     - ``sg13g2_IOPadVss``
     - ``u_pad_vss_west1``
     - 105.0, 601.0
   * - 4
     - ``VDD``
     - supply
     - ``sg13g2_IOPadVdd``
     - ``u_pad_vdd_west1``
     - 105.0, 714.0
   * - 5
     - ``in_data[0]``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_in_data_0``
     - 105.0, 826.0
   * - 6
     - ``in_data[1]``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_in_data_1``
     - 105.0, 938.0
   * - 7
     - ``in_data[2]``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_in_data_2``
     - 105.0, 1051.0
   * - 8
     - ``in_data[3]``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_in_data_3``
     - 105.0, 1163.0
   * - 9
     - ``in_data[4]``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_in_data_4``
     - 105.0, 1276.0
   * - 10
     - ``in_data[5]``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_in_data_5``
     - 105.0, 1388.0
   * - 11
     - ``in_data[6]``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_in_data_6``
     - 105.0, 1501.0
   * - 12
     - ``in_data[7]``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_in_data_7``
     - 105.0, 1613.0
   * - 13
     - ``in_data[8]``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_in_data_8``
     - 105.0, 1726.0
   * - 14
     - ``in_data[9]``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_in_data_9``
     - 105.0, 1838.0
   * - 15
     - ``in_data[10]``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_in_data_10``
     - 105.0, 1950.0
   * - 16
     - ``in_data[11]``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_in_data_11``
     - 105.0, 2063.0
   * - 17
     - ``in_data[12]``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_in_data_12``
     - 105.0, 2175.0
   * - 18
     - ``in_data[13]``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_in_data_13``
     - 105.0, 2288.0
   * - 19
     - ``in_data[14]``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_in_data_14``
     - 105.0, 2400.0
   * - 20
     - ``in_data[15]``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_in_data_15``
     - 105.0, 2513.0
   * - 21
     - ``in_valid``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_in_valid``
     - 105.0, 2625.0

Read from the final DEF of release 3.2: 64 pads, 26 inputs, 18 outputs and 20 supply pads.

.. end of generated pads


Supplies
========

The core and the I/O ring have separate supplies.

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 50

   * - Net
     - Pads
     - Nominal
     - Timed over
   * - ``VDD``
     - 6
     - 1.2 V
     - 1.08 V (slow corner) to 1.32 V (fast corner)
   * - ``VSS``
     - 6
     - 0 V
     -
   * - ``IOVDD``
     - 4
     - 3.3 V
     - 3.0 V to 3.6 V, the kit's pad corners
   * - ``IOVSS``
     - 4
     - 0 V
     -

The six ``VDD`` and ``VSS`` pairs are spread over all four sides. The drop budget and sign-off's
drop analysis feed each rail at all six of its pads, so every supply pad must be bonded. The grid
is cut around the keep-out, so the east pair that faces it feeds the core ring there. At the
power-virus workload each core rail carries about 157 mA (189.0 mW at 1.2 V, release 2.2 run). The
slow corner is at 125 C and the fast corner at -40 C (the SRAM macros' fast views are at -55 C).


Clocks
======

All three clocks come from the board through their own pads. There is no PLL, and the clocks are
asynchronous to each other.

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 58

   * - Pin
     - Rate
     - Period
     - Source and use
   * - ``clk``
     - 132.99 MHz
     - 7.519 ns
     - 13 x 10.23 MHz, so one 1 ms epoch is exactly 132,990 cycles. Clocks the core, and every
       flop in test mode.
   * - ``link_clk``
     - 40.92 MHz
     - 24.437 ns
     - Clocks both links. The correlator drives the input link from it and samples the output link
       on it.
   * - ``spi_sclk``
     - 10 MHz at most
     - 100 ns
     - Runs only while ``spi_cs_n`` is low, and is low while idle.

The design does not rely on the ratio of ``clk`` to ``link_clk``. In test mode ``link_clk`` and
``spi_sclk`` are not used.


Resets and bring-up
===================

``rst_n`` resets the core domain and ``link_rst_n`` the link domain. Both are active low, asserted
at once and released through a two-flop synchronizer in their own clock. The SPI shift logic has no
reset pin and is cleared while ``spi_cs_n`` is high. The reset behaviour is specified in the
interface specification (section "Resets") and the design specification (section "Clocks, resets and
modes", subsection "Resets"). A bring-up runs in this order:

1. Apply the supplies and start ``clk`` and ``link_clk``, with ``test_mode`` and ``scan_en`` low and
   ``spi_cs_n`` high.
2. Hold ``rst_n`` and ``link_rst_n`` low together for at least 8 cycles of ``link_clk`` (196 ns).
   Both must be pulsed after power-up before the first frame or SPI transfer. The interface
   specification sets no order between the two releases.
3. After ``rst_n`` rises, the memory BIST sequencer writes zeros into the ring and loop memories.
   ``STATUS.mem_ready`` rises at the 258th rising edge of ``clk``. Frames that arrive before then
   wait in the input FIFO and are then dropped.
4. Write ``KP``, ``KI`` and ``CODE_PHASE[c]`` as needed, then set ``CTRL.intake_en``. From then on
   each valid frame updates its channel.

Each reset can also be used alone in operation, for example to recover one link:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect on its own
   * - ``rst_n``
     - Core registers go to their reset values, except the sticky ``STATUS.in_fifo_overflow``. The
       counters read 0 and ``CTRL.intake_en`` is cleared, so the intake must be enabled again.
       Queued updates and results waiting in either FIFO are lost, and the ring and loop memories
       are cleared after the release. A result frame already started on the output link is
       completed.
   * - ``link_rst_n``
     - The link logic is reset, ``out_valid`` and ``out_data`` go to 0 at once, and frames in flight
       on either link are lost. Core registers are kept, except that ``STATUS.in_fifo_overflow`` is
       cleared. Updates in progress complete, and a result that finishes during the reset is counted
       in ``TX_DROPPED``.
   * - ``spi_cs_n`` high
     - Ends the SPI transfer. A write cut off before its 32nd rising edge of ``spi_sclk`` is not
       performed, and a read has no side effect.

An SPI access during a core reset either completes with the register's value or reads 0 with the
``core_in_reset`` flag of the turnaround byte set, as the interface specification describes in
section "SPI during a core reset".


SPI and registers
=================

The SPI slave works in mode 0, MSB first, with 16-bit registers at 8-bit addresses. A write is 32
clock cycles (command, address, two data bytes), and a read is 40 (command, address, turnaround
byte, two data bytes). Unlike most mode 0 slaves, ``spi_miso`` is launched on the rising edge of
``spi_sclk``, so the master must sample each bit at the next rising edge. The transfer format is
given in the interface specification (section "SPI") and the register map in section "Register
map". Reading ``ID`` at address 0x00 returns 0xF11C, and ``CHANNELS`` at 0x0E returns 0x0040, which
makes a quick first check of the board's SPI wiring and tells the two parts apart. The code phases
of the 64 channels are at 0x80 to 0xBF. ``CTRL`` bit 2 is the loop hold of release 2.2. A die of
release 2.1 or earlier reads it back as 0, so writing ``CTRL`` = 0x0005 and reading it back tells
the revisions apart.


Test
====

Test mode
---------

``test_mode`` = 1 selects test mode. The link and SPI domains are then clocked from ``clk`` through
test clock muxes, both reset synchronizers are bypassed, and ``rst_n`` resets every domain. In
functional and BIST operation ``test_mode`` and ``scan_en`` must be held low on the board. In the
scan modes the tester changes ``rst_n`` only between patterns, with ``clk`` stopped, because the
reset then reaches every flop without a synchronizer. ``link_rst_n`` and ``spi_cs_n`` are
deselected in test mode and may stay at any level.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 46

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocking
   * - Functional and BIST
     - 0
     - 0
     - ``clk``, ``link_clk`` and ``spi_sclk``
   * - Scan shift
     - 1
     - 1
     - ``clk`` at 25 MHz for every flop
   * - Scan capture
     - 1
     - 0
     - ``clk`` at 25 MHz for every flop

Scan chains
-----------

Every flop is on one of eight scan chains. Chain *i* is shifted in on ``in_data[i]`` and out on
``out_data[i]`` on the rising edge of ``clk``, with no lockup latches. ``out_data[15:8]`` and
``out_valid`` keep their functional source in test mode. ``scan_en`` also holds every clock gate open
during shift. The chains are stitched by placement, so their order and length follow the layout.
Where a chain would step between a link flop and an SPI flop, the stitching puts a core flop in
between, so that every step across clock domains is a bounded crossing with the core.

The chains also hold the 307 observation flops of the memories' inputs (``observe_*_flop``), which
sit beside each SRAM macro's pin edge and take the parity of up to eight of its input nets through
an XOR tree at each capture. They have no functional fan-out. Their clock comes through one clock
gate per macro that only ``test_mode`` opens, so in functional and BIST operation they hold and
draw no clock power, while their XOR trees toggle with the memories' inputs.

.. generated chains

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Chain
     - Scan-in
     - Scan-out
     - Flops
     - Inverted
   * - 0
     - ``in_data[0]``
     - ``out_data[0]``
     - 821
     - no
   * - 1
     - ``in_data[1]``
     - ``out_data[1]``
     - 821
     - no
   * - 2
     - ``in_data[2]``
     - ``out_data[2]``
     - 821
     - no
   * - 3
     - ``in_data[3]``
     - ``out_data[3]``
     - 821
     - no
   * - 4
     - ``in_data[4]``
     - ``out_data[4]``
     - 821
     - no
   * - 5
     - ``in_data[5]``
     - ``out_data[5]``
     - 821
     - no
   * - 6
     - ``in_data[6]``
     - ``out_data[6]``
     - 821
     - no
   * - 7
     - ``in_data[7]``
     - ``out_data[7]``
     - 822
     - no

Traced in the final netlist of release 3.2, 6,569 flops in all.

.. end of generated chains

Scan test patterns
------------------

The production test patterns are in ``fll_chip64_eco1.stil`` (IEEE 1450-1999), which ``make atpg``
writes to ``build/atpg-fll_chip64_eco1`` from the final netlist. The file holds the signals, the eight chains,
two waveform tables, the ``load_unload``, ``capture`` and ``reset`` procedures and the
``test_setup`` macro, then two patterns. ``scan_patterns`` holds the chain test, the stuck-at
capture patterns and a reset pattern. ``functional_link`` holds one functional pattern with
``test_mode`` low, which sets the loop hold, reads ``CTRL`` and ``KP`` back, takes a held and an
updated result frame and reads ``CTRL`` once more after a ``KP`` write. Every cycle is 40 ns (25
MHz). The figures below are those of the release 2.2 run of ``make atpg`` at commit adb1edf.

The chains are not all equally long, so every load shifts for the longest chain, in 820 cycles. A
shorter chain takes its bits in the last cycles of the shift. Its load is padded in front with 0,
and its unload is followed by X, because the padding comes out of its scan-out pin after its own
bits. The ``ScanLength`` of each chain in the file gives its own length.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Table
     - Timing in each 40 ns cycle
   * - ``scan_40ns``
     - Inputs change at 0 ns, outputs are strobed at 30 ns, ``clk`` is high from 35 to 39 ns.
       ``test_setup`` holds ``test_mode`` high and ``link_clk`` and ``spi_sclk`` low for the whole
       pattern, and pulses ``rst_n`` low once. A reset pattern pulses ``rst_n`` low with ``clk``
       stopped.
   * - ``functional_40ns``
     - Inputs change at 0 ns, ``link_clk`` is high from 15 to 27 ns, ``clk`` from 35 to 39 ns, and
       outputs are strobed at 38 ns. ``test_mode`` and ``scan_en`` stay low.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Figure
     - Value
   * - Stuck-at faults, before and after collapsing
     - 366,282 and 226,045
   * - Test coverage (detected over all less the faults untestable by structure)
     - 96.63% collapsed, 96.90% uncollapsed
   * - Fault coverage
     - 93.27% collapsed, 94.18% uncollapsed
   * - The loop hold register, off the chains
     - 22 collapsed (31 uncollapsed), 20 (29) detected by the functional pattern's fault simulation
   * - ATPG-untestable, the memories' read-data side
     - 3,107 collapsed, 6,416 uncollapsed
   * - ATPG-untestable, the memories' input side
     - 1,317 collapsed, 1,337 uncollapsed (1,305 of them tie cells on constant memory pins)
   * - Blocked by the test-mode constants in every cycle
     - 99 collapsed, 455 uncollapsed
   * - Patterns
     - the chain test, 743 capture patterns, 1 reset pattern, 1 functional pattern
   * - Cycles and test time per die at 25 MHz
     - 613,214 scan and 3,318 functional cycles, 24.53 ms

The observation flops see the memories' inputs, so the logic that drives the memories is tested.
Faults that only a memory's read data can set up or make visible count as undetected. ``make atpg`` simulates every pattern from the STIL
file on the final netlist with its SDF at slow and fast and compares every strobe with a known
value. Flops that capture a memory output expect X, so their bits of each unload are not
compared. In the release 2.2 run every pattern passed at both corners (4,280,018 bits of the scan
patterns and 59,724 of the functional pattern compared at each), with no timing-check violation.

Memory BIST
-----------

The memory BIST runs March C- on all 13 SRAM macros at the core clock, in functional mode
(``test_mode`` = 0). The interface specification gives its steps and registers (section "Memory
BIST"). A run from the board goes as follows:

1. Clear ``CTRL.intake_en`` and wait until ``STATUS.engine_busy`` and ``STATUS.queue_nonempty`` read
   0 and ``STATUS.mem_ready`` reads 1. A start is refused while the chip is busy, and can then be
   requested again.
2. Write 1 to ``BIST_CTRL`` bit 0. ``STATUS.bist_busy`` is set one core cycle later.
3. Wait at least 5,409 core cycles (about 40.7 us), or poll until ``BIST_STATUS.done`` is 1. A start
   that was refused sets ``BIST_STATUS.refused`` instead.
4. ``BIST_STATUS.fail`` = 1 marks a failing macro, and ``BIST_FAIL`` names it (bits 3:0 the FFT
   banks, bit 4 the loop memory, bits 12:5 the ring memories, bits 15:13 read 0). Section "SRAM
   macros" gives each macro's bit.

After the run every ring and loop memory is zero, and the chip resumes once ``CTRL.intake_en`` is
set again. Code phases, gains and counters are kept.


Timing at the pins
==================

The interface timing is given at the pins in the interface specification (section "Clocks"). The
input link changes 2 ns to 11 ns after a rising edge of ``link_clk`` and the output link must be
stable 12.4 ns before the next one. SPI inputs change at most 40 ns after a rising edge of
``spi_sclk``, and ``spi_miso`` must be stable 45 ns before the next one. The chip was timed against
these budgets with every input driven by a buffer like ``sg13g2_buf_4``, every output loaded with
5 pF, 0.23 ns of setup and 0.05 ns of hold uncertainty, and 5% on-chip variation. The board load must
stay within 5 pF. That is above the output pads' own Liberty limits (2.1 pF at 16 mA and 0.66 pF at
4 mA) but inside their delay tables.

Positive slack is margin beyond the budget. ``rst_n`` and ``link_rst_n`` are asynchronous and carry
only a bound of one core period from the pad to their synchronizers.

.. generated pin timing

.. list-table::
   :header-rows: 1
   :widths: 28 20 13 13 13 13

   * - Ports
     - Against
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``in_data``, ``in_valid``
     - ``link_clk``
     - +9.75
     - +3.14
     - +11.84
     - +2.41
   * - ``out_data``, ``out_valid``
     - ``link_clk``
     - +4.74
     - +5.32
     - +8.86
     - +2.00
   * - ``spi_cs_n``, ``spi_mosi``
     - ``spi_sclk``
     - +56.83
     - +1.53
     - +58.66
     - +0.53
   * - ``spi_miso``
     - ``spi_sclk``
     - +46.82
     - +7.06
     - +51.41
     - +2.79
   * - ``rst_n``, ``link_rst_n``
     - bound of 7.519 ns
     - +4.29
     - none
     - +6.26
     - none

Slack in ns in the ``func`` mode, from the views of release 3.2 (netlist, SPEF at the corner's RC,
SDC). None means that no path is timed, because hold is not checked on the resets.

.. end of generated pin timing

The worst slack of each mode over all paths is given below at the slow corner with maximum RC and
at the fast corner with minimum RC. A negative figure would be an open item.

.. generated mode timing

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Mode
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``func``
     - +0.696
     - +0.125
     - +4.543
     - +0.019
   * - ``mbist``
     - +0.696
     - +0.125
     - +4.543
     - +0.019
   * - ``scan_shift``
     - +21.001
     - +0.125
     - +26.072
     - +0.019
   * - ``scan_capture``
     - +21.001
     - +0.125
     - +26.072
     - +0.019

Worst slack in ns over all paths, from the views of release 3.2.

.. end of generated mode timing


Power and IR drop
=================

The limit is a static drop of 2% of 1.2 V per rail at 1.25 times the power-virus power, that is
19.2 mV at the power-virus power itself. The power virus is the bench's ``workload`` run, with every
channel updating back to back and every clock gate held open (design specification, section "Power
grid and IR drop"). At 64 channels its epochs follow each other every 12,604 cycles of
``link_clk``. Sign-off measures the power over the power-virus window of the bench, and the IR
report gives the static drop on each rail with the supplies at the pads.

The memory figures rest on the SRAM macros' typical Liberty data and are estimates. Each macro's
power adds its full-rate access power to its simulated activity, and the drop follows from that
power. The worst drop of both rails lies over the ring column, where the eight ring macros draw
their access power.

.. generated power

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Group
     - Power (mW)
   * - SRAM macros with their full-rate access power, estimate
     - 136.3
   * - Clock network
     - 12.4
   * - Sequential cells
     - 33.0
   * - Combinational logic
     - 7.0
   * - Pads
     - 0.4
   * - Total
     - 189.1

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Rail
     - Worst drop (mV)
     - Share of 1.2 V
     - Of 24.0 mV
     - At (um)
   * - ``VDD``
     - 13.20
     - 1.100%
     - 55%
     - 627.4, 2135.7
   * - ``VSS``
     - 11.77
     - 0.981%
     - 49%
     - 611.5, 2139.2

Power at the power-virus workload from release 3.2, and the worst drop of each rail at 1.25 times
that power (236.3 mW) from its IR report. At that current the grid keeps a smallest margin of 39.9%
to the kit's current-density limits.

.. end of generated power


SRAM macros
===========

The 13 macros are fixed blocks from the kit's SRAM library. The eight ring macros
(``RM_IHPSG13_1P_256x64_c2_bm_bist``) fill the west column in four pairs, and the two macros of a
pair face each other across a shared channel of about 100 um. The loop macro, of the same type,
stands flush with the east core edge about 20 um below the keep-out. The four FFT banks
(``RM_IHPSG13_2P_256x32_c2_bm_bist``) lie in two rows in the south of the core. Orientation FS is
flipped about the x axis. The last column gives the macro's bit in ``BIST_FAIL``.

.. generated macros

.. list-table::
   :header-rows: 1
   :widths: 34 24 13 13 8 8

   * - Instance
     - Type
     - Lower left (um)
     - Upper right (um)
     - Orientation
     - ``BIST_FAIL`` bit
   * - ``u_core.u_ring.g_macro[7].u_ram.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 449.76, 2509.92
     - 1234.24, 2628.70
     - N
     - 12
   * - ``u_core.u_ring.g_macro[6].u_ram.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 449.76, 2290.68
     - 1234.24, 2409.46
     - FS
     - 11
   * - ``u_core.u_ring.g_macro[5].u_ram.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 449.76, 2150.82
     - 1234.24, 2269.60
     - N
     - 10
   * - ``u_core.u_ring.g_macro[4].u_ram.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 449.76, 1931.58
     - 1234.24, 2050.36
     - FS
     - 9
   * - ``u_core.u_ring.g_macro[3].u_ram.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 449.76, 1791.72
     - 1234.24, 1910.50
     - N
     - 8
   * - ``u_core.u_ring.g_macro[2].u_ram.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 449.76, 1572.48
     - 1234.24, 1691.26
     - FS
     - 7
   * - ``u_core.u_ring.g_macro[1].u_ram.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 449.76, 1432.62
     - 1234.24, 1551.40
     - N
     - 6
   * - ``u_core.u_ring.g_macro[0].u_ram.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 449.76, 1213.38
     - 1234.24, 1332.16
     - FS
     - 5
   * - ``u_core.u_loop.u_state_ram.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 1334.40, 1992.06
     - 2118.88, 2110.84
     - N
     - 4
   * - ``u_core.u_fft.g_bank[3].u_bank.u_macro``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 1229.76, 430.92
     - 1932.59, 567.89
     - FS
     - 3
   * - ``u_core.u_fft.g_bank[2].u_bank.u_macro``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 449.76, 430.92
     - 1152.59, 567.89
     - FS
     - 2
   * - ``u_core.u_fft.g_bank[1].u_bank.u_macro``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 1349.76, 869.40
     - 2052.59, 1006.37
     - N
     - 1
   * - ``u_core.u_fft.g_bank[0].u_bank.u_macro``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 449.76, 869.40
     - 1152.59, 1006.37
     - N
     - 0

Read from the final DEF of release 3.2, 13 macros. The upper right corners add the sizes in the
macros' LEF.

.. end of generated macros


Spare cells
===========

Groups of spare cells are spread over the core on a grid of seven columns and nine rows (a pitch of
240 um), so that a later fix can be made in the metal layers alone. The grid is coarser than at 48
channels, so that the spare cells stay under 2% of the cells on the taller core. Each group holds
two inverters (``inv_1``, ``inv_4``), two buffers (``buf_1``, ``buf_4``), two NAND2 and two NOR2
gates, a ``mux2_1``, two ``dfrbp_1`` flops with reset, one ``dfrbpq_1`` and a ``slgcp_1`` clock
gate. The kit has no flop without a reset pin, so a fix that needs one ties the ``dfrbpq_1``'s
``RESET_B`` high. Every input, clock pins included, is tied low through ``tielo`` cells with at most
eight loads each, and the outputs are open. The groups are ``dont_touch``, so no repair of the flow
resizes or removes them. A group is moved at most 100 um in x and in y from its grid point, to
stand outside the macros, their halos and the keep-out. The 901 cells are 1.7% of the 53,228 placed
cells of the release 2.1 run.

.. generated spares

.. list-table::
   :header-rows: 1
   :widths: 18 18 18 8 38

   * - Group
     - Lowest cell origin (um)
     - Highest cell origin (um)
     - Cells
     - Contents
   * - ``spare_0_0``
     - 489.6, 593.5
     - 573.1, 601.0
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_0_1``
     - 493.4, 744.7
     - 573.1, 752.2
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_0_2``
     - 494.9, 1054.6
     - 573.1, 1062.2
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_0_3``
     - 487.7, 1164.2
     - 572.2, 1168.0
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_0_4``
     - 486.2, 1406.2
     - 575.5, 1417.5
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_0_5``
     - 494.9, 1750.1
     - 572.2, 1750.1
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_0_6``
     - 489.6, 2063.9
     - 573.1, 2067.7
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_0_8``
     - 491.5, 2483.5
     - 572.6, 2487.2
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_1_0``
     - 746.4, 593.5
     - 822.2, 601.0
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_1_1``
     - 740.2, 744.7
     - 822.7, 748.4
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_1_2``
     - 744.0, 1054.6
     - 822.7, 1062.2
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_1_3``
     - 737.8, 1164.2
     - 822.2, 1168.0
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_1_4``
     - 741.1, 1409.9
     - 829.0, 1417.5
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_1_5``
     - 743.0, 1750.1
     - 822.2, 1753.9
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_1_6``
     - 744.0, 2063.9
     - 822.2, 2067.7
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_1_8``
     - 744.5, 2483.5
     - 822.2, 2483.5
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_2_0``
     - 993.1, 593.5
     - 1072.3, 601.0
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_2_1``
     - 994.6, 744.7
     - 1072.3, 752.2
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_2_2``
     - 993.1, 1054.6
     - 1071.4, 1062.2
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_2_3``
     - 994.6, 1168.0
     - 1072.3, 1168.0
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_2_4``
     - 991.2, 1413.7
     - 1075.7, 1417.5
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_2_5``
     - 995.0, 1746.4
     - 1074.7, 1753.9
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_2_6``
     - 991.7, 2063.9
     - 1073.3, 2067.7
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_2_8``
     - 995.0, 2479.7
     - 1070.9, 2487.2
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_3_0``
     - 1242.2, 593.5
     - 1323.4, 601.0
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_3_1``
     - 1243.7, 744.7
     - 1322.9, 752.2
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_3_2``
     - 1242.7, 1054.6
     - 1321.9, 1066.0
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_3_3``
     - 1284.0, 1247.4
     - 1363.7, 1255.0
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_3_4``
     - 1282.6, 1496.9
     - 1361.3, 1504.4
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_3_5``
     - 1244.6, 1746.4
     - 1319.5, 1753.9
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_3_6``
     - 1284.5, 1958.0
     - 1363.7, 1969.4
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_3_8``
     - 1145.3, 2479.7
     - 1225.4, 2491.0
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_4_0``
     - 1494.7, 589.7
     - 1573.4, 597.2
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_4_1``
     - 1494.2, 744.7
     - 1572.0, 752.2
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_4_2``
     - 1494.7, 1054.6
     - 1574.4, 1062.2
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_4_3``
     - 1493.3, 1247.4
     - 1572.0, 1251.2
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_4_4``
     - 1494.2, 1496.9
     - 1573.4, 1504.4
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_4_5``
     - 1494.2, 1750.1
     - 1574.4, 1757.7
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_4_6``
     - 1495.7, 1958.0
     - 1572.0, 1965.6
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_5_0``
     - 1743.4, 589.7
     - 1823.5, 597.2
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_5_1``
     - 1742.4, 744.7
     - 1826.9, 752.2
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_5_2``
     - 1743.8, 1054.6
     - 1825.0, 1062.2
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_5_3``
     - 1743.8, 1247.4
     - 1824.0, 1251.2
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_5_4``
     - 1744.3, 1496.9
     - 1823.5, 1504.4
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_5_5``
     - 1740.5, 1746.4
     - 1821.6, 1757.7
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_5_6``
     - 1742.4, 1961.8
     - 1822.1, 1965.6
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_6_0``
     - 1994.4, 495.2
     - 2071.7, 495.2
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_6_1``
     - 1994.4, 744.7
     - 2071.7, 752.2
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_6_2``
     - 1994.4, 1058.4
     - 2071.7, 1058.4
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_6_3``
     - 1994.4, 1251.2
     - 2071.7, 1251.2
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_6_4``
     - 1993.0, 1496.9
     - 2071.7, 1508.2
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_6_5``
     - 1994.4, 1750.1
     - 2073.6, 1753.9
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_6_6``
     - 1994.4, 1958.0
     - 2079.4, 1965.6
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo

Read from the final DEF of release 3.2: 53 groups, 901 cells with their tie cells.

.. end of generated spares


REVISION and its tie cells
==========================

Revision B reads ``REVISION`` (address 0x0F) as 0x0020: bits 7:4 count the full mask sets (2) and
bits 3:0 the metal-only changes made on top of them (0 in releases 3.0 to 3.2). A host tells the 64-channel
dies apart by that register and then by ``CTRL`` bit 2 (interface specification, section "Register
map"):

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Die
     - ``REVISION``
     - ``CTRL`` after a write of 0x0005
   * - Release 2.1 or earlier
     - 0x0000
     - 0x0001
   * - Release 2.2 (ECO 1)
     - 0x0000
     - 0x0005
   * - Revision B, release 3.0 or later
     - 0x0020
     - 0x0005

Each bit comes from its own pair of tie cells, ``u_core.u_spi_regs.g_revision[i].u_tie.u_high``
(``sg13g2_tiehi``) and ``.u_low`` (``sg13g2_tielo``), placed side by side, tie-high on the west.
The bit's net is on the cell of its value, and the other cell's output pin is open. The sixteen
cells stand on one row beside the register file, held in place (``FIXED``), and they and the bit
nets are ``dont_touch``. Their places in the final layout of release 3.2 (run record "Revision B:
space between the core ring's TopMetal2 lines"), in um of the die, lower left corner of each cell:

.. list-table::
   :header-rows: 1
   :widths: 10 14 26 26 24

   * - Bit
     - Reads
     - ``u_high`` at x
     - ``u_low`` at x
     - Row at y
   * - 7
     - 0
     - 1492.32
     - 1494.24
     - 1447.74
   * - 6
     - 0
     - 1496.16
     - 1498.08
     - 1447.74
   * - 5
     - 1
     - 1500.00
     - 1501.92
     - 1447.74
   * - 4
     - 0
     - 1503.84
     - 1505.76
     - 1447.74
   * - 3
     - 0
     - 1507.68
     - 1509.60
     - 1447.74
   * - 2
     - 0
     - 1511.52
     - 1513.44
     - 1447.74
   * - 1
     - 0
     - 1515.36
     - 1517.28
     - 1447.74
   * - 0
     - 0
     - 1519.20
     - 1521.12
     - 1447.74

A metal-only change that moves the metal revision flips the bits it needs. For each bit it takes
the bit's net off the output pin of the loaded cell (``L_HI`` or ``L_LO``) and puts it on the
output pin of the other cell of the pair, 1.92 um away, on Metal1 and Metal2 alone, then routes
the net again. No cell is added, moved or resized, so the change stays within the mask layers that
an ECO of the metal layers already changes. The scan patterns detect every revision tie output
stuck at the value opposite to its cell's (section "Scan test patterns"), and after
such a change they must be made again for the new netlist, since the bit's expected read value
changes with it.


Metal-only ECO 1
================

Release 2.2 adds the loop hold (interface specification, section "Loop hold") by a change of the
metal layers alone on the release 2.1 layout. No cell was added, removed, moved or resized, and the
outline, pads, bond pads and pin shapes are those of release 2.1 (sign-off's frozen check of the
release 2.2 run). Seven spare cells of two groups carry the function:

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Spare cell
     - Kit cell
     - Function
   * - ``spare_5_4_flop_a``
     - ``sg13g2_dfrbp_1``
     - the ``CTRL.loop_hold`` register, clocked from ``clknet_leaf_272`` of the core clock and reset
       by the synchronized core reset
   * - ``spare_5_4_mux``
     - ``sg13g2_mux2_1``
     - its load enable
   * - ``spare_5_4_inv_a``, ``spare_5_4_nand_a``, ``spare_5_4_nand_b``
     - ``sg13g2_inv_1``, ``sg13g2_nand2_1``
     - read-back in bit 2 of ``CTRL``
   * - ``spare_5_3_nor_a``, ``spare_5_3_inv_a``
     - ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - the OR of the hold into the loop's hold decision

The register is a plain flop, so it is on no scan chain, and the chain lengths are those of release
2.1. The production test reaches it through the functional pattern with ``test_mode`` low (section
"Scan test patterns"). The other 894 spare cells are still free.

The mask layers whose shapes changed, from a layer-by-layer comparison of the release 2.1 and 2.2
GDS (``make gds-layers``, release 2.2 build), are these, with their fill where it has one:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Layer
     - GDS layer
     - Change
   * - Metal1
     - 8/0
     - via pads of new Via1 cuts only; Metal1 fill (8/22) unchanged
   * - Via1
     - 19/0
     - new and moved cuts
   * - Metal2, Metal2 fill
     - 10/0, 10/22
     - new wires, and fill moved around them
   * - Via2
     - 29/0
     - new and moved cuts
   * - Metal3, Metal3 fill
     - 30/0, 30/22
     - new wires, and fill moved around them
   * - Via3
     - 49/0
     - new and moved cuts
   * - Metal4, Metal4 fill
     - 50/0, 50/22
     - new wires, and fill moved around them
   * - Via4
     - 66/0
     - new and moved cuts
   * - Metal5, Metal5 fill
     - 67/0, 67/22
     - new wires, and fill moved around them

Every other layer is unchanged: Activ and GatPoly with their fill, Cont, the pin and label layers,
TopVia1, TopMetal1, TopVia2, TopMetal2, the pad and seal-ring layers. So wafers made to the front
end of release 2.1, held before Metal1, take the change with new masks for Metal1 to Metal5 and
Via1 to Via4.


Hand-off views
==============

From release 2.2 the released part's views are named ``fll_chip64_eco1.*``. The tables below name
them ``fll_chip64.*`` as in release 2.1, whose views stay buildable with ``CONFIG=fll_chip64``.

``make handoff`` builds every view from the final routed database into ``build/handoff``, and ``make
check-handoff`` cross-checks them. Each timing view was written in a layout session with only its
own corner's libraries loaded. The abstract, the timing models and the SDC files are also kept in
the repository under ``views/``, and sign-off holds each of them equal to the view that ``make
signoff`` has just built. The release 2.2 hand-off check found the timing of all 16 mode and corner
pairs equal to sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``fll_chip64.gds``
     - The die with pad ring, bond pads, seal ring and fill
   * - ``fll_chip64.lef``
     - Abstract with the die outline and the bond pads as pins, every layer blocked over the die
       except around the pins
   * - ``fll_chip64.v``
     - Final netlist, without filler cells
   * - ``fll_chip64_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing models at 1.08 V and 125 C, 1.2 V and 25 C, 1.32 V and -40 C, in the ``func`` mode
   * - ``fll_chip64_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Parasitics of the final layout at maximum, nominal and minimum RC
   * - ``fll_chip64_func.sdc``, ``_mbist.sdc``, ``_scan_shift.sdc``, ``_scan_capture.sdc``
     - Constraints of each mode, written out flat

The files are named ``fll_chip64.*`` in ``views/`` and ``build/handoff``, but the cell in them is
named ``fll_chip``, after the design's top module. That holds for the LEF macro, the Liberty cell,
the netlist module, the SPEF design, the SDC's current design and the GDS top cell. The 48-channel
part's views use the same cell name, so an integration library holds one part's views at a time.
Only the Liberty libraries carry the configuration in their names (``fll_chip64_slow`` and so on).

The views are timed exactly as sign-off times the die. The SPEF comes from OpenROAD's extraction of
the final layout with the platform's rules, and since those rules hold one nominal model, the slow
SPEF carries 12% more capacitance and the fast SPEF 12% less. The nets from each port through its
bond pad to its pad cell are joined by abutment and have no wire, so they carry no parasitics. The
timing models use the standard-cell Liberty that sign-off reads, the platform's copy of the kit's
cells. They leave out the board's driving cell, so that it is not counted twice, and the bounds and
false hold paths between the three clocks, so their arcs between clocks are tighter than the design
needs. The SDC files name the board's driving cell without a library, so each corner takes its
own.


Sign-off status
===============

The 64-channel part is signed off. The release 2.2 run of ``make signoff`` at commit adb1edf gave
SIGNOFF PASS on the release 2.1 layout and on the layout with ECO 1 that these notes describe.
Signals route on Metal1 to Metal5 only, and the project's floorplan check of the final DEF is the
check of that rule. The bond pads, which are the chip's ports, lie on TopMetal2 by the pad cells'
own layout.

Known limitations:

- The kit gives its current-density limits at 105 C and none at 125 C. At 1.25 times the
  power-virus power the grid keeps a smallest margin of 35.7% to the 105 C limits, on a Metal1
  rail.
- The fill's load on timing is bounded by the project's own timing runs rather than by sign-off's
  extraction.
- The memories' power, and so the drop, rests on their typical Liberty data.
- The production test reaches 96.63% test coverage of the collapsed faults and 96.90% of the
  uncollapsed ones, against an aim of 95%. The logic that only the memories' read data reaches
  stays untested (section "Scan test patterns").


The 48-channel part
===================

``fll_chip`` is the same design built with ``NUM_CHANNELS`` = 48. It was released at 1.3 and is
kept buildable, and every make target builds it with ``CONFIG=fll_chip``. Its pins, pad order,
supplies, clocks, resets, SPI protocol, test modes and memory BIST procedure are those of the
64-channel part. The die is 272.16 um shorter, and the ring holds six macros in three pairs, so the
chip has 11 macros. ``CHANNELS`` reads 0x0030, the code phases are at 0x80 to 0xAF, the memory
BIST tests 11 macros, and ``BIST_FAIL`` holds the ring macros at bits 10:5 (bits 15:11 read 0).

The layout tables below are read from the final DEF and netlist of release 1.1, which releases 1.2
and 1.3 rebuilt byte for byte. The timing and power tables come from the hand-off check and the
sign-off run of release 1.1 on that layout.

Die and keep-out
----------------

.. generated outline fll_chip

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Area
     - Lower left (um)
     - Upper right (um)
     - Size (um)
   * - Die
     - 0, 0
     - 2489.28, 2729.16
     - 2489.28 x 2729.16
   * - Core
     - 370.08, 370.44
     - 2119.20, 2358.72
     - 1749.12 x 1988.28
   * - Keep-out
     - 1652.64, 1890.00
     - 2119.20, 2358.72
     - 466.56 x 468.72

Read from the final DEF of the release 1.1 layout.

.. end of generated outline fll_chip

The keep-out is the same northeast square, sized from the smaller core by the same rule, and the GDS
of release 1.1 had no shape inside it on any layer.

Pads
----

The pads stand in the same order as at 64 channels. The south row is at the same places, the north
row is 272 um lower, and the east and west columns are closer together along the shorter sides.

.. generated pads fll_chip

.. list-table:: South side, 16 pads
   :header-rows: 1
   :widths: 6 18 10 24 24 18

   * - No.
     - Signal
     - Direction
     - Pad cell
     - Instance
     - Bond pad centre (um)
   * - 1
     - ``link_clk``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_link_clk``
     - 378.0, 105.0
   * - 2
     - ``link_rst_n``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_link_rst_n``
     - 493.0, 105.0
   * - 3
     - ``IOVDD``
     - supply
     - ``sg13g2_IOPadIOVdd``
     - ``u_pad_iovdd_south0``
     - 609.0, 105.0
   * - 4
     - ``IOVSS``
     - supply
     - ``sg13g2_IOPadIOVss``
     - ``u_pad_iovss_south0``
     - 725.0, 105.0
   * - 5
     - ``test_mode``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_test_mode``
     - 840.0, 105.0
   * - 6
     - ``scan_en``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_scan_en``
     - 956.0, 105.0
   * - 7
     - ``VDD``
     - supply
     - ``sg13g2_IOPadVdd``
     - ``u_pad_vdd_south0``
     - 1071.0, 105.0
   * - 8
     - ``clk``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_clk``
     - 1187.0, 105.0
   * - 9
     - ``VSS``
     - supply
     - ``sg13g2_IOPadVss``
     - ``u_pad_vss_south0``
     - 1302.0, 105.0
   * - 10
     - ``rst_n``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_rst_n``
     - 1418.0, 105.0
   * - 11
     - ``IOVSS``
     - supply
     - ``sg13g2_IOPadIOVss``
     - ``u_pad_iovss_south1``
     - 1534.0, 105.0
   * - 12
     - ``IOVDD``
     - supply
     - ``sg13g2_IOPadIOVdd``
     - ``u_pad_iovdd_south1``
     - 1649.0, 105.0
   * - 13
     - ``spi_cs_n``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_spi_cs_n``
     - 1765.0, 105.0
   * - 14
     - ``spi_sclk``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_spi_sclk``
     - 1880.0, 105.0
   * - 15
     - ``spi_mosi``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_spi_mosi``
     - 1996.0, 105.0
   * - 16
     - ``spi_miso``
     - output
     - ``sg13g2_IOPadOut4mA``
     - ``u_pad_spi_miso``
     - 2111.0, 105.0

.. list-table:: East side, 21 pads
   :header-rows: 1
   :widths: 6 18 10 24 24 18

   * - No.
     - Signal
     - Direction
     - Pad cell
     - Instance
     - Bond pad centre (um)
   * - 1
     - ``out_data[0]``
     - output
     - ``sg13g2_IOPadOut16mA``
     - ``u_pad_out_data_0``
     - 2384.0, 361.0
   * - 2
     - ``out_data[1]``
     - output
     - ``sg13g2_IOPadOut16mA``
     - ``u_pad_out_data_1``
     - 2384.0, 444.0
   * - 3
     - ``out_data[2]``
     - output
     - ``sg13g2_IOPadOut16mA``
     - ``u_pad_out_data_2``
     - 2384.0, 527.0
   * - 4
     - ``out_data[3]``
     - output
     - ``sg13g2_IOPadOut16mA``
     - ``u_pad_out_data_3``
     - 2384.0, 609.0
   * - 5
     - ``out_data[4]``
     - output
     - ``sg13g2_IOPadOut16mA``
     - ``u_pad_out_data_4``
     - 2384.0, 692.0
   * - 6
     - ``out_data[5]``
     - output
     - ``sg13g2_IOPadOut16mA``
     - ``u_pad_out_data_5``
     - 2384.0, 774.0
   * - 7
     - ``out_data[6]``
     - output
     - ``sg13g2_IOPadOut16mA``
     - ``u_pad_out_data_6``
     - 2384.0, 857.0
   * - 8
     - ``out_data[7]``
     - output
     - ``sg13g2_IOPadOut16mA``
     - ``u_pad_out_data_7``
     - 2384.0, 940.0
   * - 9
     - ``VDD``
     - supply
     - ``sg13g2_IOPadVdd``
     - ``u_pad_vdd_east0``
     - 2384.0, 1022.0
   * - 10
     - ``VSS``
     - supply
     - ``sg13g2_IOPadVss``
     - ``u_pad_vss_east0``
     - 2384.0, 1105.0
   * - 11
     - ``out_data[8]``
     - output
     - ``sg13g2_IOPadOut16mA``
     - ``u_pad_out_data_8``
     - 2384.0, 1188.0
   * - 12
     - ``out_data[9]``
     - output
     - ``sg13g2_IOPadOut16mA``
     - ``u_pad_out_data_9``
     - 2384.0, 1270.0
   * - 13
     - ``out_data[10]``
     - output
     - ``sg13g2_IOPadOut16mA``
     - ``u_pad_out_data_10``
     - 2384.0, 1353.0
   * - 14
     - ``out_data[11]``
     - output
     - ``sg13g2_IOPadOut16mA``
     - ``u_pad_out_data_11``
     - 2384.0, 1436.0
   * - 15
     - ``out_data[12]``
     - output
     - ``sg13g2_IOPadOut16mA``
     - ``u_pad_out_data_12``
     - 2384.0, 1518.0
   * - 16
     - ``out_data[13]``
     - output
     - ``sg13g2_IOPadOut16mA``
     - ``u_pad_out_data_13``
     - 2384.0, 1601.0
   * - 17
     - ``out_data[14]``
     - output
     - ``sg13g2_IOPadOut16mA``
     - ``u_pad_out_data_14``
     - 2384.0, 1683.0
   * - 18
     - ``out_data[15]``
     - output
     - ``sg13g2_IOPadOut16mA``
     - ``u_pad_out_data_15``
     - 2384.0, 1766.0
   * - 19
     - ``out_valid``
     - output
     - ``sg13g2_IOPadOut16mA``
     - ``u_pad_out_valid``
     - 2384.0, 1849.0
   * - 20
     - ``VDD``
     - supply
     - ``sg13g2_IOPadVdd``
     - ``u_pad_vdd_east1``
     - 2384.0, 2079.0
   * - 21
     - ``VSS``
     - supply
     - ``sg13g2_IOPadVss``
     - ``u_pad_vss_east1``
     - 2384.0, 2169.0

.. list-table:: North side, 6 pads
   :header-rows: 1
   :widths: 6 18 10 24 24 18

   * - No.
     - Signal
     - Direction
     - Pad cell
     - Instance
     - Bond pad centre (um)
   * - 1
     - ``IOVDD``
     - supply
     - ``sg13g2_IOPadIOVdd``
     - ``u_pad_iovdd_north0``
     - 474.0, 2624.0
   * - 2
     - ``IOVSS``
     - supply
     - ``sg13g2_IOPadIOVss``
     - ``u_pad_iovss_north0``
     - 782.0, 2624.0
   * - 3
     - ``VDD``
     - supply
     - ``sg13g2_IOPadVdd``
     - ``u_pad_vdd_north0``
     - 1091.0, 2624.0
   * - 4
     - ``VSS``
     - supply
     - ``sg13g2_IOPadVss``
     - ``u_pad_vss_north0``
     - 1399.0, 2624.0
   * - 5
     - ``IOVSS``
     - supply
     - ``sg13g2_IOPadIOVss``
     - ``u_pad_iovss_north1``
     - 1707.0, 2624.0
   * - 6
     - ``IOVDD``
     - supply
     - ``sg13g2_IOPadIOVdd``
     - ``u_pad_iovdd_north1``
     - 2015.0, 2624.0

.. list-table:: West side, 21 pads
   :header-rows: 1
   :widths: 6 18 10 24 24 18

   * - No.
     - Signal
     - Direction
     - Pad cell
     - Instance
     - Bond pad centre (um)
   * - 1
     - ``VSS``
     - supply
     - ``sg13g2_IOPadVss``
     - ``u_pad_vss_west0``
     - 105.0, 370.0
   * - 2
     - ``VDD``
     - supply
     - ``sg13g2_IOPadVdd``
     - ``u_pad_vdd_west0``
     - 105.0, 469.0
   * - 3
     - ``VSS``
     - supply
     - ``sg13g2_IOPadVss``
     - ``u_pad_vss_west1``
     - 105.0, 569.0
   * - 4
     - ``VDD``
     - supply
     - ``sg13g2_IOPadVdd``
     - ``u_pad_vdd_west1``
     - 105.0, 668.0
   * - 5
     - ``in_data[0]``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_in_data_0``
     - 105.0, 768.0
   * - 6
     - ``in_data[1]``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_in_data_1``
     - 105.0, 867.0
   * - 7
     - ``in_data[2]``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_in_data_2``
     - 105.0, 967.0
   * - 8
     - ``in_data[3]``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_in_data_3``
     - 105.0, 1066.0
   * - 9
     - ``in_data[4]``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_in_data_4``
     - 105.0, 1166.0
   * - 10
     - ``in_data[5]``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_in_data_5``
     - 105.0, 1265.0
   * - 11
     - ``in_data[6]``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_in_data_6``
     - 105.0, 1365.0
   * - 12
     - ``in_data[7]``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_in_data_7``
     - 105.0, 1464.0
   * - 13
     - ``in_data[8]``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_in_data_8``
     - 105.0, 1564.0
   * - 14
     - ``in_data[9]``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_in_data_9``
     - 105.0, 1663.0
   * - 15
     - ``in_data[10]``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_in_data_10``
     - 105.0, 1763.0
   * - 16
     - ``in_data[11]``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_in_data_11``
     - 105.0, 1862.0
   * - 17
     - ``in_data[12]``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_in_data_12``
     - 105.0, 1961.0
   * - 18
     - ``in_data[13]``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_in_data_13``
     - 105.0, 2061.0
   * - 19
     - ``in_data[14]``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_in_data_14``
     - 105.0, 2160.0
   * - 20
     - ``in_data[15]``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_in_data_15``
     - 105.0, 2260.0
   * - 21
     - ``in_valid``
     - input
     - ``sg13g2_IOPadIn``
     - ``u_pad_in_valid``
     - 105.0, 2359.0

Read from the final DEF of the release 1.1 layout: 64 pads, 26 inputs, 18 outputs and 20 supply
pads.

.. end of generated pads fll_chip

SRAM macros
-----------

The six ring macros fill the west column in three facing pairs. The loop macro and the four banks
stand as at 64 channels, the loop macro again below the keep-out.

.. generated macros fll_chip

.. list-table::
   :header-rows: 1
   :widths: 34 24 13 13 8 8

   * - Instance
     - Type
     - Lower left (um)
     - Upper right (um)
     - Orientation
     - ``BIST_FAIL`` bit
   * - ``u_core.u_ring.g_macro[5].u_ram.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 449.76, 2237.76
     - 1234.24, 2356.54
     - N
     - 10
   * - ``u_core.u_ring.g_macro[4].u_ram.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 449.76, 2018.52
     - 1234.24, 2137.30
     - FS
     - 9
   * - ``u_core.u_ring.g_macro[3].u_ram.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 449.76, 1878.66
     - 1234.24, 1997.44
     - N
     - 8
   * - ``u_core.u_ring.g_macro[2].u_ram.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 449.76, 1659.42
     - 1234.24, 1778.20
     - FS
     - 7
   * - ``u_core.u_ring.g_macro[1].u_ram.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 449.76, 1519.56
     - 1234.24, 1638.34
     - N
     - 6
   * - ``u_core.u_ring.g_macro[0].u_ram.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 449.76, 1300.32
     - 1234.24, 1419.10
     - FS
     - 5
   * - ``u_core.u_loop.u_state_ram.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 1334.40, 1750.14
     - 2118.88, 1868.92
     - N
     - 4
   * - ``u_core.u_fft.g_bank[3].u_bank.u_macro``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 1229.76, 430.92
     - 1932.59, 567.89
     - FS
     - 3
   * - ``u_core.u_fft.g_bank[2].u_bank.u_macro``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 449.76, 430.92
     - 1152.59, 567.89
     - FS
     - 2
   * - ``u_core.u_fft.g_bank[1].u_bank.u_macro``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 1349.76, 869.40
     - 2052.59, 1006.37
     - N
     - 1
   * - ``u_core.u_fft.g_bank[0].u_bank.u_macro``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 449.76, 869.40
     - 1152.59, 1006.37
     - N
     - 0

Read from the final DEF of the release 1.1 layout, 11 macros. The upper right corners add the sizes
in the macros' LEF.

.. end of generated macros fll_chip

Scan chains and test patterns
-----------------------------

The 5,800 flops are on the same eight chains, each of 725 flops.

.. generated chains fll_chip

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Chain
     - Scan-in
     - Scan-out
     - Flops
     - Inverted
   * - 0
     - ``in_data[0]``
     - ``out_data[0]``
     - 725
     - no
   * - 1
     - ``in_data[1]``
     - ``out_data[1]``
     - 725
     - no
   * - 2
     - ``in_data[2]``
     - ``out_data[2]``
     - 725
     - no
   * - 3
     - ``in_data[3]``
     - ``out_data[3]``
     - 725
     - no
   * - 4
     - ``in_data[4]``
     - ``out_data[4]``
     - 725
     - no
   * - 5
     - ``in_data[5]``
     - ``out_data[5]``
     - 725
     - no
   * - 6
     - ``in_data[6]``
     - ``out_data[6]``
     - 725
     - no
   * - 7
     - ``in_data[7]``
     - ``out_data[7]``
     - 725
     - no

Traced in the final netlist of the release 1.1 layout, 5,800 flops in all.

.. end of generated chains fll_chip

The test patterns are in ``fll_chip.stil``, which ``make atpg CONFIG=fll_chip`` writes to
``build/atpg``. The file has the same procedures, waveform tables and pattern blocks as at 64
channels. The figures below are those of the release 1.3 run of ``make atpg`` (run record "Scan
test patterns: fault classes, chain test, reset and functional patterns").

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Figure
     - Value
   * - Stuck-at faults, before and after collapsing
     - 330,026 and 205,245
   * - Test coverage (detected over all less the faults untestable by structure)
     - 95.83% collapsed, 94.62% uncollapsed
   * - Fault coverage
     - 92.36% collapsed, 91.84% uncollapsed
   * - Blocked by the test-mode constants in every cycle
     - 76 collapsed, 298 uncollapsed
   * - Patterns
     - the chain test, 582 capture patterns, 1 reset pattern, 1 functional pattern
   * - Cycles and test time per die at 25 MHz
     - 425,297 scan and 1,459 functional cycles, 17.07 ms

Every pattern was simulated from the STIL file on the final netlist with its SDF at slow and fast,
and every strobe with a known value was compared. Flops that capture a memory output expect X, and
5,096 of the 5,800 bits of each capture pattern's unload are compared.

Spare cells
-----------

The groups stand on a grid of about 200 um and hold the same 17 cells. The 1,020 cells are 2.1% of
the 47,520 placed cells.

.. generated spares fll_chip

.. list-table::
   :header-rows: 1
   :widths: 18 18 18 8 38

   * - Group
     - Lowest cell origin (um)
     - Highest cell origin (um)
     - Cells
     - Contents
   * - ``spare_0_0``
     - 479.5, 381.8
     - 556.8, 381.8
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_0_1``
     - 479.0, 699.3
     - 558.7, 703.1
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_0_2``
     - 477.1, 839.2
     - 559.2, 846.7
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_0_3``
     - 479.5, 1141.6
     - 557.3, 1149.1
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_0_4``
     - 479.5, 1444.0
     - 563.0, 1447.7
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_0_5``
     - 478.1, 1500.7
     - 558.7, 1504.4
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_0_6``
     - 478.6, 1803.1
     - 557.3, 1810.6
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_0_8``
     - 479.5, 2207.5
     - 556.8, 2207.5
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_1_0``
     - 697.9, 381.8
     - 775.2, 381.8
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_1_1``
     - 697.9, 699.3
     - 775.2, 706.9
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_1_2``
     - 696.0, 839.2
     - 775.7, 850.5
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_1_3``
     - 692.2, 1137.8
     - 775.2, 1149.1
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_1_4``
     - 697.9, 1444.0
     - 776.6, 1447.7
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_1_5``
     - 699.4, 1500.7
     - 776.6, 1504.4
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_1_6``
     - 695.0, 1803.1
     - 775.7, 1806.8
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_1_8``
     - 697.9, 2207.5
     - 777.6, 2207.5
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_2_0``
     - 916.8, 381.8
     - 994.1, 381.8
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_2_1``
     - 914.9, 695.5
     - 994.1, 706.9
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_2_2``
     - 916.3, 839.2
     - 997.9, 846.7
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_2_3``
     - 915.8, 1141.6
     - 997.9, 1149.1
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_2_4``
     - 916.8, 1444.0
     - 994.1, 1451.5
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_2_5``
     - 913.0, 1500.7
     - 996.5, 1504.4
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_2_6``
     - 914.4, 1803.1
     - 1000.8, 1806.8
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_2_8``
     - 916.8, 2207.5
     - 994.6, 2211.3
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_3_0``
     - 1135.2, 381.8
     - 1212.5, 381.8
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_3_1``
     - 1135.2, 699.3
     - 1213.9, 703.1
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_3_2``
     - 1192.8, 918.5
     - 1274.9, 926.1
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_3_3``
     - 1135.2, 1145.3
     - 1212.5, 1145.3
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_3_4``
     - 1135.2, 1444.0
     - 1214.4, 1447.7
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_3_5``
     - 1130.9, 1496.9
     - 1218.2, 1504.4
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_3_6``
     - 1132.3, 1799.3
     - 1214.9, 1810.6
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_3_8``
     - 1135.2, 2203.7
     - 1212.5, 2211.3
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_4_0``
     - 1354.1, 381.8
     - 1431.4, 381.8
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_4_1``
     - 1352.2, 699.3
     - 1433.8, 706.9
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_4_2``
     - 1353.1, 839.2
     - 1433.8, 846.7
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_4_3``
     - 1354.1, 1141.6
     - 1433.3, 1149.1
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_4_4``
     - 1351.7, 1360.8
     - 1431.4, 1364.6
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_4_5``
     - 1353.6, 1580.0
     - 1428.0, 1591.4
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_4_6``
     - 1352.2, 1723.7
     - 1431.4, 1727.5
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_5_0``
     - 1572.5, 381.8
     - 1649.8, 381.8
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_5_1``
     - 1572.5, 695.5
     - 1650.7, 706.9
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_5_2``
     - 1572.5, 839.2
     - 1655.0, 846.7
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_5_3``
     - 1569.1, 1141.6
     - 1649.8, 1149.1
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_5_4``
     - 1570.6, 1360.8
     - 1653.1, 1368.4
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_5_5``
     - 1573.4, 1580.0
     - 1652.6, 1587.6
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_5_6``
     - 1572.0, 1719.9
     - 1649.8, 1727.5
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_6_0``
     - 1791.4, 381.8
     - 1868.6, 381.8
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_6_1``
     - 1789.4, 699.3
     - 1868.6, 706.9
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_6_2``
     - 1790.9, 839.2
     - 1869.6, 846.7
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_6_3``
     - 1790.9, 1141.6
     - 1870.1, 1145.3
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_6_4``
     - 1789.9, 1360.8
     - 1872.5, 1368.4
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_6_5``
     - 1789.9, 1580.0
     - 1868.6, 1587.6
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_6_6``
     - 1789.9, 1723.7
     - 1868.6, 1731.2
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_7_0``
     - 2009.8, 480.1
     - 2087.0, 480.1
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_7_1``
     - 2007.8, 699.3
     - 2087.0, 703.1
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_7_2``
     - 2010.2, 839.2
     - 2087.0, 842.9
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_7_3``
     - 2009.8, 1145.3
     - 2087.0, 1145.3
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_7_4``
     - 2007.8, 1364.6
     - 2087.5, 1368.4
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_7_5``
     - 2009.3, 1580.0
     - 2087.0, 1591.4
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo
   * - ``spare_7_6``
     - 2009.8, 1723.7
     - 2087.5, 1727.5
     - 17
     - buf_1, buf_4, 2 dfrbp_1, dfrbpq_1, inv_1, inv_4, mux2_1, 2 nand2_1, 2 nor2_1, slgcp_1, 4 tielo

Read from the final DEF of the release 1.1 layout: 60 groups, 1020 cells with their tie cells.

.. end of generated spares fll_chip

Timing at the pins
------------------

The budgets and board conditions are those of the 64-channel part.

.. generated pin timing fll_chip

.. list-table::
   :header-rows: 1
   :widths: 28 20 13 13 13 13

   * - Ports
     - Against
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``in_data``, ``in_valid``
     - ``link_clk``
     - +9.42
     - +3.62
     - +11.74
     - +2.64
   * - ``out_data``, ``out_valid``
     - ``link_clk``
     - +4.43
     - +5.30
     - +8.76
     - +1.99
   * - ``spi_cs_n``, ``spi_mosi``
     - ``spi_sclk``
     - +56.36
     - +1.19
     - +58.44
     - +0.41
   * - ``spi_miso``
     - ``spi_sclk``
     - +46.90
     - +6.98
     - +51.47
     - +2.74
   * - ``rst_n``, ``link_rst_n``
     - bound of 7.519 ns
     - +4.34
     - none
     - +6.26
     - none

Slack in ns in the ``func`` mode, from the views of the release hand-off check (netlist, SPEF at the
corner's RC, SDC). None means that no path is timed, because hold is not checked on the resets.

.. end of generated pin timing fll_chip

.. generated mode timing fll_chip

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Mode
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``func``
     - +0.702
     - +0.276
     - +4.639
     - +0.110
   * - ``mbist``
     - +0.702
     - +0.276
     - +4.639
     - +0.110
   * - ``scan_shift``
     - +20.456
     - +0.276
     - +25.867
     - +0.110
   * - ``scan_capture``
     - +20.457
     - +0.276
     - +25.867
     - +0.110

Worst slack in ns over all paths, from the views of the release hand-off check.

.. end of generated mode timing fll_chip

Power and IR drop
-----------------

The limit is the same. At 1.25 times the power-virus power the worst static drop is 0.965% on
``VDD`` and 0.859% on ``VSS``, and 115.5 mW of the power-virus power is in the memories, an
estimate from their typical Liberty data (Chuncheonite-FLL release notes, section "Release 1.1",
subsection "Results").

.. generated power fll_chip

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Power at the power-virus workload
     - 165 mW
   * - Worst static drop, share of the supply
     - 0.772%
   * - Worst static drop
     - 9.26 mV

From the release run.

.. end of generated power fll_chip

Hand-off views
--------------

The views are of the same kinds as those of the 64-channel part. They are named ``fll_chip.*`` in
``views/`` and ``build/handoff`` and built with ``make handoff CONFIG=fll_chip``. Their cell is
``fll_chip`` as well, and their Liberty libraries are ``fll_chip_slow``, ``fll_chip_typ`` and
``fll_chip_fast``.

Sign-off status
---------------

The 48-channel part is signed off at release 1.3. The release 1.3 runs (``make signoff`` and ``make atpg`` at
commit bc327d8) gave SIGNOFF PASS on the same final layout as releases 1.1 and 1.2, whose run at
commit b1ae8ed also passed the release bars, and no item is open. The production test reaches
95.83% test coverage of the collapsed faults and 94.62% of the uncollapsed ones, short of the 95%
aim. The known limitations are those of the 64-channel part, with a smallest margin of 42.8% to the
kit's 105 C current-density limits.
