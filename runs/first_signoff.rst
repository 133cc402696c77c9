First sign-off runs
===================

Two whole sign-off runs, both modes, the slow, typical and fast corners and every group, on the layout that ``make
views`` builds. The first ran on the layout before commit d63b88d's last two fixes, the second on d63b88d itself
(``signoff run signoff/merak_demod.toml --record``, 25 minutes, most of it the kit's DRC deck at 1,490 s).

First run
---------

All checks of the layout passed but two::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_in[5], scan_in[6], scan_out[2], scan_out[6], scan_out[7]
    FAIL  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 202.85 ps (at most 150), u_start_queue.storage[1][39]$_DFFE_PP_/CLK; 16 of 8712 pins over

The scan stitch wires scan_in and scan_out to the chains after placement has buffered the ports, so some chain ends
met a port directly. The repair stage now puts a buffer at every signal port that meets logic. The slow clock edges
were at leaves of the clock tree that spanned up to 200 um where registers are sparse (the start queue's storage
on clk_ncr). Leaf groups now span at most 80 um across plus up.

Second run
----------

=============  =========  ==================================================================================
group          verdict    figures and notes
=============  =========  ==================================================================================
slack          PASS       setup 0.791 ns (func, slow), hold 0.058 ns (shift, fast), all six scenes met
clocks         PASS       skew 0.43 ns, latency 2.89 ns, clock slew 119 ps at the typical corner
electrical     PASS       every port buffered, no slew, load or fan-out over its limit
placement      PASS       44.6% of the bounding box's core, which includes the notch
routing        PASS       no marker from the router's checker, no open or short
antenna        PASS
grid, ir       PASS       static drop 0.64% against 3%
drc            PASS       main and extra rules, no marker
lvs            PASS       the SRAMs compared at their pins
equiv, rtl     PASS       compared with scan_en at 0
crossings      PASS
bench          FAIL       the testbench fails on the RTL itself (see below)
coverage       ERROR      as bench
mutants        ERROR      as bench
gatesim        FAIL       the same failures on the synthesized and the final netlist as on the RTL
=============  =========  ==================================================================================

The bench's failures are not the layout's: the same runs fail on the RTL, with the same figures, before any
netlist is simulated (a register that reads 0x40 where the bench expects 0xa0, and a burst that takes 8 cycles more
than the model says). The final netlist is proved equal to the RTL. They are left to the testbench.

The run wrote the main figures to ``runs/signoff.csv`` for the record check of later runs.

Not met and not judged by sign-off
----------------------------------

clk_core's insertion of 2.89 ns (sign-off's figure, 2.95 by the flow's report) misses the 2.7 ns target, as the clock
tree record explains. The project's own skew, reset-spread, scan-shift and four-state scripts did not run here.
