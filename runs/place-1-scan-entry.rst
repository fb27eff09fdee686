Placement 1: scan chains entering at core flops
==============================================

The first placed layout missed setup by 6.04 ns on eight endpoints, one per scan chain. Each
chain started at the core-domain flop nearest its end of the die, so the path from ``in_data[i]``
into the chain's first scan data pin crossed from the link clock into the core clock. The input
delay of 11 ns then ran against the crossing bound of 7.519 ns::

    Startpoint: in_data[1] (input port clocked by link_clk)
    Endpoint: u_core.u_disc.frame_channel_held[4]$_DFFE_PP0P_
                               11.000   11.246 v input external delay
                                        13.080   data arrival time
                                         7.039   data required time
                                        -6.041   slack (VIOLATED)

The path is real in the functional modes, since the scan data pin keeps its setup check while
``scan_en`` is low. The stitching now starts chain *i* on the link-domain flop nearest the pad of
``in_data[i]``. The input then meets a link-clock flop with the link budget of 13.4 ns, and no
exception is needed. Every other endpoint met, the worst core path by 0.37 ns (lane multiplier into
the crossbar), but that run still had an SDC-wide slew limit of 1 ns, which the next run removes.

========================= ========== =========
Figure                    Before     After
========================= ========== =========
Scan-entry misses         8          0
========================= ========== =========
