Release 1.1
===========

Release 1.1 removes release 1.0's one functional weakness: a decoder that held ``dec_ready`` low for about 300 us at
the very end of a burst got the overrun report, and the symbol still held in tracking was lost. The change was made
as a functional ECO on release 1.0's routed database (commit 2eacbe5, tag ``v1.0``). Release 1.0's RTL, constraints
and scripts are unchanged, so ``make signoff-1.0`` still rebuilds and judges release 1.0. Release 1.1 is commit
ee8e781 (tag ``v1.1``).

The patch
---------

The RTL patch (``eco/rtl.patch``) changes three files:

- ``tracking`` gains the output ``reads_done``, high from the cycle after its last step's read has passed the data
  stage until the burst ends. It is an AND of six existing registers.
- ``burst_sequencer`` stops the overrun check in TRACK once ``track_reads_done`` is high, and also in the cycle of
  ``track_done`` (review O1: without it, a front-end reset still asserted when the decoder takes the held symbol
  fired the overrun in the cycle between the end of ``reads_done`` and ``track_finished``).
- ``burst_sequencer`` takes the write distance unsigned (review O3, in part): the oldest needed sample is always
  written, so a distance of 65,536 samples or more is an overrun, where release 1.0 took it as a sample not yet
  written and let a search run on samples 6.55 ms too new.

No register is added. The model patch only rewords a comment of the case generator, which writes byte-identical
cases. The testbench patch extends the ``overrun`` run with the end stalls and the requests that meet them (the
testbench notes, section End stalls). On release 1.0's RTL that run fails at its first end stall (``overrun counted
in an end stall, 6245 samples past the last one read``). The review of the fix before the ECO is section "Overrun
check review (release 1.1)" of the design review, O1 to O10.

The ECO stage
-------------

``make eco-views`` applies the patches to a copy under ``build/eco/src``, synthesizes it with release 1.0's script,
builds the ECO's netlist, and runs ``flow/functional_eco.tcl`` on ``build/flow/final/final.odb``: the router's
netlist update, a buffer for each net that the new gates load past the fanout limit, incremental placement and
routing of what changed, refill, then release 1.0's final stage, GDS and views. The stage's change report
(``build/eco/layout/reports/eco_changes.rpt``):

==============================  ===============  ====================================================
cell                            master           role
==============================  ===============  ====================================================
eco_u_tracking._06265_          sg13g2_nor3_1    ``reads_done``, first half
eco_u_tracking._06266_          sg13g2_and4_1    ``reads_done``
eco_u_burst_sequencer._3106_    sg13g2_or2_1     sample check in TRACK
eco_u_burst_sequencer._3107_    sg13g2_nor4_1    sample check in TRACK
eco_u_burst_sequencer._3112_    sg13g2_a21oi_1   sequencer next state
eco21922, eco21923              sg13g2_inv_1     inverters of the new terms
eco21920, eco21921              tiehi, tielo     constants of the unsigned compare
eco_fanout21924, 21925          sg13g2_buf_2     2 loads each of ``state[0]`` and ``net10094``, which had 9
==============================  ===============  ====================================================

No cell was removed, resized or moved. Seven pins of existing sequencer gates were rewired to the new nets.
Sign-off counts 28 rerouted nets, and its frozen check holds ports, pins, pin order, outline, the clock tree and
placement against release 1.0's DEF. The stage's own report lists 230 nets whose wires changed, because the router
also moved neighbouring wires.

What failed on the way
----------------------

- The patched RTL's netlist as synthesis writes it: the netlist update swapped all 8,712 scan flops back to plain
  flops and dropped the chains. The ECO's netlist now gets release 1.0's scan twins and chain links first
  (``flow/eco_scan_netlist.tcl``).
- With that, the first patch added 6 gates but also rewired four test-mode reset muxes and removed 19 buffers,
  because synthesis had built those muxes in another form. The first whole sign-off of that layout
  (``build/signoff/merak_demod_eco``, before the record) passed frozen, equiv, rtl, slack, DRC and LVS, and failed
  bench, gatesim, coverage and mutants (release 1.0's ``overrun`` run, which expects the report) and electrical
  (``u_burst_sequencer.state[1]`` drove 10 loads, limit 8). The fanout buffers come from that run.
- After the review's fixes the same method added 19 cells, removed 24, moved a synchronizer flop and rewired the
  soft reset's gates, and setup fell to -0.05 ns. Synthesis builds every kept unit with the times of the whole
  design, so units that the patch does not touch came out in another form too. The ECO's netlist now keeps release
  1.0's synthesized units and top, and takes only the modules that the RTL patch changes from the new synthesis
  (``scripts/eco_hybrid.py``). Release 1.0's synthesis repeats exactly, which the build checks.
- The ECO's goals were first set from the first patch (at most 10 cells added and 25 removed). They were set again
  from the final patch before its first run: at most 14 added, 4 removed, none resized or moved, 300 nets
  rerouted.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` in the project rebuilt the ECO and its views, ran the whole sign-off of
``signoff/merak_demod_eco.toml`` and then every own check on the ECO layout. The last lines::

    PASS  frozen       6 of 6 items passed, 229 s
    PASS  drc          3 of 3 items passed, 1431 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS merak_demod_eco: 30 passed; not applicable: rebuilt, levels, faults, record

================================  ==================  ==================  ==========================================
figure                            release 1.0         release 1.1         note
================================  ==================  ==================  ==========================================
setup slack, func, slow corner    +0.386 ns           +0.203 ns           new worst path: ``u_tracking.data_valid``
                                                                          through the new gates to
                                                                          ``count_overruns[15]``
hold slack, fast corner           +0.089 ns           +0.089 ns
clock skew, port skew             0.263, 0.141 ns     0.263, 0.141 ns
placed cells                      52,297              52,308
cells added, removed, moved       \-                  11, 0, 0            sign-off's frozen figures
nets rerouted                     \-                  28
static IR drop, VDD               0.091%              0.091%
power, workload, typical          58.7 mW             58.7 mW
coverage, lines and branches      99.3%, 99.1%        99.3%, 99.1%
mutants, all and control          93%, 95%            93%, 90%            survivors 0, 14 (all), 92, 109 (control)
================================  ==================  ==================  ==========================================

Every own check passed on the ECO layout with release 1.0's figures: scan shift through all eight chains (8,712
flops), four-state on the RTL and on the routed netlist (3 runs judged, 5 listed), clock tree (worst skew 0.291 ns,
insertion 2.524 ns, reset spread 0.457 ns), SRAM input hold (+0.374 ns slow, +0.104 ns fast), gate closures (4 in 4
gaps) and utilization over the L (59.3%).

Mutant 92 is new: ``issue`` inverted where ``tracking.position`` is loaded moves a mid-burst overrun by one sample.
Release 1.0's bench measured the overrun to the word and caught it, and release 1.1's no longer does. The run that
would catch it is described in the testbench notes and is not written.

Equivalence
-----------

Sign-off's equiv check proves the ECO's routed netlist against the patched RTL's synthesized netlist. Its rtl check
compares the routed netlist with the patched RTL, and 34 of its 28,552 compare points (the search engine's
``partial_cross`` registers) rest on 20,000 random cycles, not on a proof, as in release 1.0. The project's own
proof covers them: ``make eco-equivalence`` proves the whole routed netlist of release 1.1 equal to the patched RTL,
from reset with ``scan_en`` held low and the scan outputs removed, and ended EQUIVALENT (exit 0). That proof pairs no
registers one to one, so it covers every register, ``partial_cross`` included, but only for states reached from
reset.

From a clean checkout of v1.1
-----------------------------

A clone of the project, checked out at the tag ``v1.1`` (commit ee8e781), rebuilt release 1.0's flow, the ECO and
the views with ``make signoff`` in 32 minutes on this machine and passed, and every own check that followed passed
with the figures above. Its last lines::

    PASS  frozen       6 of 6 items passed, 206 s
    PASS  drc          3 of 3 items passed, 1677 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS merak_demod_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

``signoff run signoff/merak_demod_eco.toml --release`` then ran on the same build in 12 minutes and passed::

    PASS  drc          3 of 3 items passed, 680 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS merak_demod_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check was not applicable in the clone, which has no locked copy of the limits beside it; in the project it
passed. The release run left the kit's extra DRC rules out at this size, by its own note, and ``make signoff`` ran
them on the same layout and passed.

Release 1.0's configuration
---------------------------

After the ECO work, ``make signoff-1.0`` in the project rebuilt release 1.0's views and judged its layout with its
own configuration. It passed with release 1.0's recorded figures, and every own check passed on that layout::

    PASS  drc          3 of 3 items passed, 1636 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS merak_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not run or not checked
----------------------

- The stall limits of review O2 and O4, and O3 beyond 6.55 ms, are stated in the interface document and have no run.
- Review O1's case, a front-end reset still asserted when the decoder takes the held symbol, has no run: the bench
  releases the reset before the decoder resumes. The review's own probe showed the fault on the RTL before the fix.
- Release 1.0's flow never applied the SRAM inputs' tighter edge limit: ``limit_sram_inputs`` finds its pins with a
  filter that matches nothing in the routed stages, and the timer refuses a transition limit on pins; the tools page
  quotes both messages (section "SRAM input edge limit"). Sign-off's electrical check passed on the SRAM inputs in
  both releases. The release 1.0 scripts stay as they are.
