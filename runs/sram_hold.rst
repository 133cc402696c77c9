Hold into the SRAMs
===================

The design review (R8) left one choice to the first run through the clock trees: meet hold on the SRAMs' address
and data inputs with delay cells at the launching registers, or launch those inputs from falling-edge registers,
which is an RTL change. This run decides it, on the layout at commit d63b88d.

Hold before repair
------------------

The repair stage reports hold at every live SRAM input (476 pins: address, data, bit mask and the enables, with the
tied BIST and unused port pins left out) in both functional scenes, after the clock trees and before any hold repair
(``build/flow/repair/reports/sram_hold_before.rpt``)::

    worst hold slow -0.436 fast -0.223, failing slow 46 fast 57

The macro clock pins arrive level with the registers (clk_core's eight SRAM pins lie inside its 0.48 ns skew), so
the misses are the macros' own hold requirement against short paths. They are far smaller than the plan's 1.07 ns,
which assumed no delay at all between the launching register and the pin.

Where the hold cells land
-------------------------

Repair then pads hold with a margin of 0.1 ns in every scene. On the final database 458 of its buffers lie on paths
into SRAM inputs. We measured each one's distance from its SRAM pin and from the cell that launches the path:

========================================================  ========
hold cells on SRAM input paths                            458
nearer the launching cell than the pin                    400
within 50 um of their SRAM pin                            34
nearest to a pin                                          15.6 um
median distance to the pin                                125 um
any hold cell in a macro's capture band                   10 of 3,882
========================================================  ========

The hold cells stay out of the channels: the capture bands in front of the macros take only their capture
registers and ties, and the cells go to the other end of the path. Hold at the SRAM inputs after routing and
extraction:

==========  ===============  ===============
corner      worst slack ns   pins under 0.1
==========  ===============  ===============
slow        0.286            0
fast        0.111            0
==========  ===============  ===============

Decision
--------

Delay cells, placed by hold repair, at the launching side. They meet hold at both corners with the 0.1 ns margin, do
not crowd the channels, and leave the RTL as it is. Falling-edge launch registers would have saved the 458 cells
(some 3,500 um2, under 0.5% of the cell area) at the cost of half a period on the write paths and an RTL change. No
RTL change is asked for.

Not checked: hold at the SRAM inputs on sign-off's own extraction, which the slack check of the sign-off run covers
for all pins together.
