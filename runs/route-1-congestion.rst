Route 1 and sign-off 1: the first full pass
===========================================

The tree met its targets (core_clk 2.22 to 2.45 ns of insertion, 0.51 ns of skew at the registers)
and timing after its repairs was met at both corners: setup +0.264 ns at slow, hold +0.125 ns at
slow and +0.101 ns at fast, with 654 hold buffers. Global routing did not close. The die has no
vertical signal layer over a macro (Metal2 and Metal4 are blocked, Metal5 runs across), so every
north-south wire must pass beside the macro rows.

============================================== ===================== ==================
Global route run                               Die over capacity     Worst gcell
============================================== ===================== ==================
Adjustments 0.65 / 0.5 / 0.15                  18%                   2,221% (loop macro)
Routability-driven placement                   18%                   2,121%
Adjustments 0.3 / 0.25 / 0.1                   20%                   2,239%
Pocket north of the loop macro blocked, Metal5
macro straps at 20 um                          13%                   1,745% (bank row)
200 um corridor between the upper banks        15%                   1,196%
Loop macro below the ring column (trial only)  23%                   1,607%
============================================== ===================== ==================

Detailed routing stopped at 92,642 violations (46,251 shorts on Metal5) and the ECO round left
85,209. The routed layout is shown in ``route-1-layout.png``.

The sign-off run on that GDS failed. Besides the open route (routing, lvs, antenna with 172 nets
up to a ratio of 239, parasitics with 812 nets not annotated), two faults of the flow came out:

* The scan-enable tree named each buffer and its net alike (``scan_en_tree0_0``), and the netlist
  reader refused the final netlist, so rtl, structure, crossings, equiv, gatesim, power and ir
  could not run. The stitching now names the net ``scan_en_tree0_0_net``.
* The scan-enable tree is ``dont_touch``, and its nets came out without parasitics. Their routing
  must be checked in the next run.

Timing on the extracted layout: setup -0.601 ns (ring read register into lane 0), removal -1.19 ns
on ``link_rst_n`` into its synchronizer, hold -1.01 ns on ``rst_n`` into ``u_link_reset_to_core``,
typical clock slew 326 ps against 150 ps on 1,661 pins. These rest on the shorted route.

The next run must change the floorplan, not the router settings: the lane strip and the ring
column need north-south channels for their buses, or the core must grow beyond the 52% start.
