Metal5 straps over the standard cells
=====================================

The plan's grid has horizontal Metal5 straps over the standard cells as well as over the SRAMs. The first floorplan
kept Metal5 to the SRAMs' own grids, because with core straps on Metal5 the grid builder stopped with unjoined rails
beside the macros. This run found the cause and put the straps back (commit f1db497).

Cause
-----

We tried the core grid with 2.2 um Metal5 straps every 75.6 um, offset by half the pitch, as the TopMetal1 straps
are. The grid builder left 66 channels, all on Metal1, each 15.56 um tall, and every one of them 37.8 um from the
next. That is one 0.44 um rail grown by the rails' pitch of 7.56 um on either side, and one rail under each strap.
The rails join TopMetal1 through via stacks at the TopMetal1 straps, and a stack cannot pass through a Metal5 strap
of either net, so a rail that runs under a strap has no via anywhere along it. The channels were not beside the
macros as the floorplan record had it: they ran from the core's west edge to the first macro halo.

Fix
---

The straps now sit midway between two rails, half a row (1.89 um) off the pitch. A strap then clears the via stacks
of both neighbouring rails by 0.48 um, well over Metal5's 0.21 um spacing. The grid builder joins every rail, and
``check_power_grid`` finds all shapes of both nets connected.

=============================  ==================  ==================
                               before              after
=============================  ==================  ==================
Metal5 straps                  SRAMs only          SRAMs and core
unjoined rails (channels)      66 (with straps)    0
placed setup slack, clk_core   1.015 ns            1.015 ns
=============================  ==================  ==================

Over the channels between stacked macros the core straps take about 6% of Metal5's horizontal tracks. This run did
not measure the static drop. The first sign-off run does.
