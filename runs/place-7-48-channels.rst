Placement 7: the floorplan at 48 channels
=========================================

With 48 channels the ring holds six macros in three facing pairs, and the macro script stopped on
its fixed count of eight. The ring macros are now found by their instance names, in index order,
and the script takes whatever even number it finds. The ring column, its pair pitch and the least
core height follow from that count (1,056 um of column for three pairs, against 1,415 um for four),
so the old floor of 2,110 um no longer applies and the height comes from the area alone.

The core is sized by the plan's formula from the new synthesis, with every flop counted at the area
of its scan twin::

    cells 655,479 um2, macros 1,037,330 um2 (7 x 93,181 + 4 x 96,267)
    core area = (655,479 + 1,037,330) / (0.52 x 15/16) = 3.47 mm2
    core 1,749.1 x 1,988.3 um, die 2,489.3 x 2,729.2 um (1.096:1)
    keep-out 466.2 um square at (1,652.6, 1,890.0)

The width is still set by the ring column beside the loop macro (80 + 784.5 + 100 + 784.5 um), not
by the 1.2:1 shape, which would give 1,701 um.

The new placement stitched the scan chains through neighbouring link and SPI flops, which share no
functional path. Those scan data pins were timed between two asynchronous clocks at their closest
edges (STA-1010) and missed setup by 2.2 ns once the tree was built::

    Startpoint: u_core.u_in_fifo.entry[7][42]$_DFFE_PP_ (link_clk)
    Endpoint:   u_core.u_spi_slave.req_wdata[6]$_DFFE_PP0P_ (spi_clk)
                                        -2.225   slack (VIOLATED)

The crossing constraints now give the link and SPI pair the same one-period bound and no hold check
as the other crossings, with the reason written beside it.

The delay cells were freed for hold repair (latches stay barred), and the repairs now see the slow
and the fast corner together.

============================== ============== ==============
Figure                         Run 6 (64 ch.) Run 7 (48 ch.)
============================== ============== ==============
Ring macros                    8              6
Cells after placement          48,907         46,576
Standard-cell area (um2)       771,795        736,839
Utilization (plan's)           54.5%          54.4%
Setup WNS, func, slow (ns)     +1.030         -0.004
Die (um)                       2,489 x 2,854  2,489 x 2,729
============================== ============== ==============

The floorplan check passes on the placed layout (8 chains of 708 or 709 flops, 11 macros, no cell,
row or wire in the keep-out). Placement timing is with ideal clocks; the tree and the repairs
behind it are in the route records.
