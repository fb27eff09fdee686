Placements 3 to 6: timing repair at placement
=============================================

After the slew repair two endpoints of the discriminator's peak search failed by 1.17 ns. The
path compares a 32-bit squared magnitude from the engine with the current peak and selects the
bin in one cycle, about 40 levels of ``a221oi`` in a ripple, then crosses from the lane strip to
the discriminator near the loop macro. Setup repair after the design repair closes it, and placed
timing at the slow corner, with 5% OCV, 0.23 ns uncertainty, scan flops and ideal clocks, is now
positive in both modes.

Run 4 added the repair (+0.956 ns). Run 5 came after two changes of the constraints and the scan
enable tree: the resets got an input delay at their own clock, since a path bounded only by
``set_max_delay`` from an unclocked port counts as unconstrained, and the scan enable tree was
protected from the repair, which had merged two branches into a net of ten loads (+0.638 ns).
Run 6 is the current RTL through the same flow.

========================= ========== ========== ========== ==========
Figure                    Run 3      Run 5      Run 6 func Run 6 mbist
========================= ========== ========== ========== ==========
WNS (ns)                  -1.172     +0.638     +1.030     +1.030
TNS (ns)                  -1.834     0.000      0.000      0.000
Cells                                           48,907
Cell area (um2)                      773,256    771,795
Utilization (plan's)                 54.5%      54.5%
========================= ========== ========== ========== ==========

Before any repair (at global placement) the worst groups show what the RTL leaves to the layout:

================================== ========= ===========================================
Module                             Worst     Cause
================================== ========= ===========================================
``u_disc`` (270 endpoints)         -2.02 ns  peak search: 32-bit compare and bin select
                                             in one cycle, fed across the die from
                                             ``u_fft.sq_bin*``
``u_fft.u_lane0`` (136)            -1.64 ns  first multiplier stage: the sign bit of
                                             ``diff_im_a`` loads 0.36 pF of partial
                                             products (2.3 ns slew) before about 20 levels
``u_ring.g_macro[0]`` (4)          -1.32 ns  macro address: ``u_fft.ring_rd_macro``
                                             decoded and muxed onto ``A_ADDR`` across
                                             the die (0.38 pF, 5 ns edge); the read
                                             capture at the pins meets by 1.5 ns
``u_fft.u_xbar`` (126)             -0.93 ns  crossbar write data from the multiplier's
                                             second stage
================================== ========= ===========================================

Synthesis itself put the core clock 0.55 ns short with ideal clocks (cordic step counter into
``x``), so these paths are the ones the RTL owners can shorten: a pipeline stage or a tree
compare in the peak search, and a buffered sign bit in the first multiplier stage.

Not checked yet: hold (no clock tree), routing congestion and overflow, DRC. The SDC's port
entries for drivers, loads, the reset inputs and the scan modes are still missing from the
sign-off configuration, so ``make early`` fails its ``sdc`` group while ``constrained`` and
``exceptions`` pass.
