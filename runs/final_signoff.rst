Sign-off of the final layout
============================

After the first two sign-off runs the RTL took one change (the reset value of the DETECT shadow, commit c3a0509),
and the bench then passed. The layout was rebuilt from it, and a whole sign-off run of that layout (commit e42e5a1)
failed on three counts before it was stopped after the static drop check. This record covers those failures, the
fixes in commit 061d6ee, and the two runs of the final layout: ``make signoff`` in a fresh clone of 061d6ee, and a
run with ``--record`` in the project.

Failures on the rebuilt layout
------------------------------

::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_sample_ring.u_bank[3].u_ram.u_macro/A_ADDR[7] 0.9098 ns (at most 0.5952)
    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[4], scan_in[5]
    fail hold/func/fast_1p32V_m40C: -0.027951 ns (at least 0), u_search_engine.g_bin[0].g_correlator[4].dump_reg_i[17]$_DFF_P_/Q to u_search_engine.accumulator_i[0][2][14]$_DFF_P_/SCD; 6 of 17808 endpoints miss, by 0.08915 ns in all

The flow had timed every corner on the kit's nominal extraction, while sign-off reads the slow corner's wire
capacitance 12% up and the fast corner's 12% down. That took about 0.1 ns of hold from the scan paths between the
dump and accumulator registers, and slowed the edge at the SRAM input, where a hold buffer placed at the launching
end drives the whole wire to the pin. The port buffers that the repair stage puts on scan_in had been taken out
again by later repair, which drops buffers that gain no time. The same rebuild also showed how fragile the clock
balance on placement estimates was: clk_core came out with 0.68 ns of skew (see the clock tree record).

Fixes
-----

* The routed ECO and the final stage time each corner on its own SPEF, the extraction with its capacitance scaled
  as sign-off reads it, and the final stage writes the three SPEFs that the views use.
* The SRAM inputs get a limit of 0.45 ns on their edges in the repair, global route and ECO stages, under their own
  0.5952. A margin of 20% on every net was tried first: it strung dozens of buffers along the raw-reset nets, and
  the soft reset's path into the core reset synchronizer took 13 ns against its 8.51 ns bound (slack -4.95 ns).
* The port buffers are marked dont_touch.
* The clock trees are padded again on the global routes.

The final layout
----------------

The flow from a fresh clone to GDS and the views took 4 min 23 s on 8 threads, synthesis included, and the whole
sign-off run 24.5 min.

==========================  =============================================================================
check                       result on the final layout (commit 061d6ee, fresh clone)
==========================  =============================================================================
slack                       PASS: setup 0.244 ns (func, slow), hold 0.061 ns, every mode and corner
clocks                      PASS: skew 0.34 ns, latency 3.01 ns, clock slew 129 ps at the typical corner
electrical                  PASS
placement, routing          PASS: 44.8% of the bounding box's core, no router marker, no open or short
antenna, grid, ir           PASS: static drop 0.43% against 3%
drc, lvs                    PASS: the kit's main and extra rules, the SRAMs compared at their pins
equiv, rtl, crossings       PASS
bench, gatesim, coverage    PASS: the bench on the RTL, the synthesized and the final netlist
mutants                     PASS
record                      FAIL: setup slack 0.244 against 0.791 recorded, power 65.7 mW against 62.0
lock                        N/A in the clone, which has no locked folder beside it
==========================  =============================================================================

The record check compared the new layout with the figures of the second run, which the fixes moved. The run in the
project then recorded them anew (``--record``) and gave::

    SIGNOFF PASS merak_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with the same figures as the clone's run and the lock compared. ``runs/signoff.csv`` holds them.

The setup slack of 0.244 ns is the recovery check of the soft reset into the core reset synchronizer: the soft reset
flop sits in ``ahb_regs`` along the south edge, and the synchronizer at the root of its tree in the middle of the
core domain, 1.2 mm away by Manhattan distance. The SRAM reads into their capture registers keep about 0.7 ns.

Hand-off views
--------------

``make views`` builds the GDS (with the stream-out's via check), the routed netlist, the SDC of each mode as the
timer applied it, a SPEF for each corner, the LEF abstract and a Liberty view for each corner, each in its own
session from the functional SDC without its driving cells. Both checks that the views step makes fail on a bad
input: streaming with a technology LEF whose vias were cut out stops with ``vias lost in the stream-out: Via2_YX
165037, ...``, and an abstract written from the global-route database, which still has the notch's routing
obstructions, stops with ``the abstract blocks the notch: RECT 1288.32 922.32 2576.64 1844.64``.

Open
----

clk_core's insertion delay of 3.0 to 3.2 ns misses the 2.7 ns target (see the clock tree record and
``signoff/pending``). The project's own checks of clock skew, reset spread, scan shift and the four-state start were
not run by this record.
