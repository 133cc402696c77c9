Functional mends and reset release per domain (release 4.1)
===========================================================

Release 4.1 is release 4.0 with four functional mends and its reset trees balanced per domain, laid out anew on
release 4.0's floorplan. Releases 3.2 and 2.2 carry the same faults and were not mended, so they left the integration
notes' table of parts. Layout figures are the flow's own reports at the slow corner (setup) and the fast corner
(hold), unless a line names sign-off or the project's clock-tree check.

The faults
----------

Each mend has a test that fails on release 4.0's RTL and passes on release 4.1's:

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - fault and cause
     - release 4.0
     - release 4.1
   * - ``fe_ingest`` overwrote its window end with each burst taken
     - ``stops`` run, nested pairs: ``fe_stop_ack rose at sample count 19965, before sample 22046 closed the
       window``; grants 825 to 2,081 samples early
     - the grant comes 3 samples after the full burst's window closes, all three pairs bit exact
   * - ``ncr_timer`` dropped the wake level at the issue
     - ``stop_restart``: ``core clock gate closed inside the burst of tick 1061: STAT_GATE 8 at the wake, 9 at
       0.4 us after the tick``, once per burst
     - STAT_GATE still from the wake to the last beat of every burst; gate-closure check ``PASS 4 idle gaps after
       4 bursts, 4 closures in 4 gaps, 0 inside 4 bursts``
   * - raw loop errors grow with the burst's level
     - ``mixed`` run, weak case: ``beat 3 is header 0xffaa, expected header 0xffc2``; with release 4.0's model
       10 of 12 bursts decide wrong
     - 12 of 12 weak bursts bit exact; tracking unit test 62 passed (release 4.0's tracking RTL fails 55 of the 62
       vectors)
   * - ``async_fifo`` flags were compares of pointers that one reset clears at different times
     - skew test 10 passed, 10 failed (``word 1270 shown and taken again``, ``wr_free 15 in a queue of 8``)
     - 28 passed, 0 failed

The RTL changes are ``eco/release_4_1/rtl.patch`` and ``tracking.patch``. Before the layout, release 4.0's bench at
8.51 ns passed 12 of 12 on the first patch alone (``tests/bench/run_patched.sh``), so the flags' extra cycle of
latency and the held wake changed no expected output.

The loop gains
--------------

The first rule tried scaled both errors by ``2^g`` with ``g = 7 - (floor(log2 Emax) >> 1)``, to bring every burst to
the loops at a level where release 4.0's loops lock. In the model it made weak bursts worse, because scaling lifts
the noise of a 32-step sum with the signal, and a frequency gain that pulls a strong burst in quickly lets a weak
burst's frequency wander by hundreds of units. At noise 12 with a fraction of a sample in the start, the share of
detected bursts with a wrong symbol was (first two rows ``model/loop_levels.py``-style runs of 1,000 bursts a level,
the others scratch copies of the model's loop update with 600 bursts a level, not kept in the tree):

==========================================================================  ======  ======  ======  ======  ======
rule                                                                        A = 8   A = 10  A = 12  A = 15  A = 20
==========================================================================  ======  ======  ======  ======  ======
release 4.0 (no scaling)                                                    79%     68%     57%     45%     34%
``g = 6 - h``, payload shift 2 less                                         64%     42%     18%     4%      0.2%
``g = 6 - h``, frequency +2, payload phase +1 and frequency +4              31%     8.8%    1.2%    0       0
``g = 6 - h``, frequency +1, payload phase +1 and frequency +4 (taken)      34%     11%     2.3%    0.2%    0
==========================================================================  ======  ======  ======  ======  ======

Rules with more shift late in the preamble or a gear change at its fourth update were worse at most levels. The
taken rule keeps the model's frequency test (``test_lock_between_bins``: the header's frequency within 16 units of the
burst's) that one more shift in the preamble fails by a unit, at a cost of about one point at ``A = 12``. The
committed ``model/loop_levels.py`` then gave the design plan's table (1,000 bursts a level): no wrong burst from
``A = 12`` up with a whole-sample start, 2.3% at 12 with a fraction. The RTL keeps one shifter per gain with its
amount fixed per burst, so the carrier filter still updates in one cycle and the latency from SRAM read to NCO phase
stays 9 cycles.

Reset release per domain
------------------------

The clock-tree check took the release spread within each reset tree and judged the widest. It now takes it over
every flop of a domain. On release 4.0's layout rebuilt from its sources, clk_core's four trees released from 3.61
to 4.81 ns at the slow corner by the flow's report, and the check gave 1.195 ns over the domain against 0.448 ns for
the widest tree. Release 1.2's layout gives 1.808 ns and release 2.0's 1.561 ns, which miss. Release 4.1's settings
pad each tree at its synchronizer's output, ahead of the test-mode bypass, up to the domain's latest release after
repair on the global routes (``reset_balance.rpt``)::

    clock      scene         target    before     after
    clk_core   func_slow      4.859     1.191     0.613
    clk_fe     func_slow      2.702     0.329     0.145
    clk_ncr    func_slow      2.628     0.492     0.113
    hclk       func_slow      4.052     1.449     0.773
    pads 60

The check on the final layout with sign-off's parasitics::

    reset release clk_core slow: 1996 pins from 4 trees, spread 0.560 ns, worst tree 0.560 ns
    reset release hclk slow: 799 pins from 4 trees, spread 0.900 ns, worst tree 0.678 ns
    reset release clk_core fast: 1996 pins from 4 trees, spread 0.262 ns, worst tree 0.218 ns
    reset release hclk fast: 799 pins from 4 trees, spread 0.391 ns, worst tree 0.240 ns

Layout
------

The layout ran from synthesis to the final stage on release 4.0's floorplan script (``make r41-flow-final``, about
four minutes on eight threads), then release 3.1's spare stage::

    scene        setup_ns    tns_ns failing   hold_ns    tns_ns failing recovery_ns removal_ns
    func_slow       0.219       0.0       0     0.271       0.0       0       1.116      0.941
    func_fast       2.871       0.0       0     0.068       0.0       0       5.473      0.346

    clusters            35
    spare cells         560
    tie cells           175
    largest distance    194.0 um (bound 200.0)

The clock trees were not read before sign-off, and the project's clock-tree check then missed two targets on the
final layout:

==============================================  ===========  ===========  =============
figure (slow corner)                            release 4.0  release 4.1  bound
==============================================  ===========  ===========  =============
hclk port registers' mean against release 1.2   +0.075 ns    +0.163 ns    0.1 ns
clk_scan skew in shift                          0.553 ns     0.696 ns     0.6 ns
hclk sinks, first to last (flow)                1.32 - 1.69  1.36 - 1.83
hclk tree leaves                                218          248
==============================================  ===========  ===========  =============

The hclk tree's depth is release 4.0's, but its sinks lie further apart: the configuration queue's 512 storage flops
and the code table's 512 arrive 0.13 to 0.18 ns later than release 1.2's, and the status transfer's destination flops
lie up to 1 mm from them behind gates of five flops each. In shift, hclk's gated groups are clk_scan's earliest sinks
(1.721 ns) and the core's status transfer its latest (2.417 ns). Five trial layouts from the clock stage on the same
placement (``make`` with scratch settings beside ``flow/release_4_1``) gave:

=====================================================================  =============  ================
trial                                                                  hclk mean      clk_scan shift
=====================================================================  =============  ================
hclk's port-register gates one level higher, no hclk scan offset       +0.117 ns      0.662 ns
hclk targets 1.33 and 1.40 ns, no hclk scan offset                     +0.156 ns      0.612 ns
both                                                                   +0.129 ns      0.671 ns
gates two levels higher, scan offset 0.10 or 0.05 ns (flow's report)   1.574 ns flow  0.622 ns (flow)
=====================================================================  =============  ================

None met both, so the layout was kept and both misses are listed (``tb/pending``, README, integration notes).

Sign-off
--------

The first clean-clone run was at 23499b1: ``make signoff SIGNOFF_ARGS=--record`` as the first and only target in a
fresh clone with ``build`` linked to an empty folder (53 minutes) gave ``SIGNOFF PASS merak_demod_mend: 30 passed``,
and the own checks found:

- the clock tree's two misses above;
- no scan capture simulation, because the failing clock-tree check stopped the sub-make before it. The recipe now
  runs the checks with ``-k``; ``make r41-checks`` on that build then gave ``scan capture: PASS 1004 patterns ...
  8812116 captured bits and 1504 output strobes compared with the RTL, 0 bits differ``;
- every fault copy stopped at ``no samples in build/r41/src/tests/cases/overrun.stream.hex``, since
  ``tests/bench/run_faults.sh`` linked only the project's cases into its work folder and release 4.1's bench reads its
  copy's own. With the copy's cases linked, the clean copy passed and five of six copies failed as expected, while
  ``mark_without_pending`` passed the whole ``overrun`` run: the part that catches it asserts rst_core_n 3 ns after
  the edge at which the first held event is taken, counted as the third edge after the restart, and release 4.1
  takes it at the fourth (the start queue's empty flag is a flop). The bench now counts four edges, and all six
  copies fail as expected.

The recorded run is at ba8f4c4, again the first and only target in a fresh clone with an empty build folder
(68 minutes)::

    SIGNOFF PASS merak_demod_mend: 30 passed; not applicable: rebuilt, levels, faults, record
    FAIL (a) accumulator and rotation power 4.913 mW is over 4.600 mW
    checks missed: check-clock-tree

Sign-off's figures: power 40.11 mW (goal 41.0), setup +0.231 ns (bank 0's SRAM read, slow), hold +0.081 ns (fast),
capture setup +8.74 ns, removal +0.157 ns (capture, fast), coverage 99.3% and 99.1%, mutants 93% and 95%, IR drop
0.102%, 48,017 placed cells, DRC and LVS clean. The power split: 19.07 mW running, 14.74 mW per burst and 6.30 mW
in the other domains (release 4.0: 38.12 mW in all, with the clk_core tree above the gates 1.2 mW lower).

The own checks on that layout:

- clock tree: FAIL on the two targets above (``worst skew 0.696 ns, insertion 2.528 ns, reset spread 0.900 ns per
  domain and 0.678 ns per tree over slow, fast``); clk_core skew 0.553 ns, macro sinks 5, 3 and 8.
- ``scan capture: PASS 1004 patterns ... 8812116 captured bits and 1504 output strobes compared with the RTL, 0 bits
  differ``, 598 of 598 gates seen both ways, every reset pin seen changing.
- SRAM hold +0.326 ns slow and +0.068 ns fast; gate closures ``4 closures in 4 gaps, 0 inside 4 bursts``; floorplan
  check; scan shift (8 chains of 462 to 1,484 flops, 8,779 in all, 598 gate enables held low); four-state RTL and
  netlist; power split.
- Unit tests: sample ring 132 and 9, tracking 62, queue skew 28 passed; on release 4.0's RTL the tracking test fails
  55 of 62 and the skew test 10 of 20, as required.
- ``faults on build/r41/src: at 8.51 ns: 6 of 6 fault copies failed as expected, clean copy passed``; check tests,
  floorplan check tests and the two-step proof (EQUIVALENT): pass.
- Sign-off's mutants: survivors 0 and 109 as in release 4.0, and 19, the lost reset of ``core_clock_control``'s
  registered descriptor-pending flag, which differs only while a queue half's reset arrives skewed (``tb/pending``).

``signoff run --release`` on the same build: SIGNOFF PASS, 31 passed, record 16 of 16.

Not run
-------

Releases 3.2 and 2.2 were not mended or laid out again. ``make signoff-4.0`` and the earlier releases' targets were
not run with this Makefile. The trial layouts of the clock trees ran from the clock stage only, and none went through
sign-off.
