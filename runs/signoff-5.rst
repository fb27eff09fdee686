Sign-off 5: spare cells and one Liberty
=======================================

Sign-off 5 ran on the first layout with the spare-cell groups, timed in every stage with the
Liberty that sign-off reads (the platform's standard-cell copy, and each memory's view from the
platform where it has one). Two starts before it decided two fixes.

First start (layout of a538199)
-------------------------------

The spare groups' tie cells had the names of their nets, which Verilog does not allow, so every
check that reads the netlist stopped::

    ERROR gatesim   final/build: yosys exited with 1: ... Cannot add cell `\spare_0_0_tie0' because
                    a signal with the same name was already created
    FAIL  constrained  registers: 180 registers are clocked in no mode: spare_0_0_flop_a/CLK, ...

The second line had its own cause. The script tied only pins of signal type to the tie cells, and a
flop's CLK is of clock type, so the 180 spare flops had open clock pins. Since ec5aa17 the nets are
named ``spare_C_R_lowN`` and every input, clock pins included, is tied low. Sign-off then sees each
spare flop's clock as a constant. The run was stopped there.

Sign-off 5 (layout of ec5aa17)
------------------------------

Verdict FAIL on two checks. Every other check passed, crossings 22 of 22, LVS 26 of 26, DRC 0
markers::

    FAIL  antenna  nets: 1 nets break an antenna rule: net6248 on Metal2 at
                   u_core.u_fft.g_bank[2].u_bank.u_macro/A_ADDR[3] (ratio 212.82, at most 200.00)
    FAIL  record   setup_slack_ns: 0.70208, recorded as 1.0512 (within 0.15), and three more

The flow's own antenna check had passed that net. The memories' LEF gives each input's gate area on
Metal3 (``ANTENNAGATEAREA 0.20085 LAYER Metal3``), where the macro's wiring reaches the gate, and
the router's checker therefore leaves the Metal2 wire below the pin out. Sign-off's checker counts
it. The layout stages now read a run-time copy of the memory LEFs without that layer (765b15a), so
the router's repair sees the Metal2 ratio as sign-off does. The rebuilt layout has no antenna
violation by sign-off's checker.

The record check compares with the release 1.0 figures, and the new release records its own.

=========================== ===================== =====================
Figure                      Release 1.0           Sign-off 5
=========================== ===================== =====================
Setup, slow, func and mbist +1.051 ns             +0.702 ns
Setup, slow, scan modes     +21.33 ns             +20.46 ns
Hold, slow / fast           +0.322 / +0.066 ns    +0.276 / +0.110 ns
Cell area                   743,596 um2           769,060 um2
Signal wire                 2.89 m                3.07 m
Power-virus power           163.5 mW              165.0 mW
=========================== ===================== =====================

Setup fell by 0.35 ns because the flow now repairs against the Liberty that sign-off reads. Before,
it timed with the kit's newer Liberty, which reads the same paths about 0.3 ns slower, so its
repairs left that much margin at sign-off. The spare groups add 1,020 cells and
about 10,000 um2.
