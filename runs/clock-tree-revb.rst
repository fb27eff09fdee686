Clock tree of revision B: cause of the deeper tree and the gates' own tree
==========================================================================

At release 2.1 the tree of ``core_clk`` grew from 9 to 12 levels as counted by the tree builder,
and its insertion at slow from 2.296 to 2.874 ns, when the observation points came in. Before
changing anything we walked the tree of the release 2.1 layout, rebuilt byte for byte from the
frozen sources, with ``make clock-levels CONFIG=fll_chip64`` (``flow/clock_levels.tcl`` on
``build/fll_chip64/cts.odb``). The script counts buffers, inverters and gates from the core side of
the clock pad to every sink and gives arrivals at slow from placement wires, without derates.

Cause
-----

Lines of the walk on the release 2.1 tree::

    core_clk from _00939_ (u_pad_clk/p2c): 1068 buffers and inverters, 18 gates, 5970 sinks
    Deepest ungated sink: level 9, latest ungated arrival 2.828 ns (slow, scan shift, no derates)
      flops, ungated                                           2282  9         2.709-2.828
      macro clock pin ring0 A_CLK                                 1  9         2.765-2.765
      flops behind u_core.u_fft.u_clock_gate.u_gate             922  10        2.768-2.826
      observation flops ring0                                    27  10        2.815-2.836
      gate                  CLK  macro pin  same net  flops  count  flops-D
      observe_ring0_gate      7          9        no     10     27       +1

Before the tree is built, every observation gate sits on the one net of the clock pad with all
2,336 other loads, because the macros' clock pins are on that net too. The builder then treats each
gate as a sink and hangs it two levels above its macro's clock pin (level 7 of 9). Behind the gate
come the gate itself and a buffer level before the flops (18, 19 or 27 flops a gate, 307 in all,
under the fanout limit of eight), so the observation flops end at level 10, one level below the
deepest ungated sink, and the builder balances the rest of the tree to them. This confirms the
plan's cause, that the gates and the levels behind them deepen the whole tree, with two
corrections: the gates hang above the macro pins and not at the bottom of the tree, and the flops
behind the five functional clock gates are at level 10 too. The builder's own level count also
counts single-load balancing buffers, so it reads 12 where the deepest sink is at level 10; the
48-channel part, which has no observation points, reads 12 in it as well.

A control run of revision B's placement with the observation points left out gave 10 levels and
2.446 ns of insertion at the tree stage, against 12 levels and 2.640 ns with them, so they cost
about 0.19 ns.

Fix
---

With ``observe_gates_near_root`` in the layout settings (revision B only), ``flow/clock.tcl``
takes the 13 gates' clock pins off the pad's net before ``clock_tree_synthesis`` and puts them
back afterwards behind one ``sg13g2_buf_8`` of their own, which stands beside the first buffer of
the core tree so that the pad's net stays short. A second ``clock_tree_synthesis`` builds the small
tree from that buffer to the gates and the tree behind each gate. Each gate stays beside its flops
with ``test_mode`` on its enable. Three attempts were made:

1. Each gate tapped three levels above its macro pin: 2.556 ns at the tree stage, but five tap
   nets passed eight loads.
2. The same with the fanout held: 2.592 ns, because the gates' wires slowed the ring branches.
3. A tree of their own from the pad, the fix kept. Its first run let the tool place the new buffer
   among the gates, which loaded the pad's net and gave 2.799 ns; the buffer beside the first tree
   buffer gave 2.494 ns.

Figures at the tree stage, on the same placement of revision B, from the project's skew script on
the flow's estimates at slow:

=================================== ============ ============== ==============
Figure                              2.1 layout   B, gates as    B, gates' own
                                                 at 2.1         tree
=================================== ============ ============== ==============
Insertion at slow (ns)              2.840        2.640          2.494
Skew at slow, macros included (ns)  0.146        0.237          0.133
Tree builder's levels               12           12             13 (own tree 3)
Deepest sink level (walk)           10           11             12, the
                                                                observation
                                                                flops at 7
Tree buffers (walk)                 1068         1065           1138
=================================== ============ ============== ==============

The aims of 2.4 ns and 10 levels are missed at the tree stage. Revision B's tree reaches 2.446 ns
even with no observation points at all, so moving the gates alone can't reach 2.4 ns, and it
recovers about 0.15 of the 0.19 ns. The level count of the core tree, now without any observation
sink, is 13 on this placement, mostly from chains of single-load balancing buffers.

On the final layout with the bank channel's cap (the release layout), the skew script on
sign-off's extraction reads 1.990 ns of insertion and 0.250 ns of skew at slow (0.856 and 0.115 ns
at fast), against 2.874 and 0.243 ns at release 2.2, so both aims are met there. The walk of that
layout's tree stage::

    Deepest ungated sink: level 9, latest ungated arrival 1.940 ns (slow, scan shift, no derates)
      flops behind u_core.u_disc.u_clock_gate.u_gate            914  11        1.843-1.920
      observation flops ring0                                    27  7         2.260-2.266

The builder counts 12 levels, and the flops behind two of the functional clock gates are at level
11, so the level aim stays missed. The observation flops now hang above the ungated depth, and in
the scan modes they are clocked 0.2 to 0.4 ns after their neighbours at slow; sign-off's hold at
fast in both scan modes is +0.099 ns over every path, the chain hops into and out of the
observation flops among them (run record "Release 3.0").

What was not checked in these trials: sign-off's extraction, scan simulation and equivalence ran
only in the release runs. Hold at global route read -0.354 ns on one path of the gates' tree
build, from the estimate of one 40 um leaf net, which routed and extracted to +0.087 ns.
