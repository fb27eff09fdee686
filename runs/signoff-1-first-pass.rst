Sign-off 1: the first full pass on the routed GDS
=================================================

The whole sign-off ran once on the first routed layout (route 1 and its ECO, GDS merged, sealed and
filled), in all four modes and at the slow, typical and fast corners, with the kit's extra DRC rules
left out (``[decks] extra_rules = false``, over 10,000 cells). The layout was read from a database
that OpenROAD wrote from the routed DEF, because sign-off's DEF path does not load the pad and
bond-pad LEFs. The export is now the flow step ``flow/export_openroad.tcl``.

Verdict: FAIL. 13 checks passed: lock, design, size, bench, coverage, mutants, placement, grid,
macros, corners, constrained, exceptions, goals. Excerpts of the failing items::

    ERROR rtl  yosys: Cannot add cell `\scan_en_tree0_0' because a signal with the same name was already created
    FAIL  routing      3 of 20 items passed  (Metal_Spacing/Metal3: 5711, Short/Metal2: 3950, ...)
    FAIL  antenna      172 nets break an antenna rule: ... (ratio 239.26, at most 200.00)
    FAIL  slack        setup/func/slow_1p08V_125C: -0.60144 ns, u_core.u_ring.g_macro[1].read_d3 to u_core.u_fft.u_lane0.diff_im_a[15]
    FAIL  slack        hold/scan_shift/fast_1p32V_m40C: -0.10091 ns, in_data[11] to u_core.u_link_rx.beat_data[11]
    FAIL  clocks       slew/func/typ_1p20V_25C: 326.49 ps (at most 150); 1661 of 5666 pins over
    FAIL  electrical   slew/func/slow_1p08V_125C: u_pad_scan_en/p2c 1.473 ns (at most 1.2)
    FAIL  sdc          input_delay/func: in_data[*]: [4.148, 13.15] ns against the pin edge (min at most 2, max at least 11)
    FAIL  drc          M2.b 4212, M3.b 4656, M4.b 3178, M5.b 2292; AFil.g, GFil.g, M1.j, M2.j global density under 35%
    FAIL  lvs          119 shorts; wires touching pad-cell Metal1 along the north pad row

=============================== ========================= ================================
Figure (sign-off)               First pass                Cause and next fix
=============================== ========================= ================================
Synthesized cells               37,516 (36,088 logic)     within 1.5 x the planned 30,000
Die / core area (um2)           6,793,643 / 3,477,740
Utilisation (whole core)        52.4%                     54.4% by the plan's definition
Router violations               30,381 (checker)          global route had 24,587 short edges
Setup, func, slow               -0.60 ns                  ring read mux unregistered: fixed in RTL
Clock latency / skew            2.60 / 0.68 ns            gated branches, slow leaves
Mutants, all / control          90% / 90%                 pass
=============================== ========================= ================================

Diagnosis. Most failures trace to three causes. The global route allowed congestion with layer
adjustments far below what Metal2 and Metal3 can deliver in the cell rows, so detailed routing could
not close, and routing, drc, lvs and antenna follow from that. One name served a scan-enable buffer
and its net, so no tool could read the final netlist, and every check that simulates or proves it
stopped (gatesim, equiv, rtl, structure, crossings, power, ir). The port budgets were written from
the clock's mean arrival at the registers, but at pads sign-off counts them from the clock pin.

What followed (routes 2 and 3, see "Routes 2 and 3: congestion, scan order and a clean detailed
route"): realistic layer adjustments with no congestion allowed, scan chains by band, a distinct
scan-enable tree with a buffer at the pad, the ring read registered twice in the RTL, and the port
delays counted from the clock pins. Route 3 routed with 0 router and 0 antenna violations by the
flow's own checks. Sign-off has not been run on route 3; the density rules of the fill, the
clock-pin slew behind the clock gates and hold in the scan modes are still open from this pass.
