Trial synthesis at 64 channels
==============================

The derivative ``fll_chip64`` was synthesized with ``make synth CONFIG=fll_chip64``, which takes
``NUM_CHANNELS`` = 64 from its design file. The RTL (ff8e180), the synthesis script and the
constraints are those of the 48-channel chip, and the 48-channel netlist was rebuilt beside it
with the same script for comparison. It came out byte for byte equal to the released one.

The floorplan counts every flop at the size of its scan twin, because scan replacement follows
the floorplan. The cell area in the last rows was measured that way on the synthesized netlists.

=================================== ============== ==============
Figure                              48 channels    64 channels
=================================== ============== ==============
Cells, with 64 pads and the macros  37,429         39,391
Standard cells                      37,354         39,314
Registers                           5,800          6,250
Clock gates                         5              5
SRAM macros                         11             13
Area of the synthesis report (um2)  2,537,184      2,758,594
Standard-cell area (um2)            578,496        613,567
Same, every flop at scan size (um2) 662,764        704,366
Macro area (um2)                    1,037,330      1,223,691
Estimated setup slack at 7.519 ns   -0.47 ns       -0.58 ns
=================================== ============== ==============

The 16 added channels cost 1,960 cells and 450 registers, about 28 flops per channel (write
pointer, pending bit, queue entry, code phase and their share of the queue). The engine, the
discriminator and the loop do not grow. The worst estimated path is the same at both settings, a
lane's squarer into its partial product register::

    u_core.u_fft.u_lane1.square_a  ->  u_core.u_fft.u_lane1.p0_high[23]

The estimate has ideal clocks and no repair. At 48 channels the same estimate (-0.47 ns) closed
at +0.70 ns after routing, so -0.58 ns does not call for a change of the RTL.

The 6,250 flops give 8 scan chains of 781 or 782 flops. The outline that this netlist sets is
derived in the specification (section "Derivative at 64 channels").
