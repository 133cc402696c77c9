First route
===========

The first global route of the repaired design overflowed at the mouths of the channels between stacked SRAMs. We
judged each idea at global route, where a run takes about 10 s, and started detailed routing only once the
overflow was down to one edge that detailed routing can reach. The final layout is at commit d63b88d.

Overflow at the channel mouths
------------------------------

With the layer reserves of the closing notes (0.65 on Metal2, 0.5 on Metal3, 0.15 above), the first route left 4,508
gcell edges over their reserved capacity by 10,585 tracks, 220 of them beyond all their tracks, worst at the west
mouth of the channel between ring banks 0 and 1 (590, 1613 um). Summed by area:

======================================================  ================
area (um)                                               overflow, tracks
======================================================  ================
west mouth of the bank 0 and 1 channel (500 to 800)     3,500
west mouths of the east arm's channels (1300 to 1500)   3,300
strip between the north arm and the notch               1,200
west edge beside the grid macros                        950
inside the bank 4 and 5 channel                         900
======================================================  ================

The nets there were ties. Synthesis ties about 1,700 unused SRAM inputs (BIST pins, the ring's unused read-port
data and masks), one tie cell a pin. The bands of rows in front of each macro's pins admit only its capture
registers, so placement and every later repair put the ties outside them, in a column beside the west edge of the
macro stack, up to 600 um from their pins. Lower reserves alone, down to 0.3 on Metal2 and 0.15 on Metal3, only
brought the overflow to 2,007 tracks and left 218 hard edges.

The repair stage now adds each tie to its macro's band, starts it at its pin and marks it dont_touch, so that later
repair neither moves nor rebuilds it. The ties then lie a median of 27 um from their pins.

======================================================  ==============  ===============
run                                                     overflow        hard edges
======================================================  ==============  ===============
first route                                             10,585          220
lower reserves (0.2 0.3 0.15 0.1 0.05)                  2,007           218
ties in their bands, before repair moved them back      7,500           20
ties in their bands, held                               1,471           1
40 um corridor beside the north arm                     1,733           1
reserves 0.4 0.4 0.3 0.05 0.05 (Metal1 to Metal5)       14              1
final layout                                            30              1
======================================================  ==============  ===============

With the ties held, what was left ran down the 10 um strip between the north arm and the notch: the read data of
banks 0 and 1 (their shared channel has no other way out to the east) and about 200 other nets between the north
arm and the inner corner, 29 wires for 16 to 19 tracks in each gcell. The floorplan now leaves a 40 um corridor
there, and the upright layers keep only 5% of their tracks back. The one hard edge left is the gcell of the
``fe_i[1]`` pin, which lies in the notch's routing obstruction. Detailed routing reaches the pin.

Detailed routing
----------------

Detailed routing takes 17 s and leaves 21 shorts, on Metal2 and Metal3. All are the 21 front-end pins, which end at
the notch's edge where its routing obstructions begin, and the checker counts their touch as a short. The final
stage takes the obstructions off before it writes the DEF, and the router's check then finds no violation.
Antennas: none after the repair at global route (11 nets left for the router to bridge).

Timing from global route to extraction
--------------------------------------

========================  ===========  ===========  ===========  ===========
slack (ns)                global rt.   routed       after ECO    final
========================  ===========  ===========  ===========  ===========
setup, func, slow         0.822        0.790        0.790        0.790
hold, func, fast          0.088        0.072        0.073        0.073
hold, shift, slow         0.192        0.108        0.160        0.160
hold, shift, fast         0.088        0.025        0.073        0.073
========================  ===========  ===========  ===========  ===========

The setup figure is the read of ring bank 3 into its capture registers, whose clock to data out of 6.8 ns binds the
core clock as the plan expected.

Extraction took 0.06 to 0.2 ns of hold from the scan paths in shift, where clk_scan reaches every domain and the
chains' flop-to-flop paths are short. In the first full run two endpoints missed by 0.015 and 0.025 ns, so the
routed ECO stage repairs hold on the extracted wires with a 0.05 ns margin and routes the changed nets again.
Before that run the scan clock also passed a ``buf_1`` that placement had put on the clk_scan port, since the
functional constraints do not name that clock. It took 0.75 ns at the slow corner, and the clock stage now removes
it before it puts its own port buffer there.

Not checked here: routing congestion's effect on the run time of larger changes, and sign-off's own router check,
which the sign-off runs cover.
