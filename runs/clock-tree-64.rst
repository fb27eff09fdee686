Clock tree at 64 channels
=========================

The first full pass at 64 channels (run record "First full pass at 64 channels") met the 0.6 ns
skew target by only 41 ps: our skew script read 0.559 ns at slow over every register and macro
clock pin, with the earliest sink a bank's BIST clock (2.064 ns) and the latest a register of the
ring bus in the lane strip (2.623 ns). The tree was built with the 48-channel settings, a bound of
0.45 ns on skew of which up to 0.3 ns may be spent on data paths.

Where the skew came from
------------------------

We read the arrival at every core clock sink of that run from sign-off's slow SPEF, without
derates, and grouped them by unit and by the clock gate that each sink hangs behind. Means at slow:

================================================= =========== ==================================
Sinks                                             Arrival, ns Where
================================================= =========== ==================================
Bank macros, all four (A_CLK, B_CLK, BIST clocks) 2.06-2.11   the FFT strip
Ring macros 0 and 1                               2.07        lowest ring pair
Ring macros 2 to 7, loop macro                    2.27-2.49   ring column, below the keep-out
SPI registers, BIST sequencer, input FIFO         2.26-2.33   east half
Bank capture registers                            2.36        at the banks' pin edges
Behind the FFT engine's clock gate (922 sinks)    2.53        lanes, crossbar, twiddle, ring bus
Ring capture registers and ring read bus          2.53-2.60   ring channels, west column
================================================= =========== ==================================

The routed tree had 0.36 ns between its registers (sign-off's own skew figure, which counts
registers only), and the macros came 0.2 ns before the earliest register. The tree's log showed
skew spent on purpose: with 0.3 ns allowed for it, the tree reported 380 ps of its own before routing, and
the lane strip and the ring bus were held back against the banks and the two lowest ring macros.
The spread was not routing or extraction: routing added less than its estimate of 120 ps, and the
fast corner read 0.274 ns. We did not repeat the spare-cell case, but a tree that may spend skew
can be expected to spend it differently when the placement moves, which fits the 77 ps that the
spare-cell grid alone moved it by.

Runs
----

Each run rebuilt the flow from the same placement settings with only the tree settings changed,
then ran sign-off's extraction, slack and clock checks and our skew script on its parasitics.
All are in the table of runs (``cts64-1`` to ``cts64-5``).

==================================== ========= ========= ========= ========= =========
Tree settings                        0.45/0.15 0.35/0    0.25/0    0.30/0    0.25/0 [1]_
==================================== ========= ========= ========= ========= =========
Skew at slow, macros included, ns    0.559     0.435     0.293     0.314     0.292
Skew at fast, ns                     0.274     0.221     0.121     0.138     0.121
Insertion delay at slow, ns          2.623     2.691     2.228     2.296     2.228
Setup, func at slow, ns              +0.806    +0.957    +0.732    +0.689    +0.736
Hold at fast, every mode, ns         +0.102    +0.104    +0.030    +0.073    +0.039
Hold at slow, ns                     +0.356    +0.256    +0.316    +0.301    +0.310
==================================== ========= ========= ========= ========= =========

.. [1] with the ECO keeping 0.15 ns of hold in hand instead of 0.08

The first column is the first pass's layout repeated: a smaller share for paths changed nothing,
because the tree found nothing to spend between 0.15 and 0.3 ns on. With no skew on purpose the
bound binds, and the tree comes out close to it before routing (305 ps at 0.35, 230 at 0.30, 174
at 0.25). The tighter tree is also shorter, because the lane strip is no longer held back.

The cost is hold at the macro inputs. The macros stay the earliest sinks at every setting, but the
distance to the flops that drive them shrinks with the bound. At 0.25 ns a bank's read address
(``u_fft.g_bank[0].rd_addr[1]`` into ``A_ADDR``) kept 30 ps at fast, and the flow's own extraction
read 89 ps on it. A larger hold margin in the ECO did not help (39 ps), since the address nets
already carry their padding. At 0.30 ns the worst hold path is a ring macro's write enable
(``u_ring.write_high`` into ring macro 2) with 73 ps, and the worst setup path is a bank's read into
its capture register (+0.689 ns), which the earlier macro clock had shortened before.

We took 0.30 ns without skew on purpose for the 64-channel part: its skew of 0.314 ns leaves
0.29 ns of the target, hold keeps a margin at both corners, and setup keeps +0.689 ns. The
48-channel part keeps its settings, and its final DEF and netlist rebuilt byte for byte with the
settings moved into its layout file. Release 2.0 was built with these settings, and its figures
are in the run record "Release 2.0".

Not tried: placing the tree's trunk by hand, or moving the macro clock pins' taps. Sign-off's own
skew figure (registers only) went from 0.359 to 0.263 ns.
