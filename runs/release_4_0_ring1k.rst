The 1024x32 ring (release 4.0)
==============================

Release 4.0 is release 3.2's function with the sample ring in three two-port 1024x32 macros, at 117.5 MHz, laid
out anew on release 1.2's outline and pins with release 3.1's spare stage on the routed database. The goals are
clk_core's period at most 8.51 ns as sign-off reports it and at most 41.0 mW on the ``workload`` run at the typical
corner. Layout figures are the flow's own reports at the slow corner (setup) and the fast corner (hold), on the
flow's SPEF, unless a line names sign-off or the project's clock-tree check.

Floorplan
---------

Synthesis of release 4.0's patched sources (``make r40-flow-synth``) gives 694,670 um2 of cells. With the five
macros (951,942 um2) over the L's core of 3,468,255 um2 the start is 0.475 (``floorplan/reports/outline.rpt``),
inside release 4.0's bounds of 0.45 to 0.51 and 0.005 above the earlier releases' stop at 0.47. The channel report::

    macro                                              live  capture channel_um
    u_sample_ring.u_bank\[0\].u_ram.u_macro             122       32      42.5
    u_sample_ring.u_bank\[1\].u_ram.u_macro             122       32      42.5
    u_sample_ring.u_bank\[2\].u_ram.u_macro             122       32      42.5
    u_search_grid.g_bank\[0\].u_bank.u_macro            109       32      42.5
    u_search_grid.g_bank\[1\].u_bank.u_macro            109       32      42.5
    east pair: channel 128.7 um, bands 105.1 um, rows kept empty 23.7 um

================================  ======  ===================  ===============================================
macro                             orient  origin (um)          why
================================  ======  ===================  ===============================================
``u_sample_ring.u_bank[0]``       R0      1427.52, 525.42      east arm's north edge, pins down, 150 um east
                                                               of the inner corner for the front end
``u_sample_ring.u_bank[1]``       MX      1427.52, 11.34       core's south edge, pins up, one channel with
                                                               bank 0 that opens west to the corner
``u_sample_ring.u_bank[2]``       R0      552.00, 1447.74      north edge, 40 um west of the notch, pins down
                                                               into its own channel
``u_search_grid.g_bank[0]``       MX      10.08, 226.80        west edge of the south half, as before
``u_search_grid.g_bank[1]``       R0      10.08, 502.74        above it, one channel of exactly their need
================================  ======  ===================  ===============================================

Layouts
-------

Each layout ran the flow from the floorplan to the final stage (``make r40-flow-final``, about four minutes on eight
threads). The clock figures are the flow's clock-tree report on the final stage.

.. list-table::
   :header-rows: 1
   :widths: 28 9 8 22 33

   * - layout (``flow/ring1k``)
     - setup ns
     - hold ns
     - clk_core, slow
     - cause found, and what the next layout changed
   * - 1: bank 2 at the foot of the north arm, release 3.0's trees
     - -0.307 (8 fail)
     - +0.102
     - 2.240 to 3.072, skew 0.832
     - bank 2's reads fail. Its B_CLK pad stood at the macro's middle and was legalized beside the far edge, 385 um
       from the pin: B_CLK 2.70 ns, 0.53 ns after the capture registers. Trees now place a macro pin at the pin.
   * - 2: macro pins at their own place
     - -0.286 (8 fail)
     - +0.108
     - 2.249 to 3.056, skew 0.807
     - the pad now stands beside the pin, but its level-two buffer was legalized above the macro (y 1357 um), 450 um
       from its loads below it, and made the domain's latest sinks too (``u_search_engine.window_count``, 3.056 ns).
       Tree cells that fall on a macro now move out on the side nearest their loads, SRAM pins join one level higher
       and are padded to 0.3 ns short of the target.
   * - 3: tree cells off the macros, SRAM pins at level three
     - +0.103
     - +0.052
     - 2.044 to 2.841, skew 0.796
     - reads pass, but the burst sequencer's registers were placed in the rows above bank 2, so level-two buffers
       served loads on both sides of the macro (one drove a level-one buffer 1,100 um away). Bank 2 moves to the north
       edge, which leaves no rows on its far side.
   * - 4: bank 2 on the north edge
     - +0.292
     - +0.100
     - 1.998 to 2.535, skew 0.537
     - meets timing; global route reports one congested gcell (release 3.0: ten). The spare stage then stopped: 38
       registers stood in the 23.7 um of rows between the east pair's bands, up to 300 um from the channel's mouth.
       Those rows get a placement blockage.
   * - 5: rows between the east bands kept empty
     - +0.293
     - +0.061
     - 2.046 to 2.488, skew 0.442
     - release 4.0's layout

Layout 4 also stopped once at the reset trees::

    Error: reset_trees.tcl, 127 reset root u_start_write_reset_sync.u_bypass drives 11 reset pins and has no reset
    synchronizer behind it

Placement had put the start queue's write side in the strip east of the east pair, 750 um from its synchronizer, and
placement's repair strung six buffers between the synchronizer and its bypass multiplexer, more than the three gates
that the reset-tree stage looked through. Buffers and inverters no longer count as gates on that way
(``flow/reset_trees.tcl``). The earlier releases' layouts rebuild byte for byte with the change (see below).

In layout 5 the worst read is bank 2's: B_CLK 2.05 ns against its capture register's clock at 2.10 ns, the access
7.82 ns with the derate, +0.29 ns. The project's clock-tree check on that layout gives clk_core's skew 0.553 ns and
insertion 2.488 ns at the slow corner, the five macro clock pins on clk_core and three on clk_fe, and the port
registers' means within 0.076 ns of release 1.2's (hclk +0.075 ns, slow).

Spare cells
-----------

Release 3.1's spare stage ran on layout 5's routed database (``make r40-final``)::

    macros              5: 2 RM_IHPSG13_1P_512x32_c2_bm_bist (416.64 x 191.34 um), 3 RM_IHPSG13_2P_1024x32_c2_bm_bist (685.49 x 385.37 um)
    registers reached   8964
    capture-band registers left out  160
    clusters            32
    cells per cluster   16 spares and 5 tie cells (37 tied inputs)
    spare cells         512
    tie cells           160
    largest distance    190.2 um (bound 200.0)

The spare stage left timing as it was (+0.293 ns setup, +0.061 ns hold on the final stage).

The bench at 8.51 ns
--------------------

Release 4.0's copy with only the model list changed (``tests/bench/run_patched.sh build/r40/src``) passed 9 of 12
runs at 8.51 ns:

- ``resets`` from a random start stopped on the ring's own check, which then sat in ``sample_ring``: before
  fe_ingest's reset had acted, the random state gave ``wr_en`` high at word 3,174. The check moved to the top level,
  where it judges a domain only once it has been in reset.
- ``stops`` and ``overrun`` failed in release 3.2's two parts with two searches of zeros behind a pending
  descriptor: ``H0 0x2203`` and ``H0 0x2202``, the overrun flag on the second search. Release 3.2's own copy and
  release 2.2's RTL with release 3.2's bench fail the same way at 8.51 ns, and all pass at 7.5 ns. Probes in a
  scratch copy of the sequencer gave the second window start 2,986 samples behind the writer when its search
  started at 7.5 ns and 3,318 at 8.51 ns. At 8.51 ns the guard fired 779 cycles before the search would have
  ended (write count 17,582 against the window start 11,502, 6,080 apart). At 7.5 ns the window start was 5,536
  samples behind at the end, 544 short of the guard. The age at the end grows by about 670 samples per nanosecond of
  period and reaches the guard near 8.3 ns.

The overrun is the plan's rule (Core sequencing), so release 4.0's testbench patch has those events expect the
overrun flag exactly when the window start is at least 6,080 samples behind the writer as the header ends, and no
flag up to 4 samples past that. The bench then passed 12 of 12 at 8.51 ns, and ``stops`` and ``overrun`` passed at
7.5 ns with no flag (window start 5,538 samples behind). Scratch copies of the RTL with the guard at 6,300 samples
(``stops`` fails at 8.51 ns: no overrun flag with the window start 6,215 samples behind) and at 5,400 samples (fails
at both periods) show that the new expectation catches a guard moved either way, except a raised guard at 7.5 ns,
which neither the old nor the new check can see.

The ring's unit test (``tests/unit/run_sample_ring.sh``) passed 132 checks in three runs (two clk_fe phases and a
four-state run) and its three bad copies each failed (``run_sample_ring_fault.sh``: bank select on bits [10:9], the
multiplexer switched by the first bank register, the multiplexer one edge early).

Sign-off
--------

In a fresh clone of 5156fcc with ``build`` linked to an empty folder, ``make signoff SIGNOFF_ARGS=--record`` was the
first and only target. It built releases 1.0, 1.1 and 2.0 for the frozen start, the port reference and the check
tests, then release 4.0 to its hand-off views, and took 52 minutes::

    PASS  frozen       4 of 4 items passed, 147 s
    PASS  bench        19 of 19 items passed, 307 s
    PASS  mutants      2 of 2 items passed, 856 s
    SIGNOFF PASS merak_demod_ring1k: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: bench_burst_cycles=21361 synth_cells=36317 power_mw=38.123 period_ns=8.51 setup_slack_ns=0.28859
             hold_slack_ns=0.077853 timed_endpoints=72267 exceptions=36 excepted_endpoints=10634

The mutant draw of release 4.0's RTL left survivors 0, 27 and 109 of release 3.2's draw (93% of 30, 95% of 20
control), and set aside 15 by rule (a RAM's idle pins, unused reads or the order of words). Coverage is 99.5% of lines
and 99.3% of branches. The worst setup path is bank 2's read (+0.289 ns); the next class is the ring's read data
into the derotator (+0.536 ns). Recovery in func is +3.36 ns, removal +0.142 ns (capture, fast), IR drop 0.099%.

=======================================  ==========================================================================
own check (``make signoff``)             result on release 4.0's layout
=======================================  ==========================================================================
frame of release 1.2's DEF               die, core and 152 pin shapes as in release 1.2's DEF
scan shift                               pass: 8 chains of 419 to 1,450 flops (8,548), 576 gate enables held low,
                                         64 spare flops off the chains
scan capture                             pass: 1,004 patterns, 8,580,192 bits and 1,504 strobes, 0 bits differ
four-state, RTL and routed netlist       pass in the runs that meet the power-up rules
clock tree                               pass: skew 0.553 ns (clk_scan), insertion 2.488 ns, reset spread 0.464 ns;
                                         macro clock pins clk_core 5, clk_fe 3, clk_scan 8; port means within
                                         0.076 ns of release 1.2's
SRAM hold                                pass: 320 pins timed and 294 tied of 614 live inputs on 5 macros, +0.319 ns
                                         slow, +0.061 ns fast
gate closures                            pass: a closure in each of 4 idle gaps, 100 clk_fe and 102 hclk stops
floorplan check                          pass: 0.543 over the L at the end, 5 macros, spares 191.4 um at most
power report                             accumulator and rotation power 4.900 mW over 4.6 mW (listed); open cycles
                                         16,602.5 per search
power split                              38.12 mW by class (design plan, The 1024x32 ring, Power goal)
unit tests on release 4.0's copy         sample ring 132 passed, its bad copies 9 passed, tracking 31 passed
fault copies                             6 of 6 fail as expected at 8.51 ns, the clean copy passes
check tests, floorplan check's tests     pass
proof in two steps                       EQUIVALENT, EQUIVALENT
=======================================  ==========================================================================

Power by class
^^^^^^^^^^^^^^

``make r40-power-split`` on the recorded run, against the expected figures that the design plan derives from
release 2.2's classes and the workload's counted accesses (The 1024x32 ring, Power goal), in mW at the typical
corner:

=======================  ==================================  ========  ========  ===========
clock source             class                               expected  measured  release 2.2
=======================  ==================================  ========  ========  ===========
clk_core, running        ungated registers                   9.55      9.60      10.02
clk_core, running        trees above the gates               8.23      7.06      7.82
clk_core, running        gates                               0.81      0.81      0.81
clk_core, per burst      registers behind gates              7.20      7.21      7.20
clk_core, per burst      trees behind the gates              2.59      2.38      2.59
clk_core, per burst      logic, ties, spares and fill        3.45      3.36      3.45
clk_core, per burst      SRAMs                               2.36      1.51      1.02
clk_fe, hclk, clk_ncr    registers, trees and gates          5.96      6.19      5.96
total                                                        40.15     38.12     38.87
=======================  ==================================  ========  ========  ===========

The three ring macros take 0.88, 0.32 and 0.27 mW against 0.97 mW for release 2.2's six. ``B_MEN`` is high in
0.388, 0.226 and 0.208 of the core cycles at banks 0 to 2. The power report's accumulator and rotation power is
4.900 mW (release 2.2: 4.885 mW), over its 4.6 mW bound as in every release since 2.2.

``signoff run signoff/merak_demod_ring1k.toml --release`` on the same build, with its own output folder::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS merak_demod_ring1k: 31 passed; not applicable: rebuilt, levels, faults

The run's layout equals the project's build of release 4.0 byte for byte (final DEF and netlist), so
``doc/routed_r40.png`` shows it.

The frozen start
----------------

The first whole sign-off run of release 4.0 (a fresh clone of bb5a14b, empty build folder) passed 29 checks and
stopped in ``frozen``::

    ERROR frozen       0 of 1 items passed, 90 s
            error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library cell referenced
            (RM_IHPSG13_2P_512x32_c2_bm_bist) for instance (u_sample_ring.u_bank\[0\].u_ram.u_macro)

Sign-off reads the start DEF with the configuration's views, and release 4.0's macro list has no 512x32 two-port.
A copy of release 1.2's DEF with no cells at all reads, but sign-off then finds no cell in the start's netlist. So
``make r40-frame`` writes release 1.2's final DEF without its six ring macros and their 2,256 net joins
(``scripts/frame_def.py``), reads release 1.2's DEF with its own views and the copy with release 4.0's
(``flow/frame_compare.tcl``), and makes the start only if die, core and all 152 signal pin shapes are equal::

    frame def: 6 instances of RM_IHPSG13_2P_512x32_c2_bm_bist and 2256 of their net joins dropped, 167860 components
    kept, from build/eco/final/merak_demod.def
    frame: die, core and 152 pin shapes as in release 1.2's DEF

With that start, ``signoff run --only lock,design,frozen`` passed (frozen 4 of 4). A copy with ``dec_data[0]``
moved by 4 um differs (``cmp``: line 7), the script stops on a master that has no instance and on a DEF without a
COMPONENTS section. ``tb/pending`` keeps the row (``release_4_0:frozen_start``, a ``tool:`` row).

The same run also showed three faults of the project's own, each fixed before the recorded run:

- The scan capture check could not run: its RTL simulation loads any state by scan, and the top level's ring check
  stopped it (write to word 4,095). The check now judges nothing in test mode. Scan capture then passed, 1,004
  patterns, 0 bits differ.
- The check tests' four-state case on release 1.0's netlist took release 4.0's exported macro list and did not
  compile. It now takes release 1.0's list; ``make checks-test`` with release 4.0's variables passed (38 cases).
- The unit fault test still looked for the ring check in ``sample_ring``, where it no longer stands. That item is
  gone, and release 4.0's fault set (``tests/faults/release_4_0/ring_end.patch``) runs the front end's ring past word
  3,071, which the top level's check reports at word 3,072 (6 of 6 fault copies fail as expected, the clean copy
  passes).

Release 3.2 from an empty build folder
--------------------------------------

``make signoff`` of release 3.2 stopped at once in an empty build folder::

    make[1]: *** No rule to make target 'build/r30/flow/final/final.odb', needed by 'build/r31/flow/spares/inputs.sha'.

Release 3.2's targets ran release 3.1's final stage without building release 3.0's first. They now build release
3.0's copy and final database and release 3.1's final database themselves, and ``make signoff-3.2`` names release
3.2's recipe. In a fresh clone of baec135 with ``build`` linked to an empty folder, ``make signoff-3.2
SIGNOFF_ARGS=--record`` was the first and only target and took 54 minutes::

    SIGNOFF PASS merak_demod_metal: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: bench_burst_cycles=21331 synth_cells=36398 power_mw=41.546 period_ns=7.5 setup_slack_ns=0.050261
             hold_slack_ns=0.059959 timed_endpoints=73419 exceptions=36

Every own check passed but the power report's listed accumulator bound (4.941 mW): scan capture (1,004 patterns,
8,678,584 bits, 0 differ), scan shift, four-state on the RTL and the routed netlist, the clock tree (skew 0.531 ns,
insertion 2.551 ns), SRAM hold (+0.054 ns fast), gate closures, the floorplan check (195.3 um), the five fault copies
(5 of 5), the check tests, the floorplan check's tests, the two-step proof (EQUIVALENT twice) and the layers (18 nets).
The figures it recorded equal runs/signoff.csv's rows. The first try at 3a2b2a3 stopped on a missing copy of
release 3.0's sources (``build/r30/design.json``), which ``make -n`` had not shown, so baec135 makes that copy too.
The other ``make signoff-*`` targets were not run from an empty build folder; ``make -n`` of each from one finds a
rule for every prerequisite, which is weak evidence for the reason above.

Earlier releases
----------------

The reset-tree change and the new checks leave every earlier layout as it was. In the clean checkout of release 3.2's
run, the layouts of releases 1.0, 1.1, 2.0, 3.0, 3.1 and 3.2 were kept, the clone pulled to a543b4e, and ``make
r32-final r20-final eco-final`` ran again: three reset-tree stages and the spare stage ran (their scripts had
changed), and every final DEF and netlist equals the one before, byte for byte. Release 2.2 built in the same clone
(``make r22-final``) equals the project's build of it.

CI
--

``bash .ci/run`` in a fresh clone with an empty HOME passed in 16 minutes 37 seconds at 21f8df0, and in 19 minutes
26 seconds at efe1634 and 18 minutes 28 seconds at 8735462, each beside a sign-off run. An earlier try at bb5a14b stopped at the unit tests on the unit
fault test's old item.
