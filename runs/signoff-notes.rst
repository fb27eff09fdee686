Sign-off notes on the spare-cell layout
=======================================

This record takes the sign-off run of the layout built at commit ec5aa17 (the spare-cell groups,
with tie nets named apart from their tie cells) and goes through every note that it printed. A
note says what a check left out or estimated. For each we name what does cover it and the run that
shows it, and we list as open what nothing covers. The run printed 32 notes, of which three are
printed by two checks each, so 29 texts follow.

The run was ``signoff run signoff/fll_chip.toml -j 8 -D flow=build/s1 --out build/signoff/s1`` on
``build/s1`` (``final.def``, ``final.v``, ``final.gds`` of ec5aa17). Its verdict::

    SIGNOFF FAIL fll_chip (not signed off): 29 passed; failed: antenna, record; not applicable: frozen, levels, faults

A first start of the same run, on the layout of a538199, could not read the routed netlist, because
the tie cell ``spare_0_0_tie0`` and its net had the same name. The rtl, structure, crossings,
equiv, power and ir checks ended in an error there and printed none of their notes. ec5aa17 renamed
the tie nets, and everything below comes from the second run.

Runs behind this record
-----------------------

All of these read the layout of ec5aa17 and ran on 4 threads or fewer.

.. list-table::
   :header-rows: 1
   :widths: 40 32 28

   * - Run
     - What it read
     - Result
   * - Sign-off, whole
     - ``build/s1``
     - FAIL (antenna, record)
   * - Equivalence step 1, RTL to synthesis
     - ``synth.v`` (the same as at a538199)
     - equivalent, 8.4 s
   * - Equivalence step 2, synthesis to the routed netlist
     - ``build/s1/final.v``
     - equivalent, 0.8 s
   * - Step 2 with one AND made an OR
     - a copy of ``final.v``
     - not equivalent
   * - Pad antenna check (``make pad-antenna``)
     - sign-off's ``layout/final.def``
     - PASS, margin 2.06x
   * - Pad antenna check on a long wire and on a tiny gate area
     - a spoiled copy, a stated gate area
     - FAIL, as it must
   * - Bench with the checks inside the chip
     - RTL, runs ``test_mode``, ``reset_core``, ``reset_spi`` and ``spi``
     - BENCH PASS in each
   * - Netlist scan shift (``make own-scan``)
     - ``build/s1/final.v``
     - PASS, 8 of 8 chains

Step 2 ran as ``make equivalence-layout BUILD=build/s1 -o build/s1/synth.v
EQ_NETLIST=build/s1/final.v EQ_LAYOUT_DIR=build/equivalence-final``. The equivalence checker's own
lines of these runs are kept with the tool files.


1. Compare points left to random cycles
---------------------------------------

The note of the rtl check::

    note: not a full proof: 580 of 20624 compare points rest on 20000 random cycles (u_core.u_disc.u_cordic.x[19], u_core.u_disc.u_squarer.high_high[10], u_core.u_disc.u_squarer.high_high[11] and 577 more)

The previous release run left 589 points to simulation. On this layout there are 580, all of them
registers whose next state the rtl check left undecided (``build/signoff/s1/rtl/points.txt``).
Nearly all sit behind multipliers and squarers:

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Registers
     - Points
   * - FFT lanes, products ``p0_low`` to ``p3_high`` of both lanes
     - 328
   * - FFT crossbar, write data ``g_write[0]`` to ``g_write[3]``
     - 93
   * - FFT squares ``sq_mag0`` to ``sq_mag3``
     - 76
   * - Loop product halves ``high_part`` and ``low_part``
     - 42
   * - Discriminator squarer ``high_high``, ``high_low`` and ``low_low``
     - 24
   * - Intake ``slot_start[5:0]``, ``slot_channel[5:0]`` and ``cnt_coalesced``
     - 13
   * - FFT ``read_select_s2``
     - 3
   * - CORDIC ``x[19]``
     - 1

The project's equivalence chain has two steps. Step 1 proves the synthesized netlist against the
RTL from a reset, with registers free, at the 18 outputs and the 3,250 pins of the 11 macros and
44 signal pads. It left no point open and none undecided. It does not compare registers one by one,
and it takes an x of the RTL as any value. Step 2 proves a layout netlist against the synthesized
one register by register, with every pin of the 5,805 registers compared and scan held off. CI runs
it on the netlist after global placement only, so the chain did not reach the routed netlist until
now.

On ``build/s1/final.v`` step 2 passed unchanged. It paired all 5,805 registers of synthesis. The
routed netlist holds 240 more, the three flops and the clock gate of each of the 60 spare groups,
which drive nothing and stay unpaired, and it let off the three antenna cells, which only load a
net. Nothing had to be told to the checker about the spare cells. The same step on a copy in which
the first two-input AND on the loop's product was made an OR found 21 differing points
(``u_core.u_loop.rate_new[11]`` first) and named the changed gate.

What the chain proves for the 580 points:

.. list-table::
   :header-rows: 1
   :widths: 26 8 26 40

   * - Points
     - Count
     - Routed netlist to synthesis
     - Synthesis to RTL
   * - Arithmetic of the FFT, the loop and the discriminator
     - 567
     - proved, register by register (step 2)
     - proved where it shows, at every output and macro or pad pin after a reset (step 1)
   * - Intake ``slot_start``, ``slot_channel``, ``cnt_coalesced``
     - 13
     - proved (step 2)
     - as above, but only with the RTL's x taken as any value, because these registers load from
       the channel tables read past channel 47

So none of the 580 rests on simulation alone for what the chip shows at its pins and at its
memories. Each register's own next state against the RTL, one by one, still rests on sign-off's
64 random runs of 20,000 cycles for all 580 points. A run of step 1 with the x required to match
proved 25,352 of its 26,480 goals, so the proof needs the don't-care, as the run record
"Equivalence of the CI netlist" found. The checker names the goals left by the reference's own
register names, which we did not map onto the 580.

The equiv and rtl checks each print::

    note: compared only with scan_en = 0, test_mode = 0

Our two steps hold the same inputs at 0. Test mode is covered by simulation only: the bench's
``test_mode`` run passes on the RTL and, in sign-off's gatesim, on the routed netlist from four
starting states, and our scan shift run on ``build/s1/final.v`` shifted all 8 chains of 725 flops
(1,466 shifts at 40 ns, no wrong bit). Scan capture beyond the one frame of the ``test_mode`` run
is neither proved nor simulated on the netlist. **Open.**


2. Antennas at the pads
-----------------------

The note of the antenna check::

    note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of bondpad_70x70, sg13g2_IOPadOut16mA, sg13g2_IOPadOut4mA

``signoff/own/pad_antenna.py`` checks these nets itself. It takes every net that reaches a
core-side input of an output pad cell (``c2p``) or a bond pad, and sums the metal and via area on
each layer: the routed wires and vias of the final DEF, the LEF pin shapes of the standard cells on
the net, and the metal behind the pin inside the pad cell and the bond pad, extracted from the
kit's GDS of those cells. The gate area behind each pad pin comes from the kit's netlist of the pad
cells (``sg13g2_io.cdl``), and the extraction of the kit's layout must find the same gate area, or
the check stops. Each net is held to the cumulative ratios of section 7.1 "Antenna Rules" of the
SG13G2 Layout Rules (Rev. 0.4), read from the kit's rule values, as the kit's antenna deck counts
them: the whole net, Metal1 upwards.

.. list-table::
   :header-rows: 1
   :widths: 24 46 12 18

   * - Pad pin
     - Gates counted (W/L in um)
     - Area (um2)
     - Rules
   * - ``c2p`` of ``sg13g2_IOPadOut16mA`` and ``sg13g2_IOPadOut4mA``
     - in each of the two level shifters behind ``c2p``: lv nMOS 2.75/0.13, lv pMOS 4.75/0.13 and
       hv nMOS 1.9/0.45
     - 3.660
     - Ant.b 200, Ant.d 20
   * - ``pad`` of ``sg13g2_IOPadIn``
     - the input inverter of the level shifter, hv pMOS 4.65/0.45 and hv nMOS 2.65/0.45, behind the
       587 ohm poly resistor
     - 3.285
     - Ant.e 20000, Ant.f 500, Ant.g
   * - ``pad`` of the output pads
     - none: only clamp drains and the ESD diodes reach the pad
     - 0
     - no ratio

A ``c2p`` node has no diode in the pad cell, and the drain of the core cell that drives it is given
no credit, so it is held to the limits without a diode. The pad of an input pad carries the two
ESD diodes (140 um2) and the diodes of the secondary protection (5.2 um2), which makes Ant.e, Ant.f
and Ant.g the rules there. Gates of core cells on the same net are not counted, since they could
only lower a ratio.

Results on sign-off's ``layout/final.def``:

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 16 12

   * - Nets
     - Count
     - Worst
     - Ratio
     - Margin
   * - ``c2p`` of the output pads
     - 18
     - ``net3505`` (``out_valid``), 202 um2 of metal
     - 55.2 of 200
     - 3.62x
   * - Bond pads of the input pads
     - 26
     - all alike (``clk`` first), 31,816 um2 of metal
     - 9,685 of 20,000
     - 2.06x
   * - Bond pads of the output pads
     - 18
     - no gate behind the pad
     -
     -
   * - Bond pads of the supply pads
     - 20
     - not judged
     -
     -

The worst net overall is a bond pad of an input pad, at 2.06 times below its limit, and nearly all
of its metal is the bond pad itself (29,400 um2 over six layers). The worst ``c2p`` net keeps 3.62
times, and 60 um2 of its metal lies inside the pad cell. The check passes.

``make pad-antenna-bad`` runs it twice on bad inputs. A copy of the DEF in which the ``c2p`` net
of ``u_pad_out_data_0`` (``net6556``) runs 2 mm along Metal3 and 2 mm along Metal4 failed with
``MISS: net6556 (core-side input): Ant.b cumulative through TopMetal2 is 239.0, over 200``. A gate
area stated as 0.01 um2 for ``sg13g2_IOPadOut16mA/c2p`` failed 17 nets. A DEF with an unknown via
on a pad net stopped with ``Pad antenna: FAIL (input not read)``.

No net misses, so no fix is needed. Should a ``c2p`` net grow long, a buffer or an antenna diode
placed beside the pad's ``c2p`` pin keeps the wire that the pad's gates see short.

Open: the 20 bond pads of the supply pads sit on VDD, VSS, IOVDD and IOVSS, which neither sign-off's
antenna check nor ours judges.


3. Crossings taken on their reason
----------------------------------

The note of the crossings check::

    note: listed with a reason, and not verified: other/rst_n, other/spi_cs_n, other/u_core.u_spi_regs.request_released

``other/rst_n`` (scan modes): in test mode ``rst_n`` clears every flop directly through the reset
muxes, which deselect ``link_rst_n``. The bench's ``test_mode`` run holds ``link_rst_n`` low and
``spi_cs_n`` high throughout, and the chip still takes an SPI write and returns a correct result
frame. It passes on the RTL and, in sign-off's gatesim, on the routed netlist. Our run of the bench
with the checks inside the chip adds the check that the core and link resets equal ``rst_n`` in
test mode at both synchronizer bypasses (``test_mode``: BENCH PASS, 2 reset releases checked).
The other half of the reason, that the tester changes ``rst_n`` only between patterns with the test
clock stopped, is a rule for the test program. No run checks it, and the integration notes do not
give it yet. **Open.**

``other/spi_cs_n``: ``spi_cs_n`` high clears the SPI shift logic directly while ``spi_sclk`` is
stopped. The bench's ``reset_spi`` run cuts five transfers with ``spi_cs_n`` after 1 to 39 edges,
requires the KP write cut after 31 edges not to be performed and the next transfer to be right,
and passes on the RTL and the routed netlist. The ``spi`` run passes too. The release is timed as
recovery against ``spi_clk`` in sign-off's slack check, which passes in every mode and corner with
recovery checks on. That ``spi_sclk`` stops while ``spi_cs_n`` is high is a rule for the host, and
the integration notes give it (section "Clocks"). Covered.

``other/u_core.u_spi_regs.request_released``: the held SPI request is cleared only while
``spi_cs_n`` also holds the shift logic in reset. In ``spi_slave`` the clear is the OR of the two
resets. Sign-off's rtl check proves the resets and sets of all 5,800 registers of the routed
netlist equal to the RTL's, and step 2 proves every pin of them, clears included, equal to
synthesis. The
bench's ``reset_core`` run asserts a core reset between transfers, requires a read during it to
return 0 with flag 1 and a write to be lost, and a read of KP in the first cycle after the release
to return 0x0040 with flag 0. It passes on the RTL, on the routed netlist and in our run with the
checks inside the chip. No run asserts a core reset during a transfer, when the held request must
stay put. **Open** for that case.


4. The other notes
------------------

The remaining notes, word for word, with what covers each.

The structure and crossings checks each print::

    note: no Liberty, so the pins' directions and clocks are unknown: bondpad_70x70

The bond pad is one pin of metal. The pad antenna check extracted its kit layout: six metal layers,
the vias between them and the passivation opening, with no device. Covered.

The note of the crossings check::

    note: mode scan_shift only shifts scan chains, and was not searched

In shift every flop runs on ``clk``. Our scan shift run on ``build/s1/final.v`` passed, and
sign-off's slack check timed scan_shift at every corner. Covered.

The note of the crossings check::

    note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it

The interface specification (section "Clocks") has ``in_data`` and ``in_valid`` change 2 ns to
11 ns after a rising edge of ``link_clk``, and ``spi_mosi`` at most 40 ns after a rising edge of
``spi_sclk``, and the slack check times each against that budget.
``rst_n``, ``link_rst_n`` and ``spi_cs_n`` have entries. Covered.

The note of the crossings check::

    note: structure only: Gray coding, pulse widths and the data's stability are left to the bench

The bench's runs move data through both FIFOs and the SPI handshake in every run and compare every
result at the pins, on the RTL and the routed netlist. Nothing checks Gray coding or the hold of
qualified data directly. **Open.**

The notes of the mutants check::

    note: all: set aside by rule, without proof, and redrawn: 10. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    note: survivor 15 (all): rtl/sync_cell.v:11: u_core.u_fft.g_bank[0].u_bank.clk inverted at pin CLK of u_core.u_in_fifo.g_sync[2].u_wr_to_rd.u_stage1
    note: survivor 25 (all): rtl/clock_gate.v:9: u_core.u_disc.u_clock_gate.enable stuck at 1 at pin GATE of u_core.u_disc.u_clock_gate.u_gate
    note: control: set aside by rule, without proof, and redrawn: 104, 106. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    note: survivor 93 (control): rtl/fft_engine.v:536: 's5_valid & (s5_pass == 3'd7)' stuck at 1 in 's5_valid & (s5_pass == 3'd7) & (s5_group == 6'd0)', in the logic of u_core.u_fft.frame_start
    note: survivor 97 (control): rtl/mbist.v:94: bit 0 of a constant inverted in 'if (bist_start && start_ok) begin', in the logic of u_core.u_mbist.element

The four survivors are answered in the run record "Mutants and coverage on the RTL": 15, 25 and 93
fail the bench with the checks inside the chip, and 97 is proved equal to the original. The three
mutants set aside (10, 104, 106) are judged by nothing. **Open.**

The notes of the frozen, levels and faults checks::

    note: the configuration freezes nothing
    note: no macro is a hardened block with a gds and no netlist
    note: no [[fault]] is listed for this run

Nothing to cover: the checks had nothing to judge.

The note of the routing check::

    note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF

The drc check of the same run ran the kit's 591 KLayout rules on the GDS, with the via enclosure
rules of section 5 of the SG13G2 Layout Rules among them, and found 0 markers. Covered.

The notes of the power check::

    note: activity comes from a run without cell delays, so glitch power is left out
    note: activity is counted from 644166 to 838205 ns of the run's 887498

The window is the power-virus window that the bench's ``workload`` run reports. Glitch power is
estimated by nothing. **Open.**

The notes of the ir check::

    note: the pads' own current is left out
    note: not analysed, since they feed no logic cell or macro: IOVDD, IOVSS
    note: static, with ideal supplies: VDD over its 6 pin shapes on TopMetal2, at pads; VSS over its 6 pin shapes on TopMetal2, at pads

The drop of the core rails is covered by this check (0.772%). The pad ring's supplies, the pads'
current, the package and dynamic drop are analysed by nothing. **Open.**

The drc and lvs checks each print::

    note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist, bondpad_70x70, sg13g2_Corner, sg13g2_Filler1000, sg13g2_Filler10000, sg13g2_Filler200, sg13g2_Filler2000, sg13g2_Filler400, sg13g2_Filler4000, sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss, sg13g2_IOPadIn, sg13g2_IOPadOut16mA, sg13g2_IOPadOut4mA, sg13g2_IOPadVdd, sg13g2_IOPadVss (the kit's)

The kit's memories and pad-ring cells are used as the kit delivers them. No run of ours checks their
insides. **Open.**

The notes of the drc check::

    note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    note: not counted: 813 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The sign-off variant with the extra rules (``make drc-extra-rules``) was started on the same layout,
but it had not ended when this record was written. **Open** until it has. Pad.fR is a recommended
exit length of 7 um (section 6.9 of the SG13G2 Layout Rules), missed where the kit's bond pad abuts
the kit's pad cell. **Open**, as a recommendation that the kit's own cells miss.

The note of the corners check::

    note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

No second extraction of this layout was compared. **Open.**

The note of the electrical check::

    note: 18 listed pad pins face the board: their load is held to their delay tables' range, and their slew is not judged

The output delays and holds at the board's 5 pF are in the slack check (output setup 4.43 ns and
output hold 1.99 ns in the worst corners). The slew at the board is judged by nothing. **Open.**

The note of the constrained check::

    note: timed by set_max_delay alone, with no port budget: link_rst_n, rst_n

Both are asynchronous resets released through two-flop synchronizers. Their crossing entry passes
(``reset/rst_n``, 6 crossings), and our bench run with the checks inside the chip found each
release at the second edge of its clock. Covered.


Failing items
-------------

Two checks failed, on items that are not notes::

    FAIL  antenna      0 of 1 items passed, 54 s
            fail nets: 1 nets break an antenna rule: net6248 on Metal2 at u_core.u_fft.g_bank[2].u_bank.u_macro/A_ADDR[3] (ratio 212.82, at most 200.00); see /var/cache/fll-build/signoff/s1/antenna/antenna.rpt
    FAIL  record       15 of 19 items passed, 0 s
            fail cell_area_um2: 7.6906e+05, recorded as 7.436e+05 (within 1.49e+04)
            fail excepted_endpoints: 19956, recorded as 19672 (within 0.02)
            fail setup_slack_ns: 0.70208, recorded as 1.0512 (within 0.15)
            fail wire_length_um: 3.0708e+06, recorded as 2.8908e+06 (within 5.78e+04)

The first is a bank address net whose Metal2 reaches 212.82 times the macro pin's gate area against
200. A diode beside the macro pin, or a jump to Metal3 close to it, repairs it. The record check
compares this layout's figures with those recorded at the release run. The layout has changed since
(spare cells, and a flow that times with sign-off's Liberty), and four figures moved with it.


Open
----

- Each of the 580 registers' next state against the RTL rests on random cycles. Their behaviour at
  the pins is proved, for 13 of them only with the RTL's x taken as any value.
- Scan capture on the netlist beyond the ``test_mode`` run.
- The 20 bond pads of the supply pads, for antennas.
- The tester's rule for ``rst_n`` in the scan modes, which the integration notes should give.
- A core reset during an SPI transfer.
- Gray coding and the stability of qualified data, checked only through the results at the pins.
- The three mutants set aside, glitch power, the pad ring's supplies and dynamic drop, the insides of
  the kit's cells, the kit's extra DRC rules until their run ends, Pad.fR, the corner scaling of the
  extraction, and the slew at the board.
