==========================
Chuncheonite-FLL interface
==========================

Chuncheonite-FLL takes one prompt subsum per channel and epoch from the
correlator on a 16-bit input link, and returns one result frame per channel
update (frequency and phase words) on a 16-bit output link. Configuration,
loop gains, counters and the memory BIST are reached over an SPI slave. This
page gives what is seen at the pins and registers of ``fll_chip``, in enough
detail to verify the chip from it. The arithmetic behind the result words is
given in the design specification (section "Arithmetic").

The channel count is the parameter ``NUM_CHANNELS`` (64 in this design, legal
values 48, 56, 64 and 72). Channel numbers are 8 bits wide everywhere, and
values 0 to ``NUM_CHANNELS`` - 1 are valid.


Ports and pads
==============

The chip has 64 pads, 44 for signals and 20 for supplies. Each signal port of
``fll_chip`` is a plain scalar or vector port with one pad cell, named
``u_pad_<port>`` (``u_pad_in_data_<i>`` for bus bits). ``fll_core`` has the
same port names on the core side of the pads.

.. list-table:: Signal ports
   :header-rows: 1
   :widths: 16 6 22 7 11 38

   * - Port
     - Dir
     - Pad cell
     - Side
     - Clock
     - Function
   * - ``in_data[15:0]``
     - in
     - ``sg13g2_IOPadIn``
     - west
     - ``link_clk``
     - Input link data. Scan-in of chains 0 to 7 on bits 7:0 in test mode.
   * - ``in_valid``
     - in
     - ``sg13g2_IOPadIn``
     - west
     - ``link_clk``
     - Input link frame strobe
   * - ``out_data[15:0]``
     - out
     - ``sg13g2_IOPadOut16mA``
     - east
     - ``link_clk``
     - Output link data, 0 between frames. Scan-out of chains 0 to 7 on
       bits 7:0 in test mode.
   * - ``out_valid``
     - out
     - ``sg13g2_IOPadOut16mA``
     - east
     - ``link_clk``
     - Output link frame strobe
   * - ``clk``
     - in
     - ``sg13g2_IOPadIn``
     - south (centre)
     - 
     - Core clock, 132.99 MHz. Scan clock in test mode.
   * - ``link_clk``
     - in
     - ``sg13g2_IOPadIn``
     - south (west end)
     - 
     - Link clock for both links, 40.92 MHz
   * - ``rst_n``
     - in
     - ``sg13g2_IOPadIn``
     - south
     - async
     - Core domain reset, active low. Resets all domains in test mode.
   * - ``link_rst_n``
     - in
     - ``sg13g2_IOPadIn``
     - south
     - async
     - Link domain reset, active low
   * - ``spi_sclk``
     - in
     - ``sg13g2_IOPadIn``
     - south
     - 
     - SPI clock, at most 10 MHz, low while idle
   * - ``spi_cs_n``
     - in
     - ``sg13g2_IOPadIn``
     - south
     - ``spi_sclk``
     - SPI chip select, active low. High clears the SPI shift logic.
   * - ``spi_mosi``
     - in
     - ``sg13g2_IOPadIn``
     - south
     - ``spi_sclk``
     - SPI data into the chip
   * - ``spi_miso``
     - out
     - ``sg13g2_IOPadOut4mA``
     - south
     - ``spi_sclk``
     - SPI data out of the chip, 0 outside read data and turnaround
   * - ``scan_en``
     - in
     - ``sg13g2_IOPadIn``
     - south
     - 
     - Scan shift enable, and test enable of the clock gates
   * - ``test_mode``
     - in
     - ``sg13g2_IOPadIn``
     - south
     - static
     - Selects test mode. 0 in functional and BIST operation.

The supply pads are instantiated in ``fll_chip`` and kept through synthesis.
Their instances are named ``u_pad_vdd_<side><n>``, ``u_pad_vss_<side><n>``,
``u_pad_iovdd_<side><n>`` and ``u_pad_iovss_<side><n>``.

.. list-table:: Pads by side
   :header-rows: 1
   :widths: 10 60 10

   * - Side
     - Pads
     - Count
   * - West
     - ``in_data[15:0]``, ``in_valid``, 2 VDD and 2 VSS (``sg13g2_IOPadVdd``,
       ``sg13g2_IOPadVss``) at the south end
     - 21
   * - East
     - ``out_data[15:0]``, ``out_valid`` (all below the northeast keep-out),
       2 VDD and 2 VSS, two of these beside the keep-out
     - 21
   * - South
     - ``clk``, ``link_clk``, ``rst_n``, ``link_rst_n``, ``spi_sclk``,
       ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``scan_en``, ``test_mode``,
       2 IOVDD and 2 IOVSS (``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``),
       1 VDD and 1 VSS
     - 16
   * - North
     - 2 IOVDD, 2 IOVSS, 1 VDD, 1 VSS
     - 6

The core supply is 1.2 V.


Clocks
======

The three clocks are asynchronous to each other. Each port is timed against
its own clock as in the table. Delays are given at the pins, as seen by the
device on the other side of the link.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 62

   * - Clock
     - Rate
     - Period
     - Port timing
   * - ``clk``
     - 132.99 MHz
     - 7.519 ns
     - None. The rate is 13 x 10.23 MHz, so an epoch of 1 ms is exactly
       132,990 core cycles.
   * - ``link_clk``
     - 40.92 MHz
     - 24.437 ns
     - ``in_data`` and ``in_valid`` change 2 ns to 11 ns after a rising edge
       and are sampled on the next rising edge. ``out_data`` and ``out_valid``
       are launched on a rising edge and must be stable 12.4 ns before the
       next one.
   * - ``spi_sclk``
     - 10 MHz at most
     - 100 ns
     - ``spi_mosi`` and ``spi_cs_n`` change at most 40 ns after a rising edge.
       ``spi_miso`` is launched on a rising edge and must be stable 45 ns
       before the next one.

``spi_sclk`` runs only while ``spi_cs_n`` is low. In test mode the link and
SPI logic is clocked from ``clk``, and ``link_clk`` and ``spi_sclk`` are not
used.


Resets
======

Each domain can be reset alone.

- The core domain is reset by ``rst_n``. The reset is asserted at once and
  released at the second rising edge of ``clk`` after ``rst_n`` rises.
- The link domain is reset by ``link_rst_n``. It is asserted at once and
  released at the second rising edge of ``link_clk`` after ``link_rst_n``
  rises.
- The SPI shift logic is cleared while ``spi_cs_n`` is high. It has no other
  reset in functional mode.

``rst_n`` and ``link_rst_n`` must stay low for at least 8 cycles of the slower
free-running clock, ``link_clk``, that is 196 ns. After power-up both must be
pulsed before the first frame or SPI transfer. In test mode the reset
synchronizers are bypassed, and ``rst_n`` resets all domains directly
(``link_rst_n`` is then not used and ``spi_cs_n`` no longer clears the SPI
logic).

The two FIFOs between the core and link domains are cleared on both sides by
either reset. Each side is cleared at once by its own domain's reset, and by
the other domain's reset two cycles of its own clock later, through a
synchronizer, so a running domain never sees an asynchronous change. After a
core reset the core side of the input FIFO stays cleared until the memory
clear has finished (``STATUS.mem_ready`` = 1), which takes 256 writes and
ends no later than 300 core cycles after the release.

.. list-table:: Effect of a reset of one domain alone
   :header-rows: 1
   :widths: 16 30 30 24

   * - Item
     - Core reset (``rst_n``)
     - Link reset (``link_rst_n``)
     - SPI (``spi_cs_n`` high)
   * - Registers
     - All registers take their reset values. The counters and BIST results
       read 0, ``CTRL.intake_en`` = 0, so the intake discards frames until it
       is enabled again.
     - Unchanged, except ``STATUS.in_fifo_overflow``, which is cleared.
     - Unchanged
   * - Ring, loop state, queue
     - Write pointers, frame counter, queue and pending bits are cleared. The
       ring and loop memories are written with zeros after the release, so
       every channel starts from a zero window and a zero loop state.
     - Unchanged. Updates in progress complete.
     - Unchanged
   * - Input FIFO
     - Entries are lost.
     - Entries not yet taken by the intake are lost.
     - Unchanged
   * - Output FIFO
     - Results waiting in it are lost.
     - Results waiting in it are lost. Results that finish while its core side
       is cleared are dropped and counted in ``TX_DROPPED``, and the loop
       state is still updated.
     - Unchanged
   * - Input pins
     - A frame that overlaps the reset is lost. After the release
       ``link_rx`` waits for a beat with ``in_valid`` = 0 before it takes a
       header.
     - Same as for a core reset.
     - Unchanged
   * - Output pins
     - A result frame already started is completed. A frame can still start
       in the first two link cycles of the reset, but no later.
     - ``out_valid`` and ``out_data`` go to 0 at once, so a frame being sent
       is cut short.
     - Unchanged
   * - SPI
     - A transfer that meets the reset is not performed (see "SPI during a
       core reset").
     - Unchanged
     - The transfer ends. A write cut off before its 32nd rising edge is not
       performed. A read has no side effect.


Input link
==========

A frame is a run of exactly three beats with ``in_valid`` = 1, preceded and
followed by at least one beat with ``in_valid`` = 0. Beats are sampled on the
rising edge of ``link_clk``.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Beat
     - Bits
     - Content
   * - 0
     - [15:8]
     - Channel number
   * -
     - [7:3]
     - Epoch count modulo 20 (0 to 19)
   * -
     - [2:0]
     - Tag, ``3'b101``
   * - 1
     - [15:0]
     - I, signed 16-bit
   * - 2
     - [15:0]
     - Q, signed 16-bit

A frame is malformed if its run has 1, 2 or more than 3 beats, if the tag is
not ``3'b101``, or if the epoch field is 20 or more. A malformed run is dropped
and counted once in ``FRAMES_BAD``, however long it is. A proper frame whose
channel is ``NUM_CHANNELS`` or more is dropped and counted in
``FRAMES_RANGE``. A run that is both malformed and out of range counts as
malformed only.

``link_rx`` writes each frame, or a marker for a malformed run, into the input
FIFO (8 entries) in the beat after the run ends. If the FIFO is full, the frame
or marker is dropped without being counted, and the sticky bit
``STATUS.in_fifo_overflow`` is set. It is cleared only by a link reset.

The intake takes one entry at a time. With ``CTRL.intake_en`` = 1 and
``STATUS.mem_ready`` = 1, it strips the secondary code with the channel's
``CODE_PHASE`` and the header's epoch, writes the subsum into the channel's
ring of 64 subsums, counts it in ``FRAMES_OK``, and queues the channel for an
update. Otherwise it reads and discards the entries without counting them.
Because the code bit comes from the header's epoch, a lost frame cannot put
a channel's code out of step.

A frame can follow the previous one with one idle beat, so the link carries at
most one frame every 4 link cycles (13 core cycles).


Output link
===========

Each update produces one result frame of four beats with ``out_valid`` = 1,
followed by at least one beat with ``out_valid`` = 0. ``out_data`` is 0
whenever ``out_valid`` = 0. Both are launched from flops on the rising edge of
``link_clk``.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Beat
     - Bits
     - Content
   * - 0
     - [15:8]
     - Channel number
   * -
     - [7]
     - Z, set when the window was all zero and the loop held its state
   * -
     - [6:3]
     - Block floating point exponent E of the transform (0 to 15)
   * -
     - [2:0]
     - Tag, ``3'b011``
   * - 1
     - [15:0]
     - Frequency word, bits 31:16
   * - 2
     - [15:0]
     - Frequency word, bits 15:0
   * - 3
     - [15:0]
     - Phase at the peak bin, in units of 2^-16 cycle (0 when Z is set)

The frequency word is signed, in units of 2^-16 bin, where a bin is
1000/256 Hz. When Z is set it repeats the channel's previous frequency word.

Results leave in the order in which their channels were dispatched, so each
channel's results come out in order. Results of different channels follow the
order of the update queue, which is the order in which channels entered it.

The output FIFO holds 4 results. If it is full when a result is ready, the
result is dropped and counted in ``TX_DROPPED``. The loop state is updated all
the same. ``UPDATES`` counts the results written into the FIFO.


SPI
===

The SPI slave works in mode 0 (clock low while idle, ``spi_mosi`` sampled on
the rising edge). ``spi_cs_n`` stays low for one transfer. Bits go MSB first.
Unlike common mode 0 slaves, ``spi_miso`` is launched on the rising edge. Bit
k of the read data is valid from rising edge k to rising edge k + 1, and the
master samples it at rising edge k + 1. This gives the output path a full
period.

Rising edges are counted from 1 after ``spi_cs_n`` falls.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - Byte
     - MOSI edges
     - MISO sampled
     - Content
   * - 0
     - 1 to 8
     -
     - Command. Bit 7 = 1 for a read, 0 for a write. Bits 6:0 should be 0
       and are ignored.
   * - 1
     - 9 to 16
     -
     - Register address
   * - 2 (write)
     - 17 to 24
     -
     - Data bits 15:8
   * - 3 (write)
     - 25 to 32
     -
     - Data bits 7:0. The write is performed after the 32nd rising edge.
   * - 2 (read)
     -
     - 17 to 24
     - Turnaround byte ``{7'b0, core_in_reset}``
   * - 3 (read)
     -
     - 25 to 32
     - Data bits 15:8
   * - 4 (read)
     -
     - 33 to 40
     - Data bits 7:0

So bit b of byte 2 (b = 0 for the first bit sent) is sampled by the master at
rising edge 17 + b and launched by the chip at rising edge 16 + b. MOSI is
ignored after the address of a read, and rising edges beyond the 32nd of a
write or the 40th of a read are ignored. ``spi_miso`` is 0 outside the
turnaround byte and the read data. ``spi_cs_n`` should fall at least half a
period before the first rising edge and stay high for at least 100 ns
between transfers.

Request timing
--------------

The request of a read is handed to the core after the
16th rising edge, and the register is read within 4 core cycles of that edge.
The whole 16-bit value is taken in one core cycle. The request of a write is
handed over after the 32nd rising edge, and the register holds the new value
no later than 5 core cycles after that edge. A write cut short before its
32nd rising edge is never performed.

SPI during a core reset
-----------------------

A transfer whose request meets the core in reset is
not performed. A read then returns 0 and its turnaround byte carries
``core_in_reset`` = 1. Otherwise the flag is 0. The flag is 1 exactly when the
read was not performed. The outcome is fixed as follows, where the handover
edge is the 16th rising edge of a read and the 32nd of a write:

- If ``rst_n`` is low at the handover edge and stays low for at least 4 more
  core cycles, the transfer is not performed.
- If ``rst_n`` has been high for at least 4 core cycles at the handover edge,
  the transfer is performed.
- In between, either outcome can occur, but never a partial one. No request
  survives a core reset to be performed later.

Transfers during the memory clear and during a BIST run are performed
normally.


Register map
============

Registers are 16 bits wide with 8-bit addresses. Unlisted addresses read 0 and
ignore writes. Writes to read-only registers and to unused bits are ignored,
and unused bits read 0. Counters are 16 bits, wrap around, and are cleared
only by a core reset.

.. list-table::
   :header-rows: 1
   :widths: 10 16 7 14 53

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``ID``
     - R
     - 0xF11C
     -
   * - 0x01
     - ``CTRL``
     - RW
     - 0x0000
     - 0 ``intake_en``, 1 ``cg_force`` (all clock gates held open)
   * - 0x02
     - ``KP``
     - RW
     - 0x0040
     - Proportional gain kp, unsigned
   * - 0x03
     - ``KI``
     - RW
     - 0x0004
     - Integral gain ki, unsigned
   * - 0x04
     - ``STATUS``
     - R
     -
     - 0 ``mem_ready``, 1 ``engine_busy``, 2 ``queue_nonempty``,
       3 ``in_fifo_overflow`` (sticky, cleared by a link reset),
       4 ``bist_busy``
   * - 0x05
     - ``BIST_CTRL``
     - W
     -
     - Writing 1 to bit 0 requests a BIST start. Reads 0.
   * - 0x06
     - ``BIST_STATUS``
     - R
     - 0
     - 0 ``done``, 1 ``fail`` (any macro), 2 ``refused`` (last start
       refused)
   * - 0x07
     - ``BIST_FAIL``
     - R
     - 0
     - One bit per macro: bits 3:0 banks 3 to 0, bit 4 loop macro, bit 5 + m
       ring macro m
   * - 0x08
     - ``FRAMES_OK``
     - R
     - 0
     - Subsums written into the ring
   * - 0x09
     - ``FRAMES_BAD``
     - R
     - 0
     - Malformed frames
   * - 0x0A
     - ``FRAMES_RANGE``
     - R
     - 0
     - Frames with channel ``NUM_CHANNELS`` or more
   * - 0x0B
     - ``UPDATES``
     - R
     - 0
     - Results written into the output FIFO
   * - 0x0C
     - ``COALESCED``
     - R
     - 0
     - Subsums whose channel was already waiting for an update
   * - 0x0D
     - ``TX_DROPPED``
     - R
     - 0
     - Results dropped because the output FIFO was full or cleared
   * - 0x0E
     - ``CHANNELS``
     - R
     - ``NUM_CHANNELS``
     -
   * - 0x80 + c
     - ``CODE_PHASE[c]``
     - RW
     - 0
     - Bits 4:0, code phase of channel c (0 to 19). A write of 20 to 31 is
       ignored and the register keeps its value.

``CODE_PHASE[c]`` exists for c = 0 to ``NUM_CHANNELS`` - 1 (0x80 to 0xBF for
64 channels). Bits of ``BIST_FAIL`` above the last ring macro read 0.

``STATUS`` bits are synchronized or registered in the core and follow their
sources within 3 core cycles. ``engine_busy`` is 1 from a dispatch until the
transform's last pass has been written. ``queue_nonempty`` is 1 while any
channel waits for dispatch.

A write to ``CODE_PHASE[c]``, ``KP`` or ``KI`` applies to each frame or
update that uses the register after the write has taken effect. A frame or
update that uses it in the same few cycles may see either value.


Memory BIST
===========

The memory BIST tests all 13 macros through their BIST pins at the core
clock. It runs March C- (``up/down(w0); up(r0,w1); up(r1,w0); down(r0,w1);
down(r1,w0); up/down(r0)``) over the 256 words of all macros in parallel, one
operation per cycle. It runs first on port A of all macros and then on port B
of the four banks, with port A idle. Each run takes 2 x 2,560 cycles and is
followed by a memory clear of the ring and loop macros (256 cycles), about
5,400 core cycles or 41 us in all.

A start is requested by writing 1 to ``BIST_CTRL`` bit 0. It is accepted only
if ``CTRL.intake_en`` = 0, the update queue is empty with no ring write in
flight, the engine, discriminator and loop are idle, and no BIST run or memory
clear is in progress. Otherwise it is refused. A refused start sets
``BIST_STATUS.refused`` and leaves the other BIST results and any run in
progress unchanged.

An accepted start clears ``BIST_STATUS`` and ``BIST_FAIL``, and sets
``STATUS.bist_busy``. ``STATUS.mem_ready`` is 0 from the start until the clear
that follows the run has finished. Then ``bist_busy`` falls, ``mem_ready``
rises and ``BIST_STATUS.done`` is set. ``BIST_STATUS.fail`` is set if any bit
of ``BIST_FAIL`` is set. A macro's bit is set by the first read whose data
differs from the expected word in any bit, on either port.

While ``mem_ready`` is 0 the intake discards input entries whatever
``CTRL.intake_en`` holds. After the run all rings and loop states are
zero. Write pointers, code phases, gains and counters are kept.


Test mode
=========

``test_mode`` = 1 selects test mode for scan. The link and SPI domains are
then clocked from ``clk`` through test clock muxes, and all resets come
straight from ``rst_n``. The memory BIST does not use test mode.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocking
   * - Functional and BIST
     - 0
     - 0
     - ``clk``, ``link_clk``, ``spi_sclk``
   * - Scan shift
     - 1
     - 1
     - ``clk`` at 25 MHz (40 ns) for all flops
   * - Scan capture
     - 1
     - 0
     - ``clk`` at 25 MHz for all flops

Every flop is on one of eight scan chains of about 600 flops. Chain i (i = 0
to 7) is shifted in on ``in_data[i]`` and out on ``out_data[i]``. In test mode
``out_data[7:0]`` carry the chain outputs and ``out_data[15:8]`` and
``out_valid`` keep their functional source. Shifting is on the rising edge of
``clk`` and no lockup latches are used. ``scan_en`` also drives the test
enable of the clock gates, so all gates are open during shift. The length and
order of each chain are fixed by the stitching after placement and are listed
in the run record of the first stitched netlist.


Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address or
resource, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Case
     - Outcome
   * - Ring write against engine read
     - The engine goes first. From the dispatch of a channel until the engine
       has read its window, the intake writes nothing into that channel's
       ring macro. A subsum for that macro waits at the intake (and later
       entries wait in the input FIFO). A subsum for the dispatched channel
       written after the read becomes that channel's next update.
   * - Both ports of a bank
     - Port A only reads and port B only writes. The bank map and the drain
       between passes ensure that the two ports never address the same word
       in one cycle, so the macros need no collision logic.
   * - Read-back of the peak against the next transform
     - The neighbours of the peak are read on a bank read port while the
       engine is idle or in pass 1 of the next frame. The next frame's pass 2
       waits until the read-back has been served.
   * - Channel closes again before its update
     - The subsums are coalesced. The newer subsum is written into the ring,
       the channel is not queued again, and ``COALESCED`` counts it. The one
       update uses the newest window at dispatch.
   * - Update queue full
     - Cannot occur. The queue has ``NUM_CHANNELS`` entries and a channel is
       never queued twice.
   * - Input FIFO full
     - The frame is dropped and ``STATUS.in_fifo_overflow`` is set (sticky).
   * - Input FIFO empty
     - The intake waits.
   * - Output FIFO full
     - The result is dropped and counted in ``TX_DROPPED``. The loop state is
       updated.
   * - Output FIFO empty
     - ``out_valid`` and ``out_data`` stay 0.
   * - Frame during a core or link reset
     - The frame is lost. After the release ``link_rx`` waits for
       ``in_valid`` = 0 before it takes a header.
   * - Frames after a core reset
     - Frames that arrive during the memory clear wait in the input FIFO (up
       to 8, the rest set the overflow bit). The intake discards them, and
       all later frames, until ``CTRL.intake_en`` is written with 1.
   * - SPI access during a core reset
     - Not performed. A read returns 0 with ``core_in_reset`` = 1.
   * - SPI access during the memory clear or a BIST run
     - Performed normally.
   * - BIST start during traffic
     - Refused, with ``BIST_STATUS.refused`` set.
   * - ``CODE_PHASE``, ``KP`` or ``KI`` write against a frame or update that
       uses it
     - The order is free. The frame or update sees the old or the new value.
   * - ``CTRL.intake_en`` cleared while channels are queued
     - Queued updates complete. Later entries are discarded.
   * - Memory clear against the intake and the loop
     - The clear has the ring and loop macros to itself. The intake takes no
       input entry while ``mem_ready`` = 0, and the loop is idle, because the
       queue is empty after a core reset and a BIST start requires it.


Measured figures
================

The testbench prints the following figures as lines of the form
``FIGURE <name> <value>``.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Figure
     - Run
     - Definition
   * - ``update_latency_cycles``
     - ``latency``
     - Time from the rising edge of ``link_clk`` that samples a frame's last
       beat (Q) to the rising edge that samples the last beat (phase) of its
       result frame, divided by 7.519 ns and rounded up. Each frame of the
       run meets an idle chip (empty queue, idle engine, empty output FIFO).
       The largest value of the run is printed. The limit is 800.
   * - ``update_interval_cycles``
     - ``workload``
     - For an epoch in which every channel's frame arrives at once, the time
       between the samples of the first and the last result header of that
       epoch, divided by the number of results less one and by 7.519 ns. The
       largest value over the run's epochs is printed, rounded up. The limit
       is 640.
   * - ``power_from_ns``, ``power_to_ns``
     - ``workload``
     - Simulation times in ns of the first and the last result header of the
       last epoch of the run. The span is the power window, in which the
       engine works through the epoch's queue without a break.

In the ``workload`` run every channel closes its epoch at once, the subsums
are full-scale pseudo-random values, ``CTRL.cg_force`` = 1, and epochs follow
each other every ``NUM_CHANNELS`` x 640 core cycles (12,604 link cycles for 64
channels, since a link cycle is nominally 3.25 core cycles). A design that
meets the 640-cycle figure has dispatched all channels of an epoch before
the next epoch arrives, so nothing is coalesced and each result is compared
with the reference model.
