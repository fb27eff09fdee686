Trial synthesis: choice of NUM_CHANNELS
=======================================

The plan expects about 30,000 standard cells at 64 channels and allows 48 to 72 once the trial
synthesis gives the area. We synthesized the whole chip (pads, core and macros as black boxes) at
the slow corner with the project's synthesis script at three settings, with the same RTL
(commit 1752412) and constraints.

============ ======== ========= ================ ============= ==============================
Channels     Cells    Registers Area (um2, all)  Ring macros   Estimated slack at 7.519 ns
============ ======== ========= ================ ============= ==============================
48           37,134   5,432     2,519,474        6             -0.33 ns
64           39,186   5,858     2,740,904        8             -0.55 ns
72           40,445   6,149     2,858,118        9             -0.82 ns
============ ======== ========= ================ ============= ==============================

The counts include the 64 pad cells and the macros. Each channel costs about 130 cells (its
write pointer, pending bit, queue entry and code phase) and the FFT engine alone is about
16,400 cells, so no legal setting reaches 30,000. The FFT datapath is larger than the plan
assumed, mainly the eight 16 x 16 multipliers of the two lanes (about 5,400 cells per lane).

We chose 48 channels, the setting nearest 30,000 cells. It keeps six ring macros (three facing
pairs), so the chip has 11 SRAMs. A channel update still takes 548 cycles, so an epoch of 48
channels keeps the engine busy for 26,300 of its 132,990 cycles.

Not done here: placement at 48 channels (the next run), and any measure of the cost of a larger
engine against the cell budget.
