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

The channel count is the parameter ``NUM_CHANNELS`` (48 in this design, legal
values 48, 56, 64 and 72). Channel numbers are 8 bits wide everywhere, and
values 0 to ``NUM_CHANNELS`` - 1 are valid. A second configuration,
``fll_chip64``, builds the same design at 64 channels. This page describes the
48-channel chip, and section "64-channel configuration" lists what differs.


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
clear has finished (``STATUS.mem_ready`` = 1). The clear takes 256 writes,
and ``mem_ready`` rises at the 258th rising edge of ``clk`` after ``rst_n``
rises.

.. list-table:: Effect of a reset of one domain alone
   :header-rows: 1
   :widths: 16 30 30 24

   * - Item
     - Core reset (``rst_n``)
     - Link reset (``link_rst_n``)
     - SPI (``spi_cs_n`` high)
   * - Registers
     - All registers take their reset values, except
       ``STATUS.in_fifo_overflow``, which is kept. The counters and BIST
       results read 0, ``CTRL.intake_en`` = 0, so the intake discards frames
       until it is enabled again.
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
     - Results waiting in it are lost. Results that finish while its core
       side is cleared are dropped and counted in ``TX_DROPPED`` (see "Where
       requests meet").
     - Unchanged
   * - Input pins
     - Frames around the reset are lost, or reach the input FIFO and are
       dropped by the intake (see "Where requests meet").
     - Frames during the reset are lost. After the release ``link_rx`` waits
       for an idle beat (see "Where requests meet").
     - Unchanged
   * - Output pins
     - A result frame already started is completed. A frame can still
       start, with its header launched at the first or second rising edge of
       ``link_clk`` after ``rst_n`` falls, but no later.
     - ``out_valid`` and ``out_data`` go to 0 at once, so a frame being sent
       is cut short.
     - Unchanged
   * - SPI
     - See "SPI during a core reset".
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
``STATUS.in_fifo_overflow`` is set. It is cleared only by a link reset. When
the FIFO can fill is given in "Where requests meet".

The intake takes one entry at a time. With ``CTRL.intake_en`` = 1 and
``STATUS.mem_ready`` = 1, it strips the secondary code with the channel's
``CODE_PHASE`` and the header's epoch, writes the subsum into the channel's
ring of 64 subsums, counts it in ``FRAMES_OK``, and queues the channel for an
update. Otherwise it reads every entry and drops it uncounted (see "Where
requests meet"). Because the code bit comes from the header's epoch, a lost
frame cannot put a channel's code out of step.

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
     - Z, set when the loop held its state (an all-zero window, or the loop
       hold of the 64-channel part)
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
     - Phase at the peak bin, in units of 2^-16 cycle (0 for an all-zero
       window)

The frequency word is signed, in units of 2^-16 bin, where a bin is
1000/256 Hz. When Z is set it repeats the channel's previous frequency word.
For an all-zero window the phase is 0 and the exponent is 1, because only
pass 1 shifts an all-zero window. Under the loop hold of the 64-channel part
the phase and exponent are the transform's (section "Loop hold").

Results leave in the order in which their channels were dispatched, so each
channel's results come out in order. Results of different channels follow the
order of the update queue, which is the order in which channels entered it.

The output FIFO holds 4 results. ``UPDATES`` counts the results written into
it, and ``TX_DROPPED`` the results dropped because it counted as full, which
happens only in a link reset (see "Where requests meet").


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

The request of a read is handed to the core at the 16th rising edge, and the
register is read at the third or fourth rising edge of ``clk`` after it. The
whole 16-bit value is taken in one core cycle. The request of a write is
handed over at the 32nd rising edge, and the register takes the new value at
the third or fourth rising edge of ``clk`` after it. A write cut short before
its 32nd rising edge is never performed. A request is handed over only if the
core has answered the one before, which at these clock rates it always
has.

SPI during a core reset
-----------------------

The SPI logic counts the core as in reset from the fall of ``rst_n`` until the
third rising edge of ``clk`` after ``rst_n`` rises. It samples this state at
every rising edge of ``spi_sclk`` through two flops, so a decision at edge k
uses the sample taken at edge k - 2. A sample taken close to a change of
``rst_n`` may show either state. The handover edge H is the 16th rising edge
of a read and the 32nd of a write.

- If the sample taken at edge H - 2 shows the core in reset, the request is
  not handed over. A write is not performed, and a read returns 0 with
  ``core_in_reset`` = 1.
- Otherwise the request is handed over and taken by the core at the third or
  fourth rising edge of ``clk`` after edge H. If the core domain is in reset
  at that edge, because ``rst_n`` is low or rose less than two ``clk`` cycles
  before, a write is lost and a read takes the register's reset value.
- The turnaround flag, launched at edge 23, uses the sample taken at edge 21.
  If that sample shows the core in reset, the read returns 0 with
  ``core_in_reset`` = 1. Otherwise the read returns the value taken by the
  core, with the flag 0. A read that was not handed over returns 0 with
  ``core_in_reset`` = 1, whatever the sample at edge 21 shows.

So a read returns either the register's value at the moment the core took it
or 0 with the flag set, never a mix. For example, a core reset of 200 ns that
begins just before edge 16 of a read of ``KP`` returns 0x0040, the reset value,
with the flag 0. Transfers during the memory clear and during a BIST run are
performed normally.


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
     - 0 ``intake_en``, 1 ``cg_force`` (all clock gates held open),
       2 ``loop_hold`` (64-channel part from release 2.2, see "Loop hold")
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
       ring macro m (bits 10:5 at 48 channels)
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
     - Results that finished while a link reset held the output FIFO's
       core side cleared. Results already in the FIFO when it is cleared
       count in ``UPDATES`` only.
   * - 0x0E
     - ``CHANNELS``
     - R
     - ``NUM_CHANNELS`` (0x0030)
     -
   * - 0x0F
     - ``REVISION``
     - R
     - 0x0020
     - Revision B of the 64-channel part only (earlier dies read 0): bits 7:4
       all-layer revision (2), bits 3:0 metal revision (0 at release 3.0),
       bits 15:8 read 0
   * - 0x80 + c
     - ``CODE_PHASE[c]``
     - RW
     - 0
     - Bits 4:0, code phase of channel c (0 to 19). A write of 20 to 31 is
       ignored and the register keeps its value.

``CODE_PHASE[c]`` exists for c = 0 to ``NUM_CHANNELS`` - 1 (0x80 to 0xAF for
48 channels), and the addresses above it up to 0xFF are unlisted. Bits of
``BIST_FAIL`` above the last ring macro (15:11 at 48 channels) read 0.

A host tells the 64-channel dies apart by ``REVISION`` first and then by
``CTRL`` bit 2. Revision B reads 0x0020 (or 0x002m after a metal-only change
m). A die of release 2.2 reads ``REVISION`` as 0, and a write of 0x0005 to
``CTRL`` reads back as 0x0005. A die of release 2.1 or earlier reads
``REVISION`` as 0 and the same ``CTRL`` write back as 0x0001. ``REVISION`` is
not cleared or changed by any reset.

``STATUS`` bits are synchronized or registered in the core and follow their
sources within 3 core cycles. ``engine_busy`` is 1 from a dispatch until the
transform's last pass has been written. Between back-to-back transforms
``engine_busy`` stays 1. ``queue_nonempty`` is 1 while any channel waits for
dispatch.

A write to ``CODE_PHASE[c]``, ``KP`` or ``KI`` applies to each frame or
update that uses the register after the write has taken effect. A frame or
update that uses it in the same few cycles may see either value.


Memory BIST
===========

The memory BIST tests all 11 macros through their BIST pins at the core
clock. It runs March C- (``up/down(w0); up(r0,w1); up(r1,w0); down(r0,w1);
down(r1,w0); up/down(r0)``) over the 256 words of all macros in parallel, one
operation per cycle. It runs first on port A of all macros and then on port B
of the four banks, with port A idle.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Core cycles
   * - Start, from the edge at which the ``BIST_CTRL`` write takes effect
     - 1
   * - March C- on port A of all macros
     - 2,560
   * - Drain
     - 16
   * - March C- on port B of the four banks
     - 2,560
   * - Drain
     - 16
   * - Memory clear of the ring and loop macros
     - 256
   * - Total, about 40.7 us
     - 5,409

A start is requested by writing 1 to ``BIST_CTRL`` bit 0. It is accepted only
if ``CTRL.intake_en`` = 0, the update queue is empty with no ring write in
flight, the engine, discriminator and loop are idle, and no BIST run or memory
clear is in progress (the clear after a core reset included). Otherwise it is
refused. A refused start sets ``BIST_STATUS.refused`` and leaves ``done``,
``fail``, ``BIST_FAIL`` and any run in progress unchanged.

An accepted start clears ``BIST_STATUS`` (``refused`` included) and
``BIST_FAIL``, and sets ``STATUS.bist_busy`` one core cycle after the write
takes effect. ``STATUS.mem_ready`` is 0 from then until the clear that follows
the run has finished. ``BIST_FAIL`` and ``BIST_STATUS.fail`` are loaded at the
end of the second drain, 256 cycles before the end. At the end ``bist_busy``
falls, ``mem_ready`` rises and ``BIST_STATUS.done`` is set, all at the same
edge. ``BIST_STATUS.fail`` is set if any bit of ``BIST_FAIL`` is set. A
macro's bit is set by the first read whose data differs from the expected
word in any bit, on either port.

During a run the intake reads the input entries and drops them uncounted,
whatever ``CTRL.intake_en`` holds. After the run all rings and loop states
are zero. Write pointers, code phases, gains and counters are kept.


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

Every flop is on one of eight scan chains of about 700 flops. Chain i (i = 0
to 7) is shifted in on ``in_data[i]`` and out on ``out_data[i]``. In test mode
``out_data[7:0]`` carry the chain outputs and ``out_data[15:8]`` and
``out_valid`` keep their functional source. Shifting is on the rising edge of
``clk`` and no lockup latches are used. ``scan_en`` also drives the test
enable of the clock gates, so all gates are open during shift. The length and
order of each chain are fixed by the stitching after placement and are listed
in the run record of the first stitched netlist.

With ``test_mode`` = 1 and ``scan_en`` = 0 the chip also works functionally,
with every domain on ``clk``. Link beats are sampled and launched on the
rising edge of ``clk``, and ``link_rst_n`` and ``spi_sclk`` have no effect.
The SPI shift logic is cleared only by ``rst_n``, so ``spi_cs_n`` has no
effect either. Its edge count starts at the first rising edge of ``clk``
after ``rst_n`` rises, the command bit is sampled at that edge, and only one
transfer can follow each reset because the count is not cleared between
transfers. The memory clear runs after the reset as in functional mode.
``out_data[7:0]`` carry the chain outputs, which are 0 in the RTL because the
chains are stitched only in the layout.


Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address or
resource, or states that their order is free. Edges are counted from 1 after
the named change of a pin. A change of a reset pin close to a sampling edge
may be seen one edge later.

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
   * - Intake disabled (``CTRL.intake_en`` = 0), or ``mem_ready`` = 0 during
       a BIST run
     - The intake reads every entry and drops it. It counts none of them in
       ``FRAMES_OK``, ``FRAMES_BAD``, ``FRAMES_RANGE`` or ``COALESCED``.
       Channels already queued are still dispatched and give their results.
   * - ``CTRL.intake_en`` cleared while channels are queued
     - Queued updates complete. Later entries are dropped as in the row
       above.
   * - Input FIFO full
     - Occurs only after a core reset. The core side stays cleared until
       ``mem_ready`` rises, so the ninth run that arrives in that time finds
       the FIFO full. Each run dropped for that reason sets
       ``STATUS.in_fifo_overflow``. The bit stays set until a link reset, and
       a core reset keeps it.
   * - Input FIFO empty
     - The intake waits.
   * - Frames during a core reset
     - A core reset clears the link side of the input FIFO from the second
       rising edge of ``link_clk`` after ``rst_n`` falls up to, but not
       including, the second rising edge after ``rst_n`` rises. While the
       clear is on, ``link_rx`` ignores every beat and drops the run in
       progress. After it ends, ``link_rx`` takes a header only after it has
       sampled a beat with ``in_valid`` = 0, so a run that began during the
       clear is lost whole. The earliest header it can take is the beat
       sampled at the third rising edge of ``link_clk`` after ``rst_n``
       rises.
   * - Frames after a core reset
     - Frames wait in the input FIFO until ``mem_ready`` rises (up to 8, see
       "Input FIFO full"). Then the intake reads them and drops them
       uncounted, and all later frames too, until ``CTRL.intake_en`` is
       written with 1.
   * - Frames during a link reset
     - Frames are lost. After the release ``link_rx`` ignores the beats
       sampled at the first three rising edges of ``link_clk`` after
       ``link_rst_n`` rises, and takes a header only after a beat with
       ``in_valid`` = 0 sampled at the fourth edge or later. The earliest
       header it can take is the beat sampled at the fifth edge.
   * - Output FIFO full
     - Cannot occur in operation, because an update takes at least 549 core
       cycles and ``link_tx`` sends a result every 5 link cycles. A link
       reset clears the FIFO's core side from the second rising edge of
       ``clk`` after ``link_rst_n`` falls to the second after it rises, and
       the side counts as full meanwhile. A result that finishes then is
       dropped and counted in ``TX_DROPPED`` and not in ``UPDATES``, and the
       loop state is updated all the same.
   * - Output FIFO empty
     - ``out_valid`` and ``out_data`` stay 0.
   * - SPI access during a core reset
     - The outcome follows the rules in "SPI during a core reset". A request
       is never performed in part, and none survives a core reset to be
       performed later.
   * - SPI access during the memory clear or a BIST run
     - Performed normally.
   * - BIST start during traffic, a BIST run or a memory clear
     - Refused, with ``BIST_STATUS.refused`` set. ``done``, ``fail``,
       ``BIST_FAIL`` and any run in progress are kept.
   * - ``CODE_PHASE``, ``KP`` or ``KI`` write against a frame or update that
       uses it
     - The order is free. The frame or update sees the old or the new value.
   * - Memory clear against the intake and the loop
     - The clear has the ring and loop macros to itself. The intake writes
       nothing into the ring while ``mem_ready`` = 0, and the loop is idle,
       because the queue is empty after a core reset and a BIST start
       requires it.


64-channel configuration
========================

``fll_chip64`` is the same design built with ``NUM_CHANNELS`` = 64. Its ports,
clocks, resets, link frames and SPI protocol are those of the 48-channel chip,
and so is its register map up to the end of the code phase file. What a user
sees differently is listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Item
     - 48 channels
     - 64 channels
   * - Channels accepted on the input link
     - 0 to 47
     - 0 to 63
   * - Header with a higher channel number
     - 48 to 255 dropped, counted in ``FRAMES_RANGE``
     - 64 to 255 dropped, counted in ``FRAMES_RANGE``
   * - ``CHANNELS`` (0x0E)
     - 0x0030
     - 0x0040
   * - ``CODE_PHASE[c]``
     - 0x80 to 0xAF, unlisted from 0xB0
     - 0x80 to 0xBF, unlisted from 0xC0
   * - Ring macros
     - 6
     - 8
   * - Macros tested by the memory BIST
     - 11
     - 13
   * - ``BIST_FAIL`` ring macro bits
     - 10:5, bits 15:11 read 0
     - 12:5, bits 15:13 read 0
   * - Update queue
     - 48 entries
     - 64 entries
   * - Epoch spacing of the ``workload`` run
     - 9,453 link cycles
     - 12,604 link cycles

A proper frame whose channel is 64 or more is dropped and counted in
``FRAMES_RANGE``, and a run that is also malformed counts in ``FRAMES_BAD``
only, as at 48 channels. The whole 8-bit field is compared, so a number of 128
or more is never taken for a low channel. A dropped frame changes no ring,
queue or other counter and gives no result. The BIST takes the same 5,409 core
cycles, because it tests all macros in parallel. The update interval and
latency limits are the same, and so is their definition in "Measured
figures". The scan chains use the same pins, and their lengths follow the
stitching of the 64-channel layout.


Loop hold (64-channel part from release 2.2)
============================================

From release 2.2 the 64-channel part has a loop hold, ``CTRL`` bit 2
(``loop_hold``), read-write and cleared by a core reset. A receiver sets it
while its front end is retuned or while the host sees a burst of
interference, and the correlator's carrier NCOs coast on the held words. The
48-channel part and 64-channel dies of release 2.1 or earlier do not have the
bit. On them it reads back 0 after a write of 1, so software can tell the
revisions apart by writing ``CTRL`` = 0x0005 and reading it back. Revision B
of the 64-channel part (release 3.0) has the same bit, and reads ``REVISION``
as 0x0020 besides (section "Register map").

While the bit is 1, every update that reaches the loop keeps its channel's
loop state. The loop writes no state word, and the result frame repeats the
channel's previous frequency word with Z set. The exponent and the phase at
the peak bin are the transform's, as without the hold. When the bit is 0
again, each channel's next update goes on from its held state, so a channel
whose updates were all held resumes exactly where it stopped.

Z therefore means that the loop held its state, for either of two reasons:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Cause
     - Phase
     - Exponent
   * - All-zero window
     - 0
     - 1
   * - ``loop_hold`` = 1
     - the transform's
     - the transform's

A frame with Z set, phase 0 and exponent 1 is read as an all-zero window,
whether or not the hold is on, so a host can still tell a channel whose feed
died during the hold.

A ``CTRL`` write of the bit is taken by the loop when an update's result
leaves the discriminator. An update that meets the write within a few core
cycles may be held or updated, and the order is free, as for ``KP`` and
``KI``. Either outcome leaves a consistent state: the held frame repeats the
state that the next update reads, and the updated frame carries the state
that it wrote.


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
each other every ``NUM_CHANNELS`` x 640 core cycles, rounded up to whole link
cycles (9,453 link cycles for 48 channels, since a link cycle is nominally
3.25 core cycles). A design that meets the 640-cycle figure has dispatched all
channels of an epoch before the next epoch arrives, so nothing is coalesced
and each result is compared with the reference model.
