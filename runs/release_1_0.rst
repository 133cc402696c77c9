Release 1.0
===========

Release 1.0 is the layout built from the flow of commit 0ba5368, in which clk_core meets its insertion target
(the record "clk_core insertion delay"). Three whole runs judged it: a run with ``--record`` in the project, which
set ``runs/signoff.csv``, and then, from a clean checkout of the commit tagged ``v1.0``, ``make signoff`` and
``signoff run --release``.

The run with --record
---------------------

``make signoff SIGNOFF_ARGS=--record`` rebuilt the views, ran the whole sign-off, and then the project's own
checks. The kit's DRC deck ended last, 1,342 s after the run began. The last lines::

    PASS  drc          3 of 3 items passed, 1342 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS merak_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks on the same layout:

=========================  ========  ==========================================================================
check                      verdict   figures
=========================  ========  ==========================================================================
scan shift                 PASS      8 chains of 421 to 1,489 flops (8,712 in all) flushed on the final netlist
four-state, RTL            PASS      three reset orders, no control output unknown after the resets act
four-state, netlist        PASS      3 runs judged under the power-up rules, 5 runs outside them listed (all
                                     fail, for the causes that the integration notes give)
clock tree                 PASS      worst skew 0.291 ns (clk_scan in shift), worst insertion 2.524 ns
                                     (clk_scan), clk_core 2.422 ns, worst reset spread 0.457 ns
SRAM input hold            PASS      476 pins, worst +0.374 ns slow and +0.104 ns fast
gate closures              PASS      4 closures in 4 idle gaps, 100 clk_fe and 102 hclk stops over 79,885
                                     core cycles
utilization over the L     PASS      59.3% of the L core, fill cells left out
=========================  ========  ==========================================================================

Sign-off's main figures: setup slack +0.386 ns (func, slow corner), hold +0.089 ns (fast corner), clock skew
0.263 ns, port skew 0.141 ns, 52,297 placed cells, static drop 0.091% on VDD, 58.7 mW on the workload at the
typical corner, coverage 99.3% of lines and 99.1% of branches, mutants 93% of all and 95% of control.

From a clean checkout of v1.0
-----------------------------

A clone of the project, checked out at the tag ``v1.0`` (commit 2eacbe5), rebuilt everything with ``make signoff``
in 26 minutes on this machine, synthesis and the layout included, and passed. Its last lines::

    PASS  drc          3 of 3 items passed, 1358 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS merak_demod: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every own check that followed passed with the same figures as in the project (scan shift, both four-state
checks, clock tree, SRAM hold, gate closures, floorplan). Sign-off's figures equal those recorded above, so
the record check passed on all 16 items. The lock check was not applicable there, because the clone has no
locked copy of the limits beside it. In the project the same check passed.

``signoff run signoff/merak_demod.toml --release`` on the clone's build then took 8 minutes and passed::

    signoff 1.6d: merak_demod (block, ihp-sg13g2); logs in build/signoff/release
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  drc          3 of 3 items passed, 469 s
    PASS  rtl          7 of 7 items passed, 485 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS merak_demod: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The release run leaves the kit's extra DRC rules out at this size, as its note says. The ``make signoff`` run of
the same layout ran them and passed.
