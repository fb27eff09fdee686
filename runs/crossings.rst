Crossings 1 and 2: the full crossing list
=========================================

Sign-off's crossings check had only the two reset pins listed. We listed every crossing of the
design in the sign-off configuration and added the same list as a table to the design specification
(section "Crossings" under "Clocks, resets and modes"). Both runs read the final netlist of the
flow's build folder at commit e3cf540, with ``signoff run signoff/fll_chip.toml --only crossings``.

Crossings 1, with the old list (it fails, and its row in the pending list shows it as open)::

    OPEN  crossings    3 of 7 items passed, 16 s
      fail unlisted/func: 4150 crossings with no [[crossing]] entry: u_core.u_in_fifo.entry[7][9] (link_clk)
           to u_core.u_intake.s1_q[9] (core_clk), u_core.u_in_fifo.rd_gray[3] (core_clk) to ...
      fail unlisted/scan_capture: 4237 crossings with no [[crossing]] entry: link_rst_n (asynchronous) to ...
      fail reset/rst_n: rst_n reaches u_core.u_spi_regs.u_cp_gate.u_gate.GATE, which is no flip-flop, ...

Crossings 2, with the full list::

    OPEN  crossings    20 of 22 items passed, 17 s
      fail unlisted/func: 4226 crossings with no [[crossing]] entry: rst_n (asynchronous) to
           u_core.u_out_fifo.wr_gray_seen[2] (link_clk), rst_n (asynchronous) to u_core.u_spi_regs.updates[9]
           (core_clk), rst_n (asynchronous) to u_core.u_spi_slave.u_core_sync.u_stage2 (spi_clk)
      fail unlisted/mbist: the same 4226
      note: listed with a reason, and not verified: other/rst_n, other/spi_cs_n,
            other/u_core.u_spi_regs.request_released

======================================= ============ ============
Item                                    Crossings 1  Crossings 2
======================================= ============ ============
Items passed                            3 of 7       20 of 22
Unlisted crossings, func and mbist      4150 each    4226 each
Unlisted crossings, scan_capture        4237         0
Listed entries failing                  1 (reset)    0
======================================= ============ ============

The 4226 crossings left all start at ``rst_n``: 3973 go into the core domain, 173 into the link
domain and 80 into the SPI domain, nearly all of them at a reset pin. The RTL selects each bypassed
reset with a ``?:`` on ``test_mode``. Synthesis built these selects with a redundant term of
``rst_n`` and the other input (the consensus term, which holds the output steady while
``test_mode`` changes). Case analysis of ``test_mode`` = 0 can't cut that term, so the raw reset
still reaches every register behind it. These are the gates in the final netlist:

=================== ===================================== =================================
Gate                Term                                  Select in the RTL
=================== ===================================== =================================
``_33136_`` (a21o)  ``rst_n`` and the core ``u_stage2``   ``u_core_reset_sync``
``_33139_`` (a21o)  ``rst_n`` and the link ``u_stage2``   ``u_link_reset_sync``
``_33141_`` (a21o)  ``rst_n`` and ``link_rst_n``          ``link_reset_in`` in ``fll_core``
``_33162_`` (o21ai) ``rst_n`` or ``spi_cs_n``             ``spi_rst_n`` in ``fll_core``
``_33368_`` (a21oi) ``rst_n`` and ``request_released``    ``req_rst_n`` in ``spi_regs``
=================== ===================================== =================================

The term never changes the output while ``test_mode`` is low, so the function is safe. But the check
judges structure, and the design fails it. The fix is in the RTL and was not made here, because the
RTL is frozen. Each select should be a kit mux cell in a wrapper, as ``clock_mux`` does for the
test clocks, so that synthesis keeps it whole and case analysis cuts ``rst_n``.

Not checked: the scan_shift mode, which sign-off does not search, and the three rows of scheme
"other" (the resets in the scan modes, ``spi_cs_n`` and the clear of the held SPI request), which
sign-off takes on their reason. Gray coding and the stability of held data are left to the bench.

The constraints also lost the line that sourced sign-off's SDC helper, whose procedures they never
used. A synthesis without it, and without the helper's read folder, into a separate build folder gave
a netlist identical to the flow's (37,695 cells). The early checks on ``global.def`` still pass::

    PASS  exceptions   3 of 3 items passed
    PASS  constrained  33 of 33 items passed
    PASS  sdc          40 of 40 items passed
    SIGNOFF PARTIAL fll_chip (not signed off): 4 passed; not applicable: placement
