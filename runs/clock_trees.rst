Clock trees
===========

The clock stage builds one tree below each domain's root mux and pads the scan clock's branch to each mux. This
record covers the tries that led there, from the reset-tree database of the first layout (commit 657f89b and
earlier), and the trees of the layout at commit 061d6ee. Arrivals are late arrivals of the rising edge at every
register and SRAM clock pin, 5% derate included; skew is the last less the first.

The tree builder of the layout tool
-----------------------------------

We first ran the tool's own tree builder on all four functional clocks, with clusters of at most 8 (the fan-out
limit) and a bound on skew. Each try below rebuilt the trees from the same database; the figures are clk_core at the
slow corner, on placement estimates.

==========================================================  ==========  =========  =======
try                                                         first ns    last ns    skew ns
==========================================================  ==========  =========  =======
clusters of 8, skew bound 0.4 ns                                 1.755      2.760    1.005
as above, slew at the registers 0.2 ns                           2.091      3.412    1.321
as above, then the tool's tree repair, ten rounds                1.768      2.760    0.992
clusters of 8 within 60 um                                       1.944      2.909    0.965
150 um between tree cells at most                                2.913      4.369    1.456
one net at a time, gated nets first                              2.171      3.009    0.838
==========================================================  ==========  =========  =======

Every try reported its own bound as met while the registers lay a nanosecond apart. The gated tree of clk_core
(4,563 registers and the eight SRAMs) was itself 1 ns wide, slow in the dense search engine and fast elsewhere, and
the dump registers behind the second level of clock gates came last. hclk, with no gates, still spread 0.5 ns.

The flow's own trees
--------------------

The clock stage now builds each tree by place: loads are cut into groups of at most 8 along the longer side, each
group gets a buffer at its middle, and so on up to one buffer (``buf_8`` at the leaves, ``buf_16`` above, a
``buf_16`` at each clock port). Trees are built from the bottom of the gate hierarchy up, and a clock gate joins its
parent's tree three levels above the depth of its own tree, since a ``slgcp_1`` takes as long as about three
buffers (0.3 ns for the root gate, 0.65 ns for a dump gate, at the slow corner). Then the timer's arrivals decide the
padding: top down, a pin whose whole subtree is earlier than the domain's latest sink by a pad buffer's time gets
``buf_4`` buffers in series in front of it, a little short of the target, round by round.

The first version padded with ``buf_1`` and counted 0.1 ns for each. In front of a ``buf_16`` input a ``buf_1``
takes 0.2 to 0.3 ns, so each round overshot and raised the target of the next, and clk_core's last register went from
3.9 to 7.3 ns in eight rounds. With ``buf_4`` pads, 0.15 ns counted for each and the target held at the first
round's latest sink, the rounds converge in four to seven. A leaf group spans at most 80 um across plus up,
because wider leaves where registers are sparse (the start queue) gave edges of 0.20 ns at the typical corner, where
sign-off allows 0.15.

Balancing again on the global routes
------------------------------------

On the layout of commit d63b88d the routed clk_core came out with 0.48 ns of skew, against 0.30 ns on placement
estimates. A one-bit change of the RTL (a reset value in ``ahb_regs``) moved the placement, and the same flow then
gave 0.68 ns: the 288 dump registers of one search bin, behind their compact tree, came 0.4 ns early of the rest
once routed. The estimates from placement do not see that the long upper levels of the main tree route slower than
they expect. The global route stage now pads each domain once more, in two rounds, on the global routes'
parasitics, and routes the pads in before any repair. A try that padded on the extracted wires in the routed ECO
instead brought the skew to 0.52 ns but the last register to 3.14 ns, and left antenna faults after the incremental
route, so it was taken out.

Figures
-------

From the final stage of the layout at commit 061d6ee, on extracted parasitics with each corner's capacitance
scaling:

=========  ===========  =========  =========  =========  ========
clock      corner       sinks      first ns   last ns    skew ns
=========  ===========  =========  =========  =========  ========
clk_core   slow         5,964      2.834      3.200      0.366
clk_core   fast         5,964      1.163      1.299      0.135
clk_fe     slow         556        1.259      1.454      0.195
hclk       slow         1,785      1.585      1.816      0.231
clk_ncr    slow         421        1.241      1.471      0.230
clk_scan   slow, shift  8,726      2.928      3.294      0.366
clk_scan   fast, shift  8,726      1.202      1.390      0.188
=========  ===========  =========  =========  =========  ========

Every domain meets the 0.6 ns skew target with room. clk_core's insertion of 3.20 ns at the slow corner misses the
2.7 ns target. Its latest registers sit behind two clock gates in series (the root gate and a dump gate) and seven
buffer levels, and padding brings the rest up to them. At the fast corner every domain is under 1.3 ns.

Not done: a tree on inverters, a second clock gate for the dump branches, or sizing the dump gates' subtrees for
delay instead of padding the rest, any of which might bring clk_core under 2.7 ns.

The record "clk_core insertion delay" found the real cause later: the legalizer had kept the tree's cells out of
the unit areas, far from their loads. With that mended, clk_core reaches 2.42 ns without any of these changes.
