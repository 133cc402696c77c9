First floorplan
===============

The floorplan is derived from the synthesized netlist at 8 correlators by ``flow/floorplan.tcl``, and was taken
through placement with ``make ci-flow place``. The figures below are from the run at commit bfd14f9 (41,590 cells,
735,571 um2, with the units kept in place).

Outline
-------

The L's core holds the macros (1,063,341 um2) and the cells at 52%, so it needs 3,459,444 um2. The bounding box is
1.4 times as wide as it is high, with a notch of half its width by half its height at the north-east corner, and a
core margin of 10.08 um (21 sites) by 11.34 um (3 rows) round the die and the notch. Solving for the width, with
the half width on the site grid and the half height on the row grid, gives:

==========================  ===========================
die (bounding box)          2576.64 x 1844.64 um (1.397)
notch                       1288.32 x 922.32 um
L core                      3,469,561 um2
utilization over the L      51.8% at the floorplan
rows (cells alone)          2,289,682 um2
==========================  ===========================

First we tried the L as a polygon die and core. ``initialize_floorplan`` takes the polygon and the rows follow it,
and the front-end pins go onto the notch's edges by ``place_pin`` (``place_pins`` leaves those edges out by
default). But the abstract that ``write_abstract_lef`` writes from it has the bounding box as its size and closes the
notch with obstructions on every layer, Metal1 to TopMetal2, so the channelizer could not be placed there. The die
is therefore the bounding box. Rows stop at the notch's margin, a hard placement blockage covers the notch and its
margin, and routing obstructions cover the notch itself, so that no cell, wire or strap enters it; these
obstructions must be taken off before the block's abstract is written. Utilization is always measured over the L:
sign-off's placement figure counts the whole box and will read about 40%.

Macros
------

Every live pin of a macro is a net that runs along its channel to the open end, and the read data pins each get a
capture register in the channel. With Metal3 and Metal5 running along a channel (4.76 tracks per um), seven tenths
of them given to these nets, and the capture registers' rows at half density, a 2P ring macro (120 live pins, 32 capture
registers) needs 41.9 um and a 1P grid macro (109 and 32) 42.5 um. A channel that two macros share takes the sum.

======================  ===========  =================  ===========  =======================================
macro                   orientation  lower left (um)    pins face    channel
======================  ===========  =================  ===========  =======================================
ring bank 0             R0           592.32, 1610.28    down         shared with bank 1, 82.6 um
ring bank 1             MX           592.32, 1307.88    up           shared with bank 0
ring bank 2             R0           592.32, 1069.74    down         open to the inner corner, 158.8 um
ring bank 3             R0           1428.00, 687.96    down         own, 154.5 um
ring bank 4             R0           1428.00, 313.74    down         shared with bank 5, 82.6 um
ring bank 5             MX           1428.00, 11.34     up           shared with bank 4
grid bank 0             MX           10.08, 226.80      up           shared with grid bank 1, 84.6 um
grid bank 1             R0           10.08, 502.74      down         shared with grid bank 0
======================  ===========  =================  ===========  =======================================

The north arm's three ring macros stand against the notch's west edge and the east arm's three under its south
edge, 150 um east of the inner corner, so the front-end logic has the corner to itself and reaches every ring macro
within about a millimetre. The grid pair stands on the west edge in the middle of the south half. The channels are
still to be checked against congestion at global route.

The capture registers of each macro's read data (found as the registers that its output pins drive) must stay in
the band of rows in front of its pins, as deep as its own channel or half of a shared one. Without that band the
placer drew them towards the read multiplexer, and the SRAM read path picked up six inverters of repair and closed
with 0.32 ns instead of 1.0 ns.

Unit areas
----------

Each unit named below must keep its cells inside its area; other cells may use the areas too. The units are kept
in place in synthesis, so every cell of theirs carries the unit's path.

===========  =====================================  =============================  =====
area         units                                  box (um)                       cells
===========  =====================================  =============================  =====
corner       fe_ingest                              1278, 611 to 1408, 911           849
south_west   search_engine                          447, 191 to 1278, 911          14883
north_west   tracking, decoder_link                 10, 911 to 573, 1833            7930
south_edge   ahb_regs, ncr_timer                    10, 11 to 1408, 191             4251
===========  =====================================  =============================  =====

The first try gave the corner area 250 um west of the inner corner and the search engine the rest, which packed the
search engine's area almost full; the corner area now lies east of the inner corner, under the front-end pins.

Pins
----

The 21 front-end pins (clk_fe, rst_fe_n, fe_*) sit every 4 um along the notch's two inner edges from the inner
corner, on Metal2 on its south edge and Metal3 on its west edge. The decoder pins are on the west edge above the
grid macros, and AHB, clk_core, clk_ncr, their resets and the test ports on the south edge west of the east arm's
macros. Pins that abut the notch's obstructions draw a warning from ``place_pins`` (quoted on the tools page,
section "Pins at the notch"); they are placed as asked.

Power grid
----------

Metal1 rails join vertical TopMetal1 straps (2.2 um every 75.6 um, the block's supply pins) directly, and each
SRAM has its own grid of horizontal Metal5 straps (2.0 um every 30 um) across its Metal4 supply pins, joined to
TopMetal1, with a 10 um halo. Horizontal Metal5 straps over the standard cells, as the plan has them, made the grid
builder fail (unjoined rails beside the macros; the tools page, section "Metal5 straps over the standard cells"),
so Metal5 is kept to the SRAMs for now. Both supplies
pass ``check_power_grid``, and no straps enter the notch.

Result after placement
----------------------

Placement (with scan, port buffers, tie cells and repair, no clock tree) brought the cells to 48,217 and 920,788
um2, 57.2% over the L. The unit areas cost some 1,500 repair cells against a free placement, for the same setup
slack. Placed timing at the slow corner, ideal clocks:

=========  ==========  ========  ========
clock      period ns   WNS ns    TNS ns
=========  ==========  ========  ========
clk_core        8.510     1.015     0.000
clk_fe         12.500     5.443     0.000
hclk           20.000     4.881     0.000
clk_ncr        37.037     5.585     0.000
=========  ==========  ========  ========

The worst clk_core path is the SRAM read into its capture register (clock to output 6.9 ns). Hold is not yet
repaired: the worst is -0.29 ns, into SRAM pins (the grid's bit mask, the ring's write data), which the clock tree
run is to settle as the plan says.

The floorplan check (``make floorplan-check``) passed: notch clear, pins on their edges, macros R0 or MX in the
core, eight chains each in one domain (four of 1,489 flops on clk_core, two of 893 and 892 on hclk, 550 on clk_fe,
421 on clk_ncr), none ending on a synchronizer's first stage, signal layers Metal1 to Metal5. Its bad-input test
(``make floorplan-check-test``) fails each doctored copy as it should::

    FAIL: macro u_sample_ring.u_bank[0].u_ram.u_macro has orientation E, not R0 or MX
    FAIL: _06643_ lies in the notch
    FAIL: chain 0 does not run from scan_in[0] to scan_out[0]
    FAIL: signal layers Metal1 to TopMetal1, not Metal1 to Metal5

The equivalence check proved the stitched netlist equal to the RTL, and sign-off's early run passed its constraint checks on the
placed DEF.

Not checked yet: global routing and congestion at the channel mouths, the clock tree, and IR drop with Metal5 kept
to the SRAMs.
