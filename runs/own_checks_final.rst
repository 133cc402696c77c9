Own checks on the final layout
==============================

The project's own checks ran on the final layout of commit 061d6ee (the layout
that the sign-off run with ``--record`` passed), with::

    make checks CHECK_BENCH_LOG=build/signoff/final/bench/run.test=stop_restart.log

The clock-tree and SRAM hold checks time each corner in its own session on the
flow's scaled SPEF of that corner, with propagated clocks and the constraints'
5% derates.

=========================  ========  ==========================================================================
check                      verdict   figures
=========================  ========  ==========================================================================
scan shift                 PASS      8 chains of 421 to 1,489 flops (8,712 in all) flushed on the final netlist
four-state start           PASS      three reset orders, no control output unknown after the resets act
clock skew                 PASS      worst 0.366 ns (clk_core, slow), target 0.6
clock insertion            FAIL      clk_core 3.200 ns at the slow corner, target 2.7; clk_fe 1.454, hclk 1.816,
                                     clk_ncr 1.471
reset release spread       PASS      worst 0.537 ns within one reset tree (clk_core, slow), target 1.5
SRAM input hold            PASS      476 live pins, worst 0.304 ns slow and 0.056 ns fast
gate closures              PASS      a closure in each of the 4 idle gaps; 100 clk_fe and 102 hclk stops over
                                     79,885 core cycles
utilization over the L     PASS      60.2% of the L core, fill cells left out
=========================  ========  ==========================================================================

Per domain at the slow corner:

=========  =====  =========  ========  ========  ======
clock      sinks  insertion  earliest  skew      spread
=========  =====  =========  ========  ========  ======
clk_core    5964      3.200     2.834     0.366   0.537
clk_fe       556      1.454     1.259     0.195   0.096
clk_ncr      421      1.471     1.241     0.230   0.111
hclk        1785      1.816     1.585     0.231   0.479
=========  =====  =========  ========  ========  ======

The latest clk_core pin is a dump register of the search engine, behind the
root gate and the dump registers' own gate; the tree pads every other branch to
match, so the whole domain sits near 3 ns. Sign-off's own latency figure for
the same layout is 3.01 ns. The miss stands in ``signoff/pending``.

Two of the checks were corrected in this round and each was run again on its
bad input afterwards (``make checks-test`` passes). The reset spread was first
taken over all reset trees of a domain together, which gave 2.3 ns between the
domain's own reset and a crossing half's reset that is released apart by
design; it is now taken within each tree. The utilization first counted the
fill cells and read 96%.
