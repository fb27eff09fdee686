=====================================
Chuncheonite-FLL design specification
=====================================

Chuncheonite-FLL closes the carrier loops of up to 72 GPS L5 pilot channels
(48 in this design). Once per 1 ms epoch the correlator sends one prompt
subsum per channel. The chip keeps the last 64 subsums of each channel,
transforms each channel's window with a zero-padded 256-point FFT, finds the
spectral peak, interpolates it into a frequency error and runs a second-order
frequency loop. The loop's frequency and phase words go back to the
correlator on a second link.

The chip is an IHP SG13G2 die with a ring of 64 pads, 11 SRAM macros and about
37,000 cells at synthesis, clocked at 132.99 MHz. What is seen at the pins and
registers is given in the interface specification (Chuncheonite-FLL
interface). This page covers how the design does it, and the sizes, budgets
and plans behind it.


Level and names
===============

The chip is implemented as one flat level. The top module ``fll_chip`` holds
the pad ring and ``fll_core``, which is an ordinary module and not a hardened
partition. At 37,000 cells and 11 macros a flat layout takes minutes, and it
avoids abstract views, the hold error of per-corner abstracts and antenna gaps
at a partition edge. Because there is only one level, flat timing across a
hierarchy does not apply, and the IR drop limit is not shared out between
levels. The whole limit belongs to ``fll_chip`` and is set in its sign-off
configuration.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Name
   * - Size parameter
     - ``NUM_CHANNELS``, 48 (legal 48, 56, 64, 72). The ring uses
       ``RING_MACROS`` = ``NUM_CHANNELS``/8 macros, six at 48 channels.
   * - Timing modes
     - ``func``, ``mbist``, ``scan_shift``, ``scan_capture``
   * - Clocks in the constraints
     - ``core_clk`` (port ``clk``), ``link_clk`` (port ``link_clk``),
       ``spi_clk`` (port ``spi_sclk``), ``scan_clk`` (port ``clk``, scan
       modes only)
   * - Port prefixes
     - ``in_`` input link, ``out_`` output link, ``spi_`` SPI
   * - Resets
     - Active low and asynchronous, named ``*_rst_n``. Leaf modules have a
       clock port ``clk`` (``wr_clk`` and ``rd_clk`` in ``cdc_fifo``).

The channel count was chosen by a trial synthesis of the whole chip at three
settings (run record "Trial synthesis: choice of NUM_CHANNELS"):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Channels
     - Cells
     - Ring macros
     - SRAMs in all
   * - 48
     - 37,134
     - 6
     - 11
   * - 64
     - 39,186
     - 8
     - 13
   * - 72
     - 40,445
     - 9
     - 14

The FFT engine alone is about 16,400 cells, so no legal setting comes near
the 30,000 cells first planned. We took 48 channels, the smallest legal
setting and the nearest to the plan. The ring then has six macros in three
facing pairs.


Data flow
=========

Subsums enter on the west side and results leave on the east side. A subsum
passes through these steps.

1. ``link_rx`` captures a 3-beat frame (header, I, Q) in the link domain,
   checks its form and writes it into the input FIFO, a Gray-pointer FIFO of 8
   entries of 46 bits (``{bad, channel[7:0], epoch[4:0], i[15:0], q[15:0]}``).
2. ``intake`` takes the entry in the core domain, strips the secondary code,
   writes the subsum into the channel's ring and queues the channel. The
   queue is a FIFO of ``NUM_CHANNELS`` channel numbers with a pending bit per
   channel, so an epoch in which every channel closes at once loses nothing.
3. ``fft_engine`` pops a channel, reads its window from the ring and runs
   eight radix-2 passes on two butterfly lanes in the four bank macros. In
   the last pass the lanes' multipliers also give the squared magnitudes.
4. ``discriminator`` finds the peak bin, reads the peak and its two
   neighbours back from the banks, interpolates the frequency error and
   computes the phase at the peak with a CORDIC.
5. ``freq_loop`` reads the channel's loop state, updates it, writes it back
   and writes a result into the output FIFO (4 entries of 61 bits,
   ``{channel[7:0], z, exponent[3:0], freq[31:0], phase[15:0]}``).
6. ``link_tx`` sends the result as a 4-beat frame in the link domain.

``spi_slave`` and ``spi_regs`` hold the configuration, gains, code phases,
counters and the clock-gate override. ``mbist`` tests the macros on request
and clears the ring and loop memories after each core reset and BIST run.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 9 53 16

   * - Module
     - Domain
     - Function
     - Macros
   * - ``fll_chip``
     -
     - Pad ring (44 signal pads, 20 supply pads) and ``fll_core``
     -
   * - ``fll_core``
     - all
     - Connects the units, the test clock muxes ``u_link_clk_mux`` and
       ``u_spi_clk_mux``, the reset synchronizers and the scan-out mux
     -
   * - ``link_rx``
     - link
     - Frame capture and form check, input FIFO write, sticky overflow bit
     -
   * - ``link_tx``
     - link
     - Output FIFO read, 4-beat result frames
     -
   * - ``cdc_fifo``
     - both
     - Asynchronous FIFO with Gray pointers, used for both links
     -
   * - ``sync_cell``, ``reset_sync``
     - any
     - Two-flop synchronizer (``u_stage1``, ``u_stage2``, both
       ``sg13g2_dfrbp_1``) and reset synchronizer
     -
   * - ``clock_gate``, ``clock_mux``, ``reset_mux``
     - any
     - Wrappers of ``sg13g2_slgcp_1`` and ``sg13g2_mux2_2`` (test clock
       and test reset selects)
     -
   * - ``intake``
     - core
     - Code strip with saturation, ring write, update queue and pending bits,
       coalescing, frame counters
     -
   * - ``ring_buffer``
     - core
     - Channel rings, a request register per macro, read priority, AND-OR
       read mux (6:1) after the capture registers
     - 6 x 1P 256x64
   * - ``fft_engine``
     - core
     - Pass sequencer, bank map, block floating point, read-back port
     - 4 x 2P 256x32
   * - ``fft_lane``
     - core
     - Radix-2 DIF butterfly with two-stage complex multiplier, used twice
     -
   * - ``fft_twiddle``
     - core
     - Twiddle table of 128 entries
     -
   * - ``fft_xbar``
     - core
     - Crossbar between the two lanes and the four banks
     -
   * - ``discriminator``
     - core
     - Peak search (registered squares, two-level compare tree, running
       maximum), three-bin interpolation divider, CORDIC phase
     -
   * - ``freq_loop``
     - core
     - Second-order loop, one 64-bit state word per channel
     - 1 x 1P 256x64
   * - ``spi_slave``
     - SPI
     - Mode 0 shift logic, request toggle, turnaround byte
     -
   * - ``spi_regs``
     - core
     - Register file, code phase file, counters, BIST control and status
     -
   * - ``mbist``
     - core
     - March C- sequencer and memory clear, through the macros' BIST pins
     -
   * - ``sram_sp_256x64``, ``sram_tp_256x32``
     - core
     - Macro wrappers with the read capture register and the BIST compare
     -

1P 256x64 stands for ``RM_IHPSG13_1P_256x64_c2_bm_bist`` and 2P 256x32 for
``RM_IHPSG13_2P_256x32_c2_bm_bist``.


Arithmetic
==========

Everything in this section is bit exact. The reference model implements
exactly these steps. ``>>>`` is an arithmetic right shift, that is a floor
division by a power of two. Complex samples are packed as ``{re[15:0],
im[15:0]}`` in all 32-bit words (ring halves, bank words, FIFO), with ``re``
in bits 31:16, two's complement.

Intake
------

The L5 pilot secondary code is the 20-bit Neuman-Hofman code
``NH20 = 0000 0100 1101 0100 1110``, with bit 0 first (leftmost). For a frame
of channel ``c`` with header epoch ``e`` the code bit is::

    bit = NH20[(CODE_PHASE[c] + e) mod 20]

If the bit is 1, I and Q are negated with saturation, so -32768 becomes
+32767. If it is 0 they pass unchanged. Because the epoch travels in the
header, a lost frame does not put the channel's code out of step.

For example, channel 10 with ``CODE_PHASE`` 7 and epoch 12 uses bit 19, which
is 0. At epoch 18 it uses bit 5, which is 1, and an I of -32768 is written as
+32767.

Ring
----

Each channel has a write pointer ``wpos[c]`` of 6 bits, 0 after a core reset.
A subsum is written at position ``wpos`` and the pointer then advances modulo
64. The ring of channel ``c`` lies in macro ``m = c/8``::

    word address = (c mod 8) * 32 + (pos >> 1)
    pos even -> bits 31:0, pos odd -> bits 63:32 (write mask)

For example, position 37 of channel 10 is bits 63:32 of word 82 in ring macro
1.

After each core reset and BIST run, ``mbist`` writes zero into all 256
words of the ring macros and the loop macro before the intake takes any
frame. A channel's first window is therefore 63 zeros and its newest subsum.

When the engine pops channel ``c``, the window starts at ``start = wpos[c]``,
the oldest subsum::

    x[n] = ring[c][(start + n) mod 64]    n = 0..63
    x[n] = 0                               n = 64..255

With ``wpos`` = 37 at the pop, ``x[0]`` is position 37, ``x[26]`` is position
63, ``x[27]`` is position 0 and ``x[63]`` is position 36.

FFT
---

The transform is a 256-point radix-2 decimation-in-frequency FFT in 8 passes
``s = 0..7`` with span ``h = 128 >> s``. A butterfly works on the points ``i``
(bit 7-s of ``i`` is 0) and ``j = i + h``, with ``r = i mod h`` and twiddle
index ``m = r << s``::

    a' = (a >>> sh) + (b >>> sh)
    d  = (a >>> sh) - (b >>> sh)                      17 bits
    re(b') = (dr*wr - di*wi + 2^14) >>> 15
    im(b') = (dr*wi + di*wr + 2^14) >>> 15

``a'`` is stored at point ``i`` and ``b'`` at point ``j``, both as 16-bit
values. The twiddles ``W[m] = (wr, wi)`` for ``m = 0..127`` are::

    wr = round_half_away( 32767 * cos(2*pi*m/256))
    wi = round_half_away(-32767 * sin(2*pi*m/256))

For example ``W[0]`` = (32767, 0), ``W[1]`` = (32757, -804), ``W[32]`` =
(23170, -23170) and ``W[64]`` = (0, -32767). In pass 8 (``s`` = 7) all
twiddles are ``W[0]``, and ``b'`` is ``d`` exactly, without a multiply.

Block floating point sets the input shift ``sh`` of each pass. Pass 1 always
uses ``sh`` = 1, because its output ``x[n] W^n`` can reach 1.41 times full
scale (``x[32]`` = 32767 + j32767 times ``W^32`` gives 46,340). For each of
passes 2 to 8, ``M`` is the largest ``max(|re|, |im|)`` over all 256 outputs
of the previous pass (with ``|-32768|`` = 32768), and::

    sh = 0 if M < 8192
    sh = 1 if M < 16384
    sh = 2 otherwise

The exponent ``E`` is the sum of the eight shifts (1 to 15). No pass can
overflow with these shifts. The output bin ``X[k]`` (``k = 0..255``) is found
at point ``i = bitrev8(k)``.

Bank map
--------

Point ``i`` of a frame lives in bank ``{parity(i[7:1]), i[0]}`` (bank bit 1
is the XOR of bits 7 to 1, bank bit 0 is bit 0) at word ``{slot[1:0],
i[7:2]}``. The slot is the frame number modulo 4, with the frame counter
cleared by a core reset, so the banks hold four frames. The four points that
share ``i[7:2]`` fall into four different banks, so each word holds one point.

In each cycle the two lanes take two butterflies whose top points differ in
bit 0 (passes 1 to 7) or in bit 1 (pass 8). In passes 1 to 7 the bottom point
differs from its top point in bit 7-s, one of bits 7 to 1, which flips bank
bit 1. The two top points differ in bank bit 0. So the four points of a cycle
always lie in four different banks. In pass 8 the roles of the two bank bits
are swapped and the same holds.

Pass 1 reads the window straight from the ring. Its first 32 cycles take the
two subsums of one ring word, which are window points ``n`` and ``n + 1``
whatever the parity of the start, and its last 32 cycles take the zero
points ``n`` = 64 to 127 in pairs (2c, 2c + 1). At an odd start the pair from
one ring word starts at an odd point. With ``start`` = 37, the ring word
holding positions 40 and 41 gives ``n`` = 3 and 4, and the cycle writes
points 3, 4, 131 and 132 (slot 0 shown):

.. list-table::
   :header-rows: 1

   * - Point
     - Binary
     - parity(i[7:1])
     - i[0]
     - Bank
     - Word
   * - 3
     - 0000 0011
     - 1
     - 1
     - 3
     - 0
   * - 4
     - 0000 0100
     - 1
     - 0
     - 2
     - 1
   * - 131
     - 1000 0011
     - 0
     - 1
     - 1
     - 32
   * - 132
     - 1000 0100
     - 0
     - 0
     - 0
     - 33

The common map built from the parity of all bits and the parity of the even
bits puts points 3 and 132 into one bank and points 4 and 131 into another at
this start, which is why it is not used.

Reads use port A and writes port B. A pass starts reading only after the
previous pass's last write of the same frame, so no read meets an earlier
write of its word. Within a pass each point is read once and written once by
the same butterfly, and two different points of one bank always lie in
different words, so the two ports of a bank never address the same word in
one cycle. The read-back of a finished frame uses its own slot, which the
next frame does not write.

In pass 8 the lane multipliers compute ``P = re^2 + im^2`` (unsigned 32-bit)
from the stored 16-bit outputs, for all four outputs of each cycle, and pass
them to the discriminator with their bin numbers.

Discriminator
-------------

The peak ``k0`` is the bin with the largest ``P``. Ties go to the lowest bin.
The discriminator then reads ``X[k0-1]``, ``X[k0]`` and ``X[k0+1]`` (bins
modulo 256) back from the banks and recomputes ``P-``, ``P0`` and ``P+`` from
them (``P0`` equals the peak's ``P``)::

    num = P+ - P-
    den = 2 * (2*P0 - P- - P+)                    >= 0
    delta = 0                                     if den = 0
    delta = sign(num) * floor(|num| * 256 / den)  otherwise, |delta| <= 128
    ks = k0 if k0 < 128 else k0 - 256
    e  = ks * 256 + delta                         18 bits signed

The error ``e`` is in units of 2^-8 bin, where a bin is 1000/256 Hz.

A window is all zero when ``P0`` = 0. The flag ``Z`` is then set, ``k0`` is 0
(the lowest bin), ``delta`` and ``e`` are 0 and the phase is 0.

The phase comes from a CORDIC in vectoring mode on ``(x, y) = X[k0]``, each
extended to 20 bits signed::

    if x < 0: x = -x, y = -y, z = 0x8000
    else:     z = 0
    for i = 0..13:
        if y >= 0: x, y, z = x + (y >>> i), y - (x >>> i), z + T[i]
        else:      x, y, z = x - (y >>> i), y + (x >>> i), z - T[i]
    phase = z mod 2^16                            units of 2^-16 cycle

The updates are simultaneous (old ``x`` and ``y`` on the right), and
``T[i] = round_half_away(atan(2^-i) / (2*pi) * 65536)``:

.. list-table::
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
   * - T[i]
     - 8192
     - 4836
     - 2555
     - 1297
     - 651
     - 326
     - 163
     - 81
     - 41
     - 20
     - 10
     - 5
     - 3
     - 1

Frequency loop
--------------

Each channel has a 64-bit state word at loop macro address ``c``, with
``freq`` in bits 31:0 and ``rate`` in bits 63:32, both signed 32-bit and zero
after the memory clear. ``freq`` is in units of 2^-16 bin and ``rate`` in units
of 2^-28 bin per update, so the integral path keeps every bit of its product.
The gains ``kp`` and ``ki`` are the unsigned 16-bit registers ``KP`` and
``KI`` (64 and 4 after reset)::

    rate' = sat32(rate + e * ki)
    freq' = freq + ((rate' + 16 * e * kp + 2^11) >>> 12)

``e * ki`` takes 34 bits and the sum before ``sat32`` 35, and ``sat32``
limits it to the signed 32-bit range, which is 8 bins per update, far beyond
any Doppler rate. The sum that is rounded takes 39 bits, and ``freq'`` wraps
modulo 2^32. The proportional step (``e * kp`` in 2^-24 bin) and the rate
are added in ``rate``'s unit and rounded once to nearest, halves upwards, so
the step into ``freq`` has no dead zone on one side of zero, and a
proportional step below one unit of ``freq`` still counts together with the
rate. With ``ki`` > 0 every nonzero ``e`` moves ``rate`` (until it saturates,
when ``freq`` moves by 8 bins an update), so the only rest state of the loop
on a constant tone is ``e`` = 0, and a frequency ramp is followed with no
standing error. With ``ki`` = 0 ``rate`` keeps the value it had when ``KI``
was last written with 0, and adds that to ``freq`` every update. If ``ki``
has been 0 since the memory clear the loop is first order and rests where
``e * kp`` lies from -2^7 up to but not including 2^7.

The result carries ``freq'`` and the phase, and the state is written back. If
``Z`` is set the state is left unchanged, the result carries the old ``freq``
and the flag is set in its header. The 64-channel part also sets ``Z`` while
``CTRL.loop_hold`` is 1 (section "Metal-only ECO 1: loop hold"). The
phase is forced to 0 for an all-zero window alone.

The 48-channel part and releases 2.1 and 2.2 of the 64-channel part update with
``rate' = rate + ((e * ki) >>> 12)``, ``rate`` in units of 2^-16 bin, and
``freq' = freq + rate' + ((e * kp) >>> 8)``. Both shifts floor, so with ``ki`` > 0
a positive error below 4096 / ``ki`` units of ``e`` never moves ``rate``, and
such an error can stand for ever (up to 1,023 units, about 4 bins, at the reset
``KI`` of 4, and 0.25 bins at ``KI`` = 64). Their frozen sources keep this
arithmetic, because it is what their silicon does.


Clocks, resets and modes
========================

The core clock comes from its own pad at 132.99 MHz (13 x 10.23 MHz, 7.519 ns)
with no PLL. The link clock is 40.92 MHz (24.437 ns) for both links, and the
SPI clock is at most 10 MHz. The three are asynchronous. The nominal ratio of
the core and link clocks is 3.25, but the design does not rely on it.

.. list-table:: Timing modes
   :header-rows: 1
   :widths: 16 42 42

   * - Mode
     - Clocks
     - Case analysis
   * - ``func``
     - ``core_clk`` 7.519 ns, ``link_clk`` 24.437 ns, ``spi_clk`` 100 ns,
       asynchronous to each other
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``mbist``
     - As in ``func``
     - As in ``func``. The macros' checks on their BIST pins depend on the
       BIST memory, write and read enables alone, so both modes time them at
       the core clock
   * - ``scan_shift``
     - ``scan_clk`` 40 ns (25 MHz) on ``clk``. The link and SPI domains take
       ``clk`` through ``u_link_clk_mux`` and ``u_spi_clk_mux``.
     - ``test_mode`` = 1, ``scan_en`` = 1
   * - ``scan_capture``
     - ``scan_clk`` 40 ns, as in shift
     - ``test_mode`` = 1, ``scan_en`` = 0

Uncertainty is 0.23 ns for setup and 0.05 ns for hold on all clocks. Setup is
signed off at the slow corner (1.08 V, 125 C) with 5% OCV, and hold at slow
and fast. The core clock tree has a skew target of 0.6 ns and an insertion
delay target of 3.5 ns.

Resets
------

``rst_n`` resets the core domain and ``link_rst_n`` the link domain. Each is
asserted asynchronously and released through ``reset_sync`` (two flops) in
its own clock, giving ``core_rst_n`` and ``link_rst_n_sync``. The SPI clock
runs only during a transfer, so ``spi_cs_n`` high clears the SPI shift logic
directly, and its release is timed as a recovery check against ``spi_clk``.
In ``test_mode`` each ``reset_sync`` passes ``rst_n`` straight through, and
``rst_n`` also clears the SPI shift logic, so the tester controls all resets
from one pin. Every such select is a ``reset_mux``, a kit mux cell, so that
synthesis cannot fold the pin's reset into the functional reset logic. With
plain logic it added a redundant term of ``rst_n`` to each select, which case
analysis on ``test_mode`` cannot cut, and the crossing check then found
``rst_n`` at 4,226 registers of all three domains in the functional modes.

The FIFOs between the core and link domains follow one rule on both sides.
Each side is cleared asynchronously by its own domain's reset, and
synchronously by the other domain's raw reset seen through a two-stage
``sync_cell`` in its own clock (both assertion and release synchronous). A
running domain therefore never sees an asynchronous change, and no pointer
survives on one side only. ``link_rx`` writes nothing while its side is
cleared. The start of a clear drops the run in progress and disarms
``link_rx``, and it takes a header only after it has sampled a beat with
``in_valid`` low since then. The idle beat must be sampled after the clear
has ended, so a run that began during the clear is lost whole. The valid input register of
``link_rx`` resets to 1, so the value held in a link reset never counts as
that beat. The core side of the input FIFO also stays cleared until the memory
clear after a core reset has finished (``mem_ready``). During a BIST run it is
not held, and the intake reads and drops the entries. Every reset must stay
low for at least 8 cycles of ``link_clk``, so that each synchronized clear is
seen.

The SPI crossing is a request toggle with the held fields ``{rw, addr,
wdata}``, synchronized into the core. ``spi_regs`` performs the access, holds
the read data and returns an acknowledge toggle, synchronized into the SPI
domain. While ``core_rst_n`` is low, the core's copy of the request toggle
follows the synchronized request, so no request survives a core reset. The
sticky input overflow bit crosses into the core through a ``sync_cell`` in
``fll_core``. Multi-bit crossings use Gray pointers with one
``sync_cell`` per bit.

The effect of each reset alone, as seen at the pins, is given in the
interface specification (section "Resets").

Crossings
---------

The table lists every crossing that sign-off checks, with the instance of
its first synchronizer stage inside ``fll_core`` (``u_core`` in the chip).
Each synchronizer is a ``sync_cell``, and its first stage is ``u_stage1``.
Every row applies in the ``func`` and ``mbist`` modes. In the scan modes all
domains run on ``scan_clk``, so only the test-mode reset row is left.

.. list-table:: Clock-domain crossings
   :header-rows: 1
   :widths: 22 11 31 24 12

   * - Signal
     - Direction
     - Source
     - Synchronizer
     - Scheme
   * - Input FIFO write pointer, 4 bits
     - link to core
     - ``u_in_fifo.wr_gray``
     - ``u_in_fifo.g_sync[i].u_wr_to_rd``
     - ``synchroniser``
   * - Input FIFO read pointer, 4 bits
     - core to link
     - ``u_in_fifo.rd_gray``
     - ``u_in_fifo.g_sync[i].u_rd_to_wr``
     - ``synchroniser``
   * - Output FIFO write pointer, 3 bits
     - core to link
     - ``u_out_fifo.wr_gray``
     - ``u_out_fifo.g_sync[i].u_wr_to_rd``
     - ``synchroniser``
   * - Output FIFO read pointer, 3 bits
     - link to core
     - ``u_out_fifo.rd_gray``
     - ``u_out_fifo.g_sync[i].u_rd_to_wr``
     - ``synchroniser``
   * - FIFO entries
     - both
     - ``u_in_fifo.entry``, ``u_out_fifo.entry``
     - none, read only behind the synchronized write pointer
     - ``qualified``
   * - SPI request toggle
     - SPI to core
     - ``u_spi_slave.req_toggle``
     - ``u_spi_regs.u_req_sync``
     - ``synchroniser``
   * - Request fields ``{rw, addr, wdata}``
     - SPI to core
     - ``u_spi_slave.req_read``, ``req_addr``, ``req_wdata``
     - none, sampled only in the cycle in which the synchronized toggle changes
     - ``qualified``
   * - Acknowledge toggle
     - core to SPI
     - ``u_spi_regs.ack_toggle``
     - ``u_spi_slave.u_ack_sync``
     - ``synchroniser``
   * - Read data
     - core to SPI
     - ``u_spi_regs.ack_data``
     - none, taken only once the acknowledge is seen
     - ``qualified``
   * - Core out of reset
     - core to SPI
     - ``u_spi_regs.request_released``
     - ``u_spi_slave.u_core_sync``
     - ``synchroniser``
   * - Clear of the held request
     - core to SPI
     - ``u_spi_regs.request_released``
     - none, a direct clear of the request fields and toggle
     - ``other``
   * - Sticky input overflow bit
     - link to core
     - ``u_link_rx.overflow``
     - ``u_overflow_sync``
     - ``synchroniser``
   * - ``rst_n``
     - pin to core
     - pad
     - ``u_core_reset_sync.u_sync``
     - ``reset``
   * - ``rst_n``
     - pin to link
     - pad
     - ``u_core_reset_to_link``
     - ``reset``
   * - ``link_rst_n``
     - pin to link
     - pad
     - ``u_link_reset_sync.u_sync``
     - ``reset``
   * - ``link_rst_n``
     - pin to core
     - pad
     - ``u_link_reset_to_core``
     - ``reset``
   * - ``spi_cs_n``
     - pin to SPI
     - pad
     - none, a direct clear with its release timed as recovery
     - ``other``
   * - ``rst_n`` in the scan modes
     - pin to all
     - pad
     - none, every ``reset_sync`` is bypassed by its ``reset_mux``
     - ``other``

The held request is cleared directly by ``request_released`` only while
``spi_cs_n`` also holds the SPI shift logic in reset, and the SPI clock is
stopped then. In the scan modes the tester changes ``rst_n`` only between
patterns with the test clock stopped, and ``link_rst_n`` is deselected.
Sign-off takes the rows of scheme ``other`` on their reason alone.

Clock gating
------------

Clock gates are ``sg13g2_slgcp_1`` cells behind ``clock_gate``. They gate the
FFT lanes and crossbar, the discriminator, the loop, the intake's channel
state and the code phase file. Each gate's enable is ORed with
``CTRL.cg_force``, which holds all gates open for the power-virus run, and
``scan_en`` drives their test enables.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 28 16 30 26

   * - Instance
     - Wrapper
     - Use
     - Ports
   * - ``u_ring.g_macro[i].u_ram``, i = 0..5
     - ``sram_sp_256x64``
     - Rings of channels 8i to 8i + 7, 32 words each
     - One port, write mask per half
   * - ``u_loop.u_state_ram``
     - ``sram_sp_256x64``
     - Loop state, one word per channel
     - One port
   * - ``u_fft.g_bank[b].u_bank``, b = 0..3
     - ``sram_tp_256x32``
     - FFT bank b, four frame slots of 64 words
     - Port A read, port B write

Inside each wrapper the kit macro is ``u_macro``. Each macro output goes into
a capture register at the macro's pin edge, so a read presented at a wrapper
in cycle t gives data in cycle t + 2. The ring registers every request once
more, in a register per macro that holds its enable, write enable and
address. A write from the intake is registered in the same way, so writes and
reads both reach the macro one cycle after the ring sees them. The read data
then leave the capture registers through an AND-OR mux into an output
register. Each macro's term is enabled by its read request delayed to the
capture cycle, so ``rd_data`` carries the word exactly 4 cycles after
``rd_en`` and is zero in every other cycle. The engine registers the word
once more where it enters the lane strip, because the ring column lies on the
far side of the die, and its ring reads start two cycles ahead of the pass 1
groups.

The macros' ``A_DLY`` and ``B_DLY`` inputs are tied to 1, and each BIST clock
pin is on its port's clock net, because the read arcs start at ``A_CLK`` and
``B_CLK``. The enables are active high.

The BIST port of both wrappers takes the broadcast inputs ``bist_en``,
``bist_port``, ``bist_we``, ``bist_re``, ``bist_addr[7:0]``, ``bist_data``
(one bit, repeated over the word), ``bist_check`` and ``bist_clear``, and
returns a sticky ``bist_fail``. The wrapper delays ``bist_check`` and
``bist_data`` by two cycles to line up with its capture register and compares
every bit of the read word. The macros' BIST masks are tied to all ones.

The ring's single port is shared by the intake's writes and the engine's
window reads. The engine has priority, and from a dispatch until the engine
has read the window the intake writes nothing into that ring macro. The input
FIFO holds 8 frames to cover the wait.


Timing budgets
==============

The macros set the core timing. At the slow corner a bank gives read data
5.26 to 5.57 ns after its clock, and a ring or loop macro 5.15 to 5.46 ns.
For a bank read into a register::

    7.519 - 0.23 - 1.05 x 5.57 = 1.44 ns

is left for the wire and the capturing flop's setup, and about 1.1 ns after a
scan flop's setup. The macro outputs are therefore captured by registers at
the macro's pin edge with no logic in between. The crossbar, the ring's read
mux and the BIST compare all start from those registers. The registers that
drive the macro inputs also sit at the pin edge, and in the ring each macro
has its own, so no macro select is decoded across the die in front of a macro
pin.

The macro inputs need 0.85 to 1.0 ns of hold at slow. The clock tree may
clock the macros up to 0.4 ns ahead of the registers around them, inside the
0.6 ns skew target. This gives the read path 0.4 ns more and takes 0.4 ns off
the hold padding, at the cost of 0.4 ns on the short register-to-macro input
paths. The remaining padding is one or two delay cells on up to 1,300 macro
input nets, on top of the synthesized cell count.

Clock tree
----------

The tree's targets follow from sign-off's limits. The clock pins may see at
most 150 ps of slew at the typical corner. The tree builder works at the slow
corner, where the same edges are about 1.4 times slower (159 ps at slow gave
112 ps at typical on the placed tree), so the leaves aim at 160 ps at slow and
may reach 200 ps. The skew target of 0.6 ns covers every sink of ``core_clk``,
the macros' clock pins included. The tree is built to 0.45 ns, which leaves
0.15 ns for routing, and up to 0.3 ns of that may be spent on purpose, mainly
to clock a macro ahead of the registers that capture its read data. The
insertion delay must stay under 3.5 ns. The tree's own figure is 2.2 to 2.3 ns
at slow, and sign-off reads about 2.7 ns with the clock pad and derates.

The five clock gates (FFT, discriminator, intake state, loop and the SPI
register file) drive 240 to 920 registers each. Each gate cell drives the top
of a tree of its own, which the tree builder balances against the ungated
branches. No leaf buffer drives more than eight sinks, the kit's fanout limit.

The 16 x 16 twiddle multipliers take two pipeline stages. Each pass depends on
the previous pass's writes, so every stage added to the butterfly loop costs 7
cycles of throughput and 8 of latency per update.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Budget
   * - ``in_data``, ``in_valid``
     - 24.437 - 11 - 0.23 = 13.2 ns from the pin to the first flop. The
       2 ns minimum input delay sets the hold budget. The ``link_clk`` pad
       sits at the west end of the south edge, so its tree reaches the input
       flops early and little padding is needed.
   * - ``out_data``, ``out_valid``
     - 24.437 - 12.4 - 0.23 = 11.8 ns for insertion delay, clock to output
       and the 16 mA pad
   * - ``spi_mosi``, ``spi_cs_n``
     - 100 - 40 - 0.23 = 59.8 ns
   * - ``spi_miso``
     - Launched on the rising edge, so 100 - 45 - 0.23 = 54.8 ns. A falling
       edge launch would leave 4.77 ns against a path of 4.6 to 4.8 ns.

Every output pad drives a board load of 5 pF. The outputs go to the
correlator chip on the same board, and the load is the correlator's input pin
(package pin, bond wire, pad and ESD structure, about 3 pF) and a trace of
about 20 mm (about 2 pF). That lies above the output pads' own Liberty
capacitance limits (about 2.1 pF for the 16 mA pad and 0.7 pF for the 4 mA
pad) but inside their delay tables, which the sign-off configuration lists as
an outside pin. We keep the 5 pF because it is the load that the board puts on
the pins. A smaller load chosen to fit the Liberty limit would understate the
output delay (about 2.8 ns of pad delay at 16 mA into 5 pF at slow, which the
11.8 ns output budget holds). The SPI output uses the 4 mA pad, whose 9.5 ns
edge into 5 pF fits the 54.8 ns budget of a 10 MHz SPI clock.

Latency
-------

The update latency runs from a channel's last input beat to its last output
beat, without contention. It is measured by the ``latency`` run as defined in
the interface specification (section "Measured figures"). The run prints 628
cycles. The table gives its worst frame step by step.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Step
     - Core cycles
   * - Last input beat through ``link_rx`` and the input FIFO into the intake
     - 11
   * - Code strip, ring write and dispatch
     - 4
   * - 8 passes of 64 issue cycles, a gap of 5 cycles between passes, and
       the 8-stage group pipeline up to ``frame_done``
     - 555
   * - Peak search tail, neighbour read-back, interpolation divide, CORDIC
       phase (``frame_done`` to the result)
     - 26
   * - Loop state read, update and write into the output FIFO
     - 6
   * - Output FIFO, crossing and 4 beats at 40.92 MHz
     - 26
   * - Total, against 800
     - 628

The neighbours are read back as soon as pass 8 ends, on a free bank read port,
so a lone channel never waits for the next frame. The discriminator registers
the four squares of each cycle at its input, reduces them to one key in a
two-level compare tree and keeps a running maximum, so the search ends three
cycles after the last squares.

Throughput
----------

The engine issues one group of two butterflies per cycle into an eight-stage
pipeline (S0 to S7). A pass reads the banks only after the previous pass's
last group has been written in S7, so five idle issue cycles separate the
passes. Back to back, the next frame's
pass 1 follows pass 8 after two lead cycles for the ring reads, so the engine
is busy ``8 x 64 + 7 x 5 + 2`` = 549 cycles per update, against the 640
allowed. The ``workload`` run measures 550 (the figure is rounded up). 48 channels take 26,400 of the 132,990 cycles of
an epoch, and 72 channels would take 39,500. The engine can start the next
frame's pass 1 while the discriminator still waits for its read-back, since
pass 1 reads only the ring, but it must not start pass 2 before the read-back
has been served.

While the engine reads a channel's window the intake holds any new subsum for
that ring macro, so a transform always sees 64 consecutive subsums.


Floorplan
=========

Size
----

The core is sized from the synthesized cell area ``A_cells``, with every flop
counted at the size of its scan flop, and the macro area. At 48 channels there
are 7 single-port macros (784.48 x 118.78 um) and 4 two-port macros
(702.83 x 136.97 um)::

    A_macro = 7 x 93,181 + 4 x 96,267 = 1,037,335 um2

The starting utilization of 52% is defined over the core less the keep-out,
which takes one sixteenth of the core, so::

    core area = (A_cells + A_macro) / (0.52 x 15/16)

For example, with ``A_cells`` near 0.65 mm2 (about 5,700 scan flops at 64 um2
and 31,000 other cells at about 9 um2) the core is (0.65 + 1.037) / 0.4875 =
3.46 mm2. Sign-off's utilization figure divides by the whole core and reads
about 48.8% for the same design. Our floorplan check measures the 52% as
defined here.

The width follows from the macro columns, which are placed with their long
side horizontal. From west to east there are an 80 um channel for the ring's
read bus, a ring macro (784.5 um), 100 um for the halos between the columns
and the loop macro (784.5 um), 1,749 um in all. This is wider than a 1.2:1
core of the same area, so it sets the width, and the height follows from the
area, 3.46 mm2 / 1,749 um = 1,980 um in the example. The keep-out square is
then sqrt(3.46 mm2 / 16) = 465 um on a side.

The rows in the table set the least height, which the area must not go below.
At 48 channels the area gives about 270 um more, and those rows hold standard
cells.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Row, from the north
     - Height (um)
   * - Three ring pairs, each 2 x 118.8 um of macro and a 100 um channel, with
       20 um between pairs (offsets rounded up to whole rows of 3.78 um)
     - 1,056
   * - Intake, link and loop logic
     - 120
   * - FFT strip, two rows of banks (137.0 um each) facing a lane strip of at
       least 200 um
     - 474
   * - Clock, reset, SPI and BIST logic
     - 60
   * - Least core height
     - 1,710

Each side of the die adds about 50 um of core ring, 180 um of pad cells, 70 um
of bond pads and 70 um to the seal ring, 370 um in all. The example die is
therefore 2,489 um wide and 2,720 um tall (1.09:1, taller than wide, against
the 1.3:1 limit). The pads are not the limit. The west side has 21 pads of
80 um (1,680 um) on a pad row of 2,720 - 2 x (140 + 180) = 2,080 um.

The outline was fixed at RTL freeze from the frozen synthesis, whose cell
area with every flop at scan size was about 0.658 mm2::

    core area = (0.658 + 1.037) mm2 / 0.4875 = 3.478 mm2
    core      = 1,749.12 um (3,644 sites of 0.48 um) x 1,988.28 um (526 rows of 3.78 um)
    die       = (1,749.12 + 2 x 370.08) x (1,988.28 + 2 x 370.44) = 2,489.28 x 2,729.16 um

The die is 6,793,643 um2 and 1.096:1. The pad ring's 370 um are rounded up to
whole sites (370.08 um) and whole rows (370.44 um). The keep-out is
sqrt(3.478 mm2 / 16) = 466.2 um on a side, rounded up to 466.56 x 468.72 um on
the site and row grid, at (1,652.64, 1,890.00) to (2,119.20, 2,358.72) um.

The floorplan script holds the core and die as constants, so that a later
change of synthesis or repair settings cannot move a frozen outline, and it
reports the utilization that the netlist at hand gives. The netlist rebuilt
with the reset muxes reads 52.2% at the floorplan.

Placement
---------

::

   north  +-----------------------------------+-------------+
          | ring pair 3 (MX below R0)         |  keep-out   |
          |   100 um shared channel           |  465 x 465  |
          | ring pair 2                       +-------------+
          | ring pair 1       loop SRAM (R0, pins down)     |
          |                   freq_loop, discriminator      |
    west  | intake, link_rx   link_tx, output FIFO          | east
          | bank B0 (R0)        bank B1 (R0)                |
          | lanes, crossbar, twiddle table (open ends)      |
          | bank B2 (MX)        bank B3 (MX)  SPI, registers|
          | clock and reset logic             BIST sequencer|
   south  +-------------------------------------------------+

Data flows from west to east and from the ring down into the FFT. The ring is
a column of three facing pairs along the west side, one macro mirrored (MX)
below the other, pins toward the shared channel. Each channel is at least
100 um wide and holds the pair's 128 capture registers, the write data, the
hold padding and the BIST compare, and it opens onto the west pads. Macros
keep a 10 um halo on their pin edge and 40 um on the other edges, so a channel
keeps about 80 um of rows, and each read-data pin has its register within
reach of the pin's 0.064 pF limit. Back-to-back macros stand 20 um apart under
a placement blockage.

The ring's read bus comes down an 80 um channel along the west core edge into
the west end of the lane strip, so it crosses no bank. The four banks face the
lane strip from above (R0) and below (MX). The discriminator and the loop sit
east of the FFT and below the keep-out, next to the output pads. No macro is
rotated, so their vertical Metal4 supply stripes are crossed by Metal5 straps
in Metal5's own horizontal direction. The link-domain registers sit next to
their pads, and the SPI logic sits in the south-east corner beside its pads.

Spare cells
-----------

A later fix should need new metal only, so groups of spare cells are placed
after global placement on a grid of about 200 um (eight columns and nine rows
over the core). A grid point that falls into a macro, a halo or the keep-out
moves to the nearest free place within 100 um, and a point with no such place
gets no group, which leaves 60 groups. Each group holds two inverters, two
buffers, two NAND2, two NOR2, a mux, two flops with reset and one with a reset
pin to tie high (the kit has no flop without one), and a clock gate, with
every input tied low through tie cells of at most eight loads. That is 1,020
cells, about 2% of the placed cells. The groups are ``dont_touch``, so no
repair resizes or removes them, and the tied clock pins make the spare flops
no sinks of any clock tree.

Keep-out
--------

The northeast square of the core, one sixteenth of its area, holds no cell,
wire, via, fill or grid shape on any layer. It is reserved for the
process-monitor oscillators and the ESD clamp that the production test
program probes. A placement blockage and routing blockages on every layer from
Metal1 to TopMetal2 enforce it, the grid is cut around it, and fill is
excluded from it on every layer. The core ring runs outside the core, so the
east and north supply pads beside the corner still feed it.

Pads
----

The pad order is given in the interface specification (section "Ports and
pads"). The input link is on the west side, the output link on the east side
below the keep-out, and clocks, resets, SPI and test pins on the south side,
with ``clk`` at the centre and ``link_clk`` at the west end. The six VDD and
six VSS pads are spread over all four sides (two pairs west, two pairs east,
one pair south, one pair north), and the four pairs of I/O supply pads sit on
the north and south sides.


Power grid and IR drop
======================

The grid is a core ring and straps on TopMetal1 (vertical) and TopMetal2
(horizontal), with via stacks down to the Metal1 cell rails, and Metal5
straps across the macro rows, tied to the macros' Metal4 pins and to
TopMetal1. Signals use Metal1 to Metal5 only. The strap pitch is finer over
the FFT strip, where the lanes, the multipliers and the clock buffers at the
bank pins draw the densest current. The keep-out removes the grid nearest the
northeast output pads, so the east pads facing the keep-out feed the ring
there.

The ring's VDD and VSS lines are 10 um wide, 8 um outside the core. On the
north and south sides the two TopMetal2 lines run the core's width side by
side, so revision B spaces them 5 um apart, the kit's recommended space
beside a TopMetal2 line over 5 um wide on a run over 50 um (TM2.bR). The
dies of releases 1.3, 2.1 and 2.2 space them 4 um apart and break that rule
at two places each.

The limit is 2% of 1.2 V per rail at 1.25 times the power-virus power. Static
drop is linear in current, so the sign-off limit is 2% / 1.25 = 1.6% at the
power-virus power itself, that is 19.2 mV per rail. We expected 150 to 190 mW
at 64 channels, most of it in the macros, or up to 158 mA per rail. The budget
keeps that figure. The two ring macros that 48 channels drop took about 17 mW
of full-rate access power, which now stays as margin.

.. list-table:: First IR budget, per rail, at the power-virus power
   :header-rows: 1
   :widths: 70 30

   * - Part
     - Budget (mV)
   * - Pads and core ring
     - 5
   * - TopMetal1 and TopMetal2 mesh
     - 6
   * - Via stacks, Metal5 straps and macro pins
     - 5
   * - Metal1 rails
     - 2
   * - Margin
     - 1.2
   * - Total
     - 19.2

A uniformly loaded square mesh fed at its edge drops 0.074 x R x I at its
centre. With straps 10 um wide every 100 um per rail on both top layers
(0.021 and 0.0145 ohm per square), the mesh has about 0.17 ohm per square, so
158 mA give 2.0 mV and the mesh budget allows hot spots of about three times
the mean density. Via1 to Via4 have 20 ohm per cut, so the stacks over the FFT
strip need several cuts on each level. A script of the project reports the
worst drop per rail and each hot spot before and after each grid change.

The power virus is the testbench run ``workload``, simulated by sign-off on the
final netlist with extracted parasitics. The power window is the span between
the figures ``power_from_ns`` and ``power_to_ns``, the last epoch's busy span.
The table shows how the run meets each condition of the power-virus workload.

.. list-table:: Power-virus conditions
   :header-rows: 1
   :widths: 30 70

   * - Condition
     - How the ``workload`` run meets it
   * - Every channel closes its epoch at once
     - All 48 channels' frames of an epoch arrive back to back at the
       epoch's start, three epochs in a row.
   * - Transforms back to back on full-scale pseudo-random subsums
     - The subsums are full-scale pseudo-random values. Inside the window
       the queue never runs empty, so the engine starts each transform as
       the previous one ends (550 cycles an update).
   * - Every SRAM accessed every cycle
     - Not by the function, which leaves the ring and loop macros idle most
       of the time and rests the banks' ports in pass 1 and between passes.
       The power adds each macro's full-rate access power (below).
   * - Clock gates open, both links toggle
     - ``CTRL.cg_force`` = 1 holds every gate open. The output link sends a
       result frame every update. The input link carries the epoch's 144
       beats at its start and is quiet for the rest of the window, so its
       pads add little. Pad power is 0.4 mW in all, and sign-off leaves the
       pads' own current out of the drop.

The function cannot access every macro every cycle. The ring and loop macros
are idle most of the time, and per update of 549 cycles the banks' read ports
rest for about 98 cycles (pass 1 reads the ring, and the gaps between passes)
and their write ports for 35 (the gaps). The sign-off power configuration
(``power.macro_mw``) therefore adds each macro's full-rate access power from
its typical Liberty data on top of its simulated activity:

- ``RM_IHPSG13_1P_256x64_c2_bm_bist``, one write (63.4 pJ) every cycle,
  63.4 pJ x 132.99 MHz = 8.4 mW per macro.
- ``RM_IHPSG13_2P_256x32_c2_bm_bist``, one read (26.0 pJ) and one write
  (33.4 pJ) every cycle, 59.4 pJ x 132.99 MHz = 7.9 mW per macro.

Together that is 7 x 8.4 + 4 x 7.9 = 90 mW. It counts the simulated share
twice (about 6 mW for each bank), which errs on the safe side. These figures
rest on the memories' typical Liberty data and are estimates.

In the 64-channel part each macro also carries its observation trees (section
"Observation of the macros' inputs"), so its addition grows by the largest
tree power of its kind, to 8.73 mW per single-port macro and 8.15 mW per bank.


Test
====

Scan
----

All flops are scan-replaced after the floorplan and stitched by location after
global placement into 8 balanced chains of about 700 flops. Chain i runs from
``in_data[i]`` to ``out_data[i]`` in ``test_mode``. All flops shift on
``scan_clk``, so no lockup latch is needed. No chain ends on a synchronizer's
first stage, because the scan-out path would load the net on which that stage
settles. ``scan_en`` gets its own buffer tree. In the RTL the chain ends are
tied low behind the scan-out mux, and the flow connects them when it stitches.
A script of the project shifts a pattern through each chain of the final
netlist.

Production test uses stuck-at patterns for ``scan_capture``, aimed at 95% test
coverage. Test coverage follows the usual definition: detected faults over all
faults less those that no pattern can detect by structure, which are the
faults held by a tie cell, those on outputs with no load, those blocked by the
test-mode constants, those proved redundant, and those behind the spare flops,
which sit on no chain. A fault that can only be observed through a macro's
inputs or set up through its outputs is ATPG-untestable while the patterns
take the macros as unknown, and it stays in the denominator. The report splits
this macro shadow into the input side, which the observation points of the
64-channel part reach, and the read-data side, which stays untestable. The
faults blocked by the test-mode constants are reported on their own line
beside the coverage, and faults on the scan path that capture can't see count
as detected only where the fault simulation of the chain test detects them.

The pattern set has four parts:

- the chain test, which shifts ``0011...`` through every chain and out again.
  It is fault simulated on a model of the shift cycle, so faults on the scan
  path (``SCD``, ``SCE``, the ``scan_en`` tree and the clock network) that
  change a strobed scan-out bit count as detected by it;
- single-capture patterns, the bulk of the set;
- reset patterns, which load every flop with 1 and pulse ``rst_n`` low for one
  cycle with the test clock stopped, as the scan capture constraints allow
  between patterns. They find a ``RESET_B`` stuck at 1;
- one functional pattern with ``test_mode`` = 0, which resets the chip, writes
  ``CTRL.intake_en`` over SPI, sends one input frame at the west pads and
  strobes its result frame at the east pads. It runs ``link_clk`` through its
  test clock mux and the link domain through its reset synchronizer, which
  ``test_mode`` = 1 bypasses.

The tester view is a STIL file with two waveform tables, whose times follow the
tester budgets of the scan constraints. There the tester drives inputs 0 to
10 ns after the rising edge of ``clk`` and needs outputs valid 10 ns before
the next one. In each 40 ns cycle of the scan table the inputs change at 0 ns,
the outputs are strobed at 30 ns and ``clk`` rises at 35 ns and falls at
39 ns. An input then changes 5 ns after the edge before it, and an output is
strobed 35 ns after the edge that launched it, so both budgets hold with 5 ns
to spare. Each load is one cycle that raises ``scan_en`` and one shift cycle per flop of the
longest chain (725 at 48 channels, 820 at 64 with the observation flops),
each capture is one cycle with ``scan_en`` low, and each reset is one cycle
with ``rst_n`` low and one to release it. The functional table runs both
clocks at 25 MHz, ``link_clk`` rising at 15 ns and ``clk`` at 35 ns, so every
crossing has 20 ns, and strobes the outputs at 38 ns, 23 ns after the link
clock launched them.

The memory BIST reaches the macros through their BIST pins only, and a
single-capture pattern can't observe a macro input. In the 48-channel part the
macros' inputs (address, data, mask and enables) are therefore tested by no
pattern. The 64-channel part observes them by scan, as the next section
describes.

Observation of the macros' inputs
---------------------------------

In the 64-channel part every net that ends at a live input pin of a macro
drives one input of an XOR tree of at most eight inputs, all from the same
macro, and each tree ends in an observation flop. A live pin is any input but
the clock pins and the pins tied to a constant, so the BIST pins are observed
as well as the functional ones. At capture the flop takes the parity of its
nets, so a stuck-at fault in the logic that drives a macro input, its hold
padding included, reaches a scan output. The observation flop is a
``sg13g2_sdfrbpq_1`` with its reset tied high and no functional fan-out, and it
is stitched into the chains by location like every other flop. The flops of
one macro share a ``sg13g2_slgcp_1`` clock gate on the macros' clock, with
``GATE`` on ``test_mode`` and ``SCE`` tied low, so they are clocked in scan
shift and capture only and hold in the functional and BIST modes.

The pattern record gave two sets of nets to tap: the functional inputs alone
(1,395 pins at 64 channels) or every live input (2,431 pins). We tap every
live input. The BIST sequencer's address, data and enable nets are in the
macros' shadow too. In the record's what-if runs at 48 channels, the
functional inputs alone added 1,797 detected shadow classes and every input
3,081, and only the second lifted the coverage above the aim in both counts.
The taps are made per net, and pins
that share a net share its tap. In the final netlist of release 2.1 the 2,431
pins sit on 1,489 nets.

Observation is a DFT step of the layout flow beside scan stitching, not RTL,
and it is a layout setting of the configuration (``observe_macro_inputs`` in
the 64-channel settings). Each macro gets one tree for every eight of its live
pins, 307 in all, so the trees still have room when the repairs give every pin
a net of its own. The cells are inserted before global placement, with each
flop held beside the group of eight pins that it starts with, on the macro's
pin edge outside the halo, and the placer puts the XOR cells between the pins
and the flop. The taps then follow the pins. After each repair (placement,
clock tree, global route and the ECO) every live pin's net gets exactly one
tap among its macro's trees, in the tree of its first pin or in the nearest
one with room. A tree whose nets change is rebuilt as a balanced XOR tree, and
a buffer left without load is removed. A tap may read its net through a buffer
that a repair put on the branch to the tree. The XOR cells are dont_touch, since the
timing repair otherwise folds the trees into other logic. A script checks the
final netlist (``make observe-taps``): every live pin's own net is read by a
tree of its macro, each tree has one to eight inputs and ends in an
observation flop behind a gate on ``test_mode``, and the flop drives the scan
path alone. Its bad-input run moves one tap from a ring macro's address pin
back upstream of the hold padding, and must fail.

The outline stays the one fixed at RTL freeze. The floorplan reports the
starting utilization of the frozen netlist (52.0%) and, on a line of its own,
the utilization with the observation points at their largest (53.4%, one XOR
cell for every pin). The floorplan check of the placed layout reports the
utilization with and without them.

With ``test_mode`` low the gate's clock is constant, so the observation flops
are neither launched nor captured in the functional and BIST modes, and the
flow's constraint check accepts registers whose clock is constant in a mode
together with the scan data pins that only they drive. In the scan modes they
are timed like every other flop. Sign-off and the project's equivalence
compare the netlist with ``scan_en`` and ``test_mode`` held at 0, with the
observation flops listed as inserted test points, so their capture behaviour
rests on the fault simulation of the patterns on the final netlist, which also
gives the coverage.

The trees toggle with their macro's inputs in every mode, while the gate stays
closed in the functional mode and adds no clock power there. Their power at
the macros' full-rate access, with every tree net toggling in half the cycles,
is 3.46 mW at the typical corner (``make observe-power`` on the release
layout), at most 0.33 mW per single-port macro and 0.25 mW per bank. These
figures join the macro-power addition of the IR run.

The logic fed by a macro's read data stays ATPG-untestable. A test-mode
bypass from the macro's inputs to its read-data side would put a mux into the
bank read path of every FFT pass, which the latency bound can't afford.

Memory BIST
-----------

``mbist`` runs March C-::

    up/down(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up/down(r0)

over the 256 words of all macros in parallel, one operation per cycle, 2,560
cycles per port. A central sequencer broadcasts address and operation on a
registered bus, and the compare sits in each wrapper. The run is made first on port A of all macros
and then on port B of the four banks with port A idle. Running both ports of a
bank at once would put them on the same word in one cycle, which the macro
does not arbitrate, and a stuck bit in port B's write data would be hidden by
port A's equal write. The second port costs 2,560 cycles. Each port's March
is followed by a drain of 16 cycles, in which the last reads reach the
wrappers' sticky fail bits. The fail bits are collected at the end of the
second drain, and the memory clear follows, so a run takes
2 x (2,560 + 16) + 256 = 5,408 cycles from the cycle after the start.

A start is accepted only while the intake is disabled, the update queue is
empty with no ring write in flight, the engine, the discriminator and the
loop are idle, and no run or memory clear is in progress. Otherwise March
data would pass through a running update and leave its loop state wrong. The BIST runs at the core clock in the ``mbist``
timing mode. A script of the project runs it on the final netlist.

Memory clear
------------

After each core reset and BIST run, ``mbist`` writes zero into all 256
words of the ring and loop macros through the BIST pins, 256 cycles. Without
it the ring and loop memories would hold random contents after power-up.

Each macro port's ``BIST_EN`` pin selects its BIST pins inside the macro, and
the macros' Liberty has no check on it. ``mbist`` raises the enable at the
edge that puts the first operation of a clear or a March on the bus, so the
enable has one core period to settle before the macro takes that operation.
The constraints bound the path from the flop's clock pin to 5.36 ns, a period
less the setup uncertainty, the largest setup time of the BIST pins (0.974 ns
at slow, characterized up to a slew of 0.595 ns, which bounds the pin's slew),
the skew limit of 0.6 ns and 5% on-chip variation on both branches of the tree
(0.35 ns). The enable falls at the edge after the one at which the macro takes
the last operation, so it never changes at an edge at which the macro takes
an access and has no hold requirement. A core reset alone drops the enables
at once, in the middle of a clear or a March, which does no harm because the
clear that follows the reset writes every word again.

Counted in rising edges of ``clk`` after ``rst_n`` rises, the core reset is
released after edge 2, the clear puts address 0 on the bus at edge 3 and
address 255 at edge 258, when ``mem_ready`` also rises. The macros take the
last write at edge 259, the single-port enable falls at edge 260, and the
earliest ring write of the intake is taken at edge 262. A check inside the
chip holds every bench run to the enable's rule.

``mem_ready`` rises with the last write of the clear after a reset, and stays low
during a BIST run and its clear. The intake writes nothing into the ring while
it is low, and after a core reset the core side of the input FIFO stays
cleared until it rises. It rises at the 258th rising edge of ``clk`` after
``rst_n`` rises.


Verification
============

The reference model is a bit-exact Python model of the intake, the FFT with
block floating point, the discriminator and the loop, written from this
specification before the RTL. It writes the configuration, the stimulus and
the expected result frames of each run into the test case folder of that
run, and the self-checking testbench reads them. The testbench is written from
the interface specification by someone other than the RTL's author. It
compares each channel's results in order, since results of different channels
may interleave differently.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it covers
   * - ``smoke``
     - A few channels over a few epochs, configuration over SPI, results
       against the model
   * - ``latency``
     - Single frames into an idle chip. Prints ``update_latency_cycles``
       (limit 800).
   * - ``workload``
     - Every channel closes its epoch at once, full-scale pseudo-random
       subsums, clock gates forced open, epochs back to back. Checks that no
       update is lost or coalesced, prints ``update_interval_cycles`` (limit
       640), ``power_from_ns`` and ``power_to_ns``, and gives the activity for
       power and IR drop.
   * - ``tracking``
     - Carriers at several offsets and drifts. The loops follow them, and
       each result matches the model.
   * - ``spi``
     - Each register's reset value and access, ignored writes, unlisted
       addresses, code phases of 20 to 31, the MISO timing and the turnaround
       byte
   * - ``reset_core``
     - Core reset alone in mid-traffic, SPI reads and writes during it and in
       the first cycle after it, a frame in the first cycle after release, the
       memory clear, and no duplicate, phantom or lost update against the
       model. Then 24 frames during the memory clear set the input FIFO's
       overflow bit, and a link reset clears it.
   * - ``reset_link``
     - Link reset alone in mid-traffic, on both links, with a frame in the
       first cycle after release. A result that finishes during a link reset
       is counted in ``TX_DROPPED``, and a link reset cuts a result frame.
   * - ``reset_spi``
     - ``spi_cs_n`` raised in the middle of reads and writes, and a transfer
       right after
   * - ``mbist``
     - A start with the intake enabled and a start with the engine busy are
       refused, a clean run passes, a second start during a run is refused,
       and the function resumes from cleared state
   * - ``errors``
     - Malformed runs (1, 2 and more than 3 beats, bad tag, epoch of 20 or
       more), out-of-range channels, a lost frame followed by correct code
       stripping, full-scale and all-zero windows, coalescing
   * - ``test_mode``
     - ``test_mode`` = 1 with ``scan_en`` = 0, every domain on ``clk``. One
       SPI write and one frame give a result frame of four beats.

All runs take under 40 s together in the simulator, and all pass on the RTL.
The model checks the bank map exhaustively (four different banks per cycle in
every pass and at both parities of the window start, no read and write of one
word in a cycle, no read before the previous pass's last write), and the check
fails on the plain parity map. ``fft_engine`` asserts the same rules in the
RTL, so every testbench run checks them. The model also stops on any value of
a pass that leaves 16 bits.

Besides the testbench, a netlist testbench will run a scan shift through each
chain, the memory BIST with a faulty memory model for a port-B data fault,
and a short four-state simulation in which no control output is unknown after
reset, all on the final netlist. Sign-off runs the testbench on the RTL and
the netlists, with coverage and mutants.


RTL freeze
==========

The RTL is frozen at commit 1c5dddf, after the first full layout pass asked for one more register
on the ring read path. At that commit the bench's twelve runs, coverage (99.7% of lines, 99.6% of
branches) and the mutants (27 of 30, 18 of 20 in control logic) pass. A later change to the RTL
needs a reason from a report, a review or a failing test. From the frozen design's synthesis the
floorplan gives a core of 3,477,740 um2 and a die of 6,793,643 um2, as sign-off counts them.


Derivative at 64 channels
=========================

The derivative ``fll_chip64`` is the same design with ``NUM_CHANNELS`` = 64. Its ring holds eight
macros in four facing pairs, so the chip has 13 SRAMs (eight ring macros, four banks and the loop
macro) in the same ring of 64 pads. The RTL is shared, and each configuration's design file sets
the channel count. The timing budgets, modes and pads above hold unchanged.

From release 2.0 the 64-channel part is the released chip and the default configuration of every
make target, and the 48-channel part is built with ``CONFIG=fll_chip``.

Size
----

The trial synthesis at 64 channels (run record "Trial synthesis at 64 channels") gives:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - 48 channels
     - 64 channels
   * - Standard cells
     - 37,354
     - 39,314
   * - Flops
     - 5,800
     - 6,250
   * - Cell area, every flop at scan size
     - 662,764 um2
     - 704,366 um2
   * - Single-port and two-port macros
     - 7 and 4
     - 9 and 4

The 16 added channels cost about 28 flops each in the intake and the code phase file. The engine,
the discriminator and the loop do not grow. The core follows from the rule of the floorplan
section::

    A_macro   = 9 x 93,181 + 4 x 96,267 = 1,223,697 um2
    core area = (0.704 + 1.224) mm2 / 0.4875 = 3.955 mm2

The width stays 1,749.12 um, since the macro columns set it as at 48 channels. A 1.2:1 core of this
area would be 1,815 um wide, but the floorplan has no use for the extra 66 um, and the die keeps
within 1.3:1 without it. The height is 3.955 mm2 / 1,749.12 um = 2,261.1 um, or 598.2 rows, which
is taken as 598 rows::

    core = 1,749.12 um (3,644 sites) x 2,260.44 um (598 rows)
    die  = (1,749.12 + 2 x 370.08) x (2,260.44 + 2 x 370.44) = 2,489.28 x 3,001.32 um

The die is 7,471,126 um2 and 1.206:1, and the starting utilization is 52.0%. Four ring pairs set
a least height of 1,410 um of column (1,415 um with the offsets in whole rows), 120 um for the
intake band, 474 um for the FFT strip and 60 um at the south edge, 2,069 um in all. The area gives
191 um more, which goes to the lane strip (300 um, the most that the macro script gives it) and to
the band between the ring column and the upper banks. The west pad row is 3,001.32 - 2 x (140 +
180) = 2,361 um long for its 21 pads.

The keep-out is sqrt(3.954 mm2 / 16) = 497.1 um on a side, rounded up to 497.28 x 498.96 um on the
site and row grid, at (1,621.92, 2,131.92) to (2,119.20, 2,630.88) um.

Floorplan
---------

The floorplan is that of the 48-channel chip with one more ring pair, and the same scripts build
it from each configuration's settings. The ring column of four pairs stands 1,415 um tall from the
north edge of the core, and each pair's shared channel opens onto the west pads and eastwards.
The read bus leaves the column down the 80 um channel along the west core edge into the west end
of the lane strip. From the northern pair it runs about 2 mm, in three registered legs (the
capture register at the macro, the read mux's output register and the register at the lane
strip). The loop macro sits flush with the east edge, 20 um below the keep-out, with the
discriminator, the loop logic and the output link below it.

The pocket north of the loop macro takes no cells, as at 48 channels. With the pocket open the
placer filled it with the input link, the input FIFO and the intake, and their nets crowded the
channel between the ring column and the loop macro, through which all vertical wiring of the
pocket must pass.

Spare cells
-----------

The spare-cell grid is coarser than at 48 channels, seven columns and nine rows (a pitch of 240 um,
about 250 um between points), which leaves 53 groups of 17 cells, 901 cells in all and about 1.8%
of the placed cells. The 200 um grid would give 72 groups and 2.7% on the taller core.

Scan
----

The 6,250 flops are stitched into 8 chains of 781 or 782 flops, so a load takes 782 shift cycles.
The placement puts link and SPI flops side by side, and their clocks have no common period in the
functional modes. Where a chain would step between the two domains, the stitching puts a core flop
in between, so that every step across domains is a bounded crossing with the core.

Clock tree
----------

The clock pad stays at the centre of the south side. The farthest sinks are the capture registers
of the northern pair, about 270 um farther north than at 48 channels, about 2.2 mm above the pad
and 0.8 mm west of it. The tree's slew and insertion targets are those of the clock tree section.

The tree differs in one setting. Allowed 0.3 ns to spend on paths, the tree at 64 channels spent it
over the whole die and held the lane strip and the ring bus back against the banks, which gave
0.559 ns of routed skew with the macro pins, 41 ps inside the target. The 64-channel tree spends no
skew on purpose and is bound to 0.30 ns. It routes to 0.314 ns at slow, the macros still arrive
first (up to about 0.3 ns ahead of the registers that capture their data), and the bank and ring
macro inputs keep a hold margin at fast (run record "Clock tree at 64 channels"). The 48-channel
tree keeps 0.45 and 0.3 ns.

Power
-----

We expect about 185 mW at the power-virus workload. The 48-channel chip drew 165.0 mW. The two
added ring macros add 2 x 8.4 mW of full-rate access power, and the added channel state, idle and
gated for most of an update, adds about 3 mW. Each rail then carries about 154 mA (193 mA at 1.25
times the power), and the mesh's share of the drop at the centre is about 1.9 mV, inside the budget
of the power grid section.


Metal-only ECO 1: loop hold
===========================

Release 2.2 of the 64-channel part adds a loop hold in the metal layers alone, on the release 2.1
layout, so that wafers held before the metal layers can still take it. A receiver freezes its
loops while its front end is retuned or during a burst of interference, and the correlator's NCOs
coast on the held words meanwhile. The interface specification (section "Loop hold") gives what
the pins and registers show. The 48-channel part does not change.

Function
--------

``CTRL`` bit 2, ``loop_hold``, is one register in ``spi_regs`` beside the other ``CTRL`` bits,
cleared by a core reset, loaded with them from the SPI write data, and read back in bit 2 of
``CTRL``. ``freq_loop`` ORs it into ``zero``, the register that already records an all-zero window
when a result arrives. That register suppresses the state write and selects the old frequency word
and the ``Z`` bit, so one sample of the hold per update drives all three together. The phase select
keeps the all-zero decision alone, so a held frame carries the transform's phase and exponent. The
register takes the SPI write data like the other ``CTRL`` bits and belongs to their crossing entry
(a qualified crossing of the request fields).

Configuration and build
-----------------------

The ECO is the configuration ``fll_chip64_eco1``. The RTL, model and bench of release 2.1 stay as
they are, so that make rebuilds the 2.1 layout byte for byte. The change is three patches in
``eco/eco1/`` (RTL, model, bench), which make applies to a copy of ``rtl/``, ``model/`` and ``tb/``
in ``build/fll_chip64_eco1/src``. That copy is synthesized once, as the reference for equivalence
and for the choice of gates. Its vectors are ``tests/cases/eco1/channels64``, written by the
patched generator.

``make final CONFIG=fll_chip64_eco1`` first makes the base layout (``fll_chip64``), then runs
``flow/eco1.tcl`` on its final database. The script changes connections only. It takes spare
cells from the nearest groups, lifts their inputs off the tie cells, connects them and routes the
changed nets again, on Metal2 to Metal5 as the base layout was routed. No cell is added, removed,
moved or resized, and no repair step runs. The metal fill is made again by the same script as the
base's, which fills Activ and GatPoly from the cells alone, so only the metal fill near the new
wires changes.

Gates
-----

The synthesized copy adds one flop and a few gates to the base. The ECO maps them onto seven
spare cells:

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Function
     - Spare cell
     - Inputs
   * - ``loop_hold`` register
     - ``dfrbp_1``
     - ``D`` from the mux, ``CLK`` from a leaf of the core clock, ``RESET_B`` from the net of
       the synchronized core reset that resets ``ctrl_intake_en``
   * - Load enable
     - ``mux2_1``
     - ``S`` on the active-low ``CTRL`` write enable that the other ``CTRL`` bits load with,
       ``A0`` on write data bit 2, ``A1`` on the register
   * - Read-back
     - ``inv_1``, two ``nand2_1``
     - Bit 2 of the read value OR (``CTRL`` address decode AND the register), into the load
       logic of ``ack_data[2]``, where bit 2 read 0 at the ``CTRL`` address before
   * - Hold decision
     - ``nor2_1``, ``inv_1``
     - ``res_zero`` OR the register, into the one input of ``zero``'s load logic that takes
       ``res_zero`` when a result arrives

The first three rows use the group nearest the ``CTRL`` registers and ``ack_data[2]``, and the
last the group nearest the loop's hold register. The script finds every tapped net by a query on
the base database (the load net that both ``CTRL`` bits share, the decode that feeds it beside the
write strobe, the read value among the inputs of ``ack_data[2]``'s load gate, the ``res_zero``
pin on the path that ends at ``zero`` alone) and stops if the structure is not the one expected.

The kit's fanout limit of eight holds on clocks too, and the clock tree built its leaves of up to
eight sinks, so the register's clock can't come from the leaf of the other ``CTRL`` bits, which
has eight. The script follows the ungated core clock from its pad through buffers and inverters
to its leaves, takes the ten with at most seven sinks whose pins come nearest the register, and
keeps the one whose worst clock-pin slew at typical, with the new pin, is lowest. That slew must
stay under 135 ps, 90% of the 150 ps limit. It is the extracted slew of the base layout plus the
placement estimate's increase for the new pin and its wire. The
script reports every tapped net's load count and the leaf's slew before it routes, and stops if
a count would pass eight; its run on the full leaf of ``ctrl_intake_en`` must stop so
(``make eco-full-leaf-bad``). A hold fix on a new path would use spare buffers, and an antenna
would be fixed by a jump to a higher layer, never by a diode; neither was needed.

Sign-off
--------

``signoff/fll_chip64_eco1.toml`` includes the 64-channel part's limits under the ECO's name and
has a ``[frozen]`` table against the base's final layout. It keeps placement, base layers, pins,
pin order and outline, and holds the top metals and their vias, so that Metal1 to Metal5 and Via1
to Via4 are the layers that may change. Its goals allow no cell added, removed, moved or resized.
Its equivalence compares with the patched copy's synthesis. The project's own layout equivalence
pairs registers by name, so it compares a copy of the ECO netlist in which the spare flop carries
the name of the register it holds. ``make signoff`` builds and signs off the base, then the ECO
with the project's own checks.

The new register is a plain flop, so it is on no scan chain. The pattern generator classes it as
a functional non-scan flop and keeps its faults, and those of the logic that only it reads, in the
coverage denominator on a line of their own. The functional pattern with ``test_mode`` = 0 writes
``CTRL`` = 0x0005, reads it back, sends a frame that must come back held, writes 0x0001 and sends
a frame that must come back updated. Only its detections credit the new logic.



Revision B: all-layer respin of the 64-channel part
===================================================

Release 3.0 is the next full mask set of the 64-channel part, revision B (configuration
``fll_chip64b``). It carries the loop hold of ECO 1 in its RTL, adds a ``REVISION`` register that a
later metal-only change can set, places the spare cells again and rebuilds the clock tree so that
the observation clock gates no longer deepen it. It replaces the release 2.2 die in the same
package and on the same board: outline, pad ring, pin shapes, pin order and pinout are those of
release 2.1, and sign-off holds the pins, their order and the outline to the release 2.1 layout
(its ``[frozen]`` table).

Function
--------

``CTRL.loop_hold`` behaves as in section "Metal-only ECO 1: loop hold" and in the interface
specification (section "Loop hold"). It is now an ordinary register of ``spi_regs``, reset with the
other ``CTRL`` bits, and it is a scan flop on the chains like them. ``freq_loop`` ORs it into its
``zero`` register as the ECO did.

``REVISION`` at 0x0F reads 0x0020. Bits 7:4 count the full mask sets (2 for revision B) and bits
3:0 the metal-only changes on top of them (0 at release 3.0). Each of bits 7:0 comes from its own
``revision_tie`` instance, one ``sg13g2_tiehi`` and one ``sg13g2_tielo`` whose bit net is on the
cell of its value, and the eight values go through the read mux like any other register. Both
cells of a pair carry ``dont_touch``, so synthesis keeps the unread one, and the layout holds the
sixteen cells on one row beside the register file (section "Spare cells" below). A metal-only
change that moves a bit's net to the other cell of its pair flips that bit, on Metal1 and Metal2
alone, so the metal revision can follow every ECO without a spare cell. The interface
specification (section "Register map") gives how a host tells the 2.1, 2.2 and revision B dies apart.

Older parts
-----------

The 48-channel part, the release 2.1 base and the release 2.2 ECO must still rebuild their
released layouts byte for byte, because the wafers held before metal can only take a further
metal-only ECO that starts from the exact 2.1 database, and the ECO script finds its taps and
spares by query on it. They build from ``frozen/release-2.1``, a copy of the release 2.1 RTL,
model and bench that their layout settings name (``source_root``), and the ECO patches a copy of
it. Their vectors stay where they were released. Every flow change of revision B is a setting that
only ``flow/config/fll_chip64b.tcl`` turns on, so the older settings run exactly the commands they
ran before. The ``final`` target of each older configuration compares its final DEF and netlist
with the sha256 recorded at its release (``frozen/hashes``) and fails on any difference.

Layout
------

Outline, pad ring, pin shapes, macro places and power grid are release 2.1's, and
``flow/config/fll_chip64b.tcl`` starts from release 2.1's settings. Cells and wires are placed and
routed again, and four settings turn on what revision B changes:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Setting
     - Effect
   * - ``revision_tie_group``
     - The sixteen ``REVISION`` tie cells stand in pairs, tie-high beside tie-low, on one row at the
       free place nearest the register file's cells, held there (``flow/spare_cells.tcl``)
   * - ``observe_gates_near_root``
     - The 13 observation clock gates get a tree of their own from one buffer at the clock pad
       (``flow/clock.tcl``, ``flow/observe.tcl``)
   * - ``bank_channel_density``
     - A density cap of 20% over the channel between banks 0 and 1, which legalization leaves
       without cells (``flow/macros.tcl``)
   * - ``eco_gate_enable_drive``
     - The routed layout's ECO stage sizes up the single-drive cells that carry ``test_mode`` to the
       observation gates (``flow/eco.tcl``)

The spare groups are placed again by the same script, with release 2.1's contents and pitch, and
all of them are free. No bank moved, so the grid, its Metal5 straps over the macros and the FFT
strip's strap pitch are release 2.1's.

Clock tree. At release 2.1 the builder took each observation gate as a sink of the core clock and
hung it two levels above its macro's clock pin, and the gate and the buffer level behind it put the
observation flops one level below the deepest ungated sink, which the rest of the tree was balanced
to (run record "Clock tree of revision B"). Revision B takes the gates' clock pins off the core
clock before the tree is built and gives them a tree of their own from one ``sg13g2_buf_8`` beside
the first tree buffer at the clock pad. Each gate stays beside its flops with ``test_mode`` on its
enable, so the observation flops are still no sinks in the functional modes, and their clock in the
scan modes is balanced against the core tree by the second tree build and the hold repairs of every
mode.

Congestion. The channel between banks 0 and 1 carries most wires from the lane strip to the logic
north of the banks on Metal2 and Metal4, and at release 2.1 it also held cells over half of its
free area (run record "Congestion of revision B"). The density cap keeps cells out of it, while the
observation trees and their flops stay at their macros' pin edges.

Sign-off
--------

``signoff/fll_chip64b.toml`` includes the 64-channel part's limits under revision B's name. Its
``[frozen]`` table compares the final layout with the release 2.1 final layout and keeps pins, pin
order and outline only, so the drop-in compatibility is signed off. ``make signoff`` first rebuilds
the release 2.1 layout (whose hashes it checks) and then revision B.

Test. The loop-hold register is a scan flop, so the class of functional non-scan flops is empty. A
revision tie output stuck at the opposite value is detected by a capture of the read mux at address
0x0F, so those faults stay in the denominator, and only the stuck-at at a tie cell's own value
leaves it. ``make atpg-revision-bad`` moves one bit's net to the other cell of its pair in a copy of
the netlist and requires the patterns to fail.
