Placement 2: slew at the Liberty limit
======================================

The SDC-wide slew limit of 1 ns failed at every output pad (2.1 ns at 16 mA and 7.2 ns at 4 mA into
the 5 pF board load), so it gave way to the kit's own limits and a port limit of 8 ns. With that and
the scan entries fixed, 182 endpoints failed, 133 of them in the discriminator, at -2.30 ns. The worst path runs from the engine's squared-magnitude bins into the peak search::

    u_core.u_fft.sq_bin1[0]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)   cap 0.223  slew 1.407  delay 1.159
    _50088_/Y (sg13g2_a22oi_1)                                  cap 0.131  slew 1.703  delay 1.548
    u_core.u_disc.pair_first[2]$_DFFE_PP1P_/D                              slack -2.301

The design repair only held each net to the cells' own slew limit of 2.5 ns, so long nets kept
edges of 1.4 to 1.7 ns that cost over a nanosecond per path. The repair now keeps 60% of every
slew limit in hand (about 1 ns on cells).

========================= ========== =========
Figure                    Before     After
========================= ========== =========
WNS, func (ns)            -2.301     -1.172
TNS, func (ns)            -53.613    -1.834
Failing endpoints         182        2
========================= ========== =========

The margin is a setting of the flow's repair, not of the SDC, so sign-off still sees the kit's
limits.
