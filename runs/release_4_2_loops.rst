Carrier loop for weak bursts (release 4.2)
==========================================

Release 4.2 is release 4.1 with the carrier loop rebuilt so that detected weak bursts keep their lock, laid out anew
on release 4.0's floorplan with release 4.1's reset padding and new clock-tree settings. Model figures come from
``model/loop_levels.py`` in release 4.2's copy, or from scratch copies of the model where a line says so. Layout
figures are the flow's own reports at the slow corner (setup) and the fast corner (hold), unless a line names
sign-off or the project's clock-tree check.

The fault
---------

Release 4.1 scaled the loop errors by ``2^g`` and narrowed the payload's gains, and still decided symbols wrong in
detected bursts at +1-chip magnitudes of 8 to 12 (noise 12 per component), with no flag. Every output matched the
model, so the bench's comparison with the model could not see it, and the weak scene's generator refused any burst
that decided wrong. In scratch copies of the model at magnitude 8, most wrong bursts decided their first symbols
right and then lost a quarter turn every few symbols, with the frequency that the preamble handed over off by 21
units rms (release 4.1's loops, 2,000 bursts). Four causes showed in the traces:

- the seeds leave the phase anywhere on the circle, and pulling in from up to half a turn drove the frequency
  integrator by 100 to 170 units before the phase settled;
- constant preamble gains wide enough for that pull-in left the frequency noisy at the preamble's end;
- the payload's decision-directed error on 32-step partial sums was decided wrong often at these levels;
- the floor of the filter's arithmetic shift gave each frequency update a bias of half a unit, which at the
  payload's narrow gains (``kf + 4``, up to 16 with a low g) became a steady drift of tens of units.

The loops
---------

Each change was judged on 2,000 bursts at magnitudes 8 and 12 with a fractional start (scratch copies of the model,
seed 42), and kept only where it helped:

============================================================  ============  =============  ==================
loops                                                         wrong at 8    wrong at 12    frequency at 8
============================================================  ============  =============  ==================
release 4.1                                                   29.4%         1.6%           20.8 units rms
increments rounded half up                                    25.2%         1.1%           20.7
and a coarse phase (nearest eighth turn) at update 0          24.9%         0.8%           20.6
and preamble gains falling at updates 4 and 8                 12.9%         0.2%           7.3
and the payload updating once per symbol on its sum           3.1%          0.1%           7.3
and payload gains falling over symbols 0 to 3                 1.9%          0.1%           7.3
and theta seeded at half a table step (release 4.2)           1.9%          0.1%           7.2
release 4.2 fed the sent symbols in place of its decisions    1.9%          0.1%           7.2
============================================================  ============  =============  ==================

Tried and dropped: decisions on the running symbol sum at each segment (13% at 8 with the old preamble), skipping
each symbol's first segment, least-squares gains ``6 / (n (n + 1))`` from update 2 (unstable with the 8-step loop
delay, 4% to 8%), gains falling sooner in the preamble (the frequency had not pulled in, up to 24% at magnitude 40),
finer normalization of the errors by the peak energy (no change), a smaller timing gain in the payload (1.9% against
2.1%, within the spread), and a despreader running one symbol behind the loop with the loop's phase projected back
(1.2%; it would delay every symbol on the decoder link by a symbol, so it was not taken).

The last row shows that the remaining wrong bursts do not come from the loop's own decisions. Scratch runs with the true carrier phase
traced them: at magnitude 8 the loop's phase error over the first payload symbol is 11 degrees rms and 6 by the
twelfth, and a least-squares fit of the preamble's 512 samples predicts the first symbol's phase to about 10 degrees
at that level, so no loop that decides a symbol when it ends holds it much closer. 14 of the 16 wrong bursts of 1,000
had one symbol wrong, 2 a lost lock.

The model's table (release 4.2's copy, ``model/loop_levels.py --bursts 2000``, seed 42, C = 8):

=========================  =====  =====  =====  =====  =====  ===========
``A``                      6      8      10     12     15     20 to 160
=========================  =====  =====  =====  =====  =====  ===========
whole sample, loops        5.7%   0.3%   0.05%  0      0      0
fraction, loops            19.5%  1.9%   0.3%   0.05%  0      0
fraction, locked           0.7%   0      0      0      0      0
release 4.1, fraction      67.3%  30.1%  11.2%  1.6%   0.1%
=========================  =====  =====  =====  =====  =====  ===========

The last row is release 4.1's copy and its own ``model/loop_levels.py --bursts 2000 --seed 42`` (frequencies within
+-224 units). At C = 22 (1,000 bursts) the loops give
19.7%, 2.1%, 0.5% and 0 at 6, 8, 10 and 12.

The RTL keeps one shifter per gain, whose amount now comes from a 4-bit preamble update count and a 2-bit payload
symbol count, and the rounding bit enters the frequency adder as a carry. The coarse step compares ``32 |PQ|`` with
``13 |PI|`` and writes the octant into the top three bits of ``dtheta``. The carrier filter still updates in one cycle
and 9 cycles lie between the SRAM read and the NCO phase (tracking unit test); the burst cycle counts are unchanged
(``bench_burst_cycles`` 21,361).

The test
--------

The weak scene of the ``mixed`` run (``eco/release_4_2/tb.patch``, written apart from the RTL) sends 24 bursts, by
turns at magnitudes 8 and 12, alone in their slots, with random code, payload, phase, frequency (-240 to +240 units)
and start within 40 samples of the marker at a fraction of a sample, and takes them as they come. The bench judges
every detected, whole burst's hard decisions against the sent symbols, besides the bit-exact comparison with the
model. Release 4.1's RTL and cases fail it::

  BENCH FAIL mixed: weak burst 6 (tick 33980, magnitude 8): 11 of 12 symbols decided wrong
  BENCH FAIL mixed: weak burst 22 (tick 123452, magnitude 8): 8 of 12 symbols decided wrong

Release 4.2 passes it::

  weak: 24 of 24 bursts detected and judged, 0 decided wrong, 0 not detected

The tracking unit test takes 76 vectors from release 4.2's model (``tests/unit/gen_tracking_vectors_r42.py``) and
passes all on release 4.2's RTL, and 75 fail on release 4.1's (``make r42-unit-test``). Its new cases reach all
eight coarse octants and two symbol sums on ``|SI| = |SQ|``, the payload decision's tie, which the margins scene's
fade no longer reaches now that the payload decides on symbol sums (the generator's fade-tie check went with it).

Layout
------

Release 4.2 is laid out anew from synthesis on release 4.0's floorplan, with release 4.1's reset padding and spare
stage. The loops add 288 cells to the north-west region (``u_tracking`` and ``u_decoder_link``, 7,209 to 7,497) and
the start stays at 48.1% of the L's core. The spare stage places 34 clusters, 544 spares and 170 tie cells.

With release 4.1's flow settings the new netlist met timing (setup +0.321 ns, hold +0.069 ns) but the clock-tree
check failed as release 4.1's had, and by more::

  hclk       slow       1.4046     1.5337  +0.1291  MISS
  clock tree: FAIL worst skew 0.730 ns, ... 2 misses, first: slow clk_scan skew 0.730 ns > 0.6

The trials that found the cause ran from the reset stage on copies of release 4.1's and 4.2's placements. The tree
builder put a top buffer at the middle of the buffers below it. With release 4.1's 30 extra hclk leaves, three of
hclk's four level-3 buffers served the time-plan queue at the east end, so the top buffer fell on ring bank 1 and
the ring's macro rule moved it out east: the root mux stood at (2128, 260) um, 725 um east of the hclk pin and about
900 um from the 1,590 sinks to the west, which came 0.07 to 0.09 ns later (level-3 input 0.93 ns against 0.85 ns in
release 4.0, whose two-child middle happened to be moved out on the west side). Above the leaves no span bound held,
so level-1 buffers drove the status transfer's gates of four or five flops up to 830 um away, hclk's latest sinks. In
shift, release 3.0's scan offset for hclk alone, set when hclk was the latest domain, put hclk's early groups 0.34 ns
below clk_core's mean.

====================================================  ==============  ==============  ===================
trial (clock-tree check, slow corner)                 hclk vs 1.2     clk_scan shift  note
====================================================  ==============  ==============  ===================
release 4.1's layout as built                         +0.163          0.696
top buffer weighted by sinks                          +0.054          0.601           clk_fe -0.104 miss
and no hclk scan offset                               +0.069          0.614
and hclk's port gates one level higher                +0.007          0.620
weighted top, offset removed, branch span             +0.064          0.564           WNS +0.016 ns
and the lift                                          +0.057          0.549           clk_fe -0.109 miss
chosen settings on release 4.1's netlist              +0.050          0.554           all pass
chosen settings on release 4.0's netlist              +0.017          0.448           all pass
release 4.2's netlist, release 4.1's settings         +0.129          0.730
release 4.2's netlist, chosen settings                +0.100          0.587           all pass
====================================================  ==============  ==============  ===================

Lifting clk_fe's port gate as well swung its 16 port registers to -0.104 or -0.109 ns whenever the global routes
gave their gate no pad (3 of 6 runs), so clk_fe stays at its own level. On release 4.2's netlist these did not add
margin to hclk: no hclk lift (+0.111 ns), every upper buffer weighted (+0.099 ns but hclk's own spread 0.527 ns), a
1,000 um bound on the upper levels (+0.133 ns). The chosen settings are ``flow/release_4_2/settings.tcl``:
``clock_root_weighted {hclk}``, ``clock_branch_span {hclk 300 clk_ncr 300}``, ``clock_port_lift {hclk {h*}}`` and
``clock_scan_offsets {hclk 0.10 clk_fe 0.10 clk_ncr 0.10}``; ``trees.tcl`` adds the weighted top buffer and the
branch span to release 4.1's trees. The reset stage with the new trees gives a DEF equal to release 4.1's.

Release 4.2's layout (``make r42-final``, 8 threads; the fresh clone's final DEF is byte for byte the same):

=================================================  ==============  ==============
figure                                             release 4.1     release 4.2
=================================================  ==============  ==============
setup, func, slow (flow)                           +0.219 ns       +0.320 ns
hold, fast (flow)                                  +0.068 ns       +0.097 ns
clk_scan skew in shift (check, slow)               0.696 ns        0.587 ns
clk_core skew (check, slow)                        0.553 ns        0.587 ns
hclk port registers against release 1.2 (slow)     +0.163 ns       +0.100 ns
clk_core and clk_fe port registers (slow)          -0.034, -0.002  -0.090, -0.009
port registers, fast corner (clk_core)             +0.004          -0.018
port registers, fast corner (clk_fe, hclk)         +0.005, +0.029  -0.025, -0.025
reset release per domain, slow and fast            0.90, 0.39 ns   0.68, 0.30 ns
insertion (check)                                  2.53 ns         2.50 ns
=================================================  ==============  ==============

hclk's slow figure sits at the bound itself (1.5046 ns against 1.4046 ns), with no margin, and clk_core's port mean
and skew lie close to theirs. Both come with release 4.2's placement: release 4.1's flow on the same netlist gave
clk_core -0.078 ns and 0.579 ns.

Sign-off
--------

The first clean-clone run, at db5f948 (``make signoff SIGNOFF_ARGS=--record`` as the first and only target in a
fresh clone with ``build`` linked to an empty folder), failed four groups on one pin and was stopped by hand after
the ``rtl`` group::

  FAIL  structure    5 of 7 items passed
        fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (hrdata_22_port_buffer)
        fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": hrdata[22]
  FAIL  equiv        5 of 7 items passed
        fail outputs: 1 of 54 outputs differ from the synthesised netlist: hrdata[22]
  FAIL  gatesim      12 of 24 items passed
        ... BENCH FAIL ahb: after power-on reset: register 0x004 reads 0x00400000, expected 0x00000000

Placement had left ``hrdata[22]`` driven by an inverter (``rebuffer15281``), so repair put a port buffer in front of
it. For an output, repair moves the port onto the buffer's new net, and the old net, from the inverter to the
buffer's input, kept the name ``hrdata[22]``, which sign-off took for the port. No earlier release's DEF has such a
net. Release 4.2's settings now have repair rename it (``port_buffer_rename``, net ``hrdata_22_port_buffer_in``);
release 4.1's repair to final, rebuilt with the change in place, gives the same DEFs byte for byte. On the new
layout ``signoff run --only structure,equiv,rtl,gatesim`` passed all four, with the clock-tree check and timing as
before.

The recorded run is the second, at 6de43e2, from an empty build folder (60 minutes). Its final DEF is byte for byte
the one built beside it in the working tree::

  SIGNOFF PASS merak_demod_loops: 30 passed; not applicable: rebuilt, levels, faults, record
  figures: bench_burst_cycles=21361 ... power_mw=39.329 period_ns=8.51 setup_slack_ns=0.3286 hold_slack_ns=0.081623

Coverage 99.4% of lines and 99.1% of branches, mutants 93% (28 of 30) and 95% (19 of 20), the same three survivors
as release 4.1's (0, 19 and the timing loop's constant, now numbered 108). The bench took 42 s of simulation in all.
The project's own checks on that layout:

- clock tree: PASS worst skew 0.587 ns, insertion 2.498 ns, reset spread 0.679 ns per domain and 0.487 ns per tree;
  port-register means clk_core -0.090, clk_fe -0.009, hclk +0.100 ns (slow), -0.018, -0.025, -0.025 ns (fast);
- scan capture: PASS 1004 patterns, 8822156 captured bits and 1504 output strobes, 0 bits differ;
- scan shift PASS (8 chains, 8,789 flops, 599 gate enables held low), four-state RTL and netlist PASS, SRAM hold
  PASS (+0.340 ns slow, +0.097 ns fast), gate closures PASS (4 closures in 4 gaps, 0 inside 4 bursts), floorplan
  check PASS (largest register distance 192.7 um, 34 clusters);
- power report: FAIL, accumulator and rotation power 4.931 mW over 4.6 mW (releases 2.2 to 4.1 the same way);
  datapath gate open cycles 16,602.0 per search, within 16,988;
- unit tests on release 4.2's copy: sample ring 132 passed, its bad copies 9, tracking 76, queue skew 28;
  tracking on release 4.1's RTL 75 of 76 failed, as it must;
- fault copies: 6 of 6 failed as expected, the clean copy passed; check tests PASS; floorplan check tests PASS;
- two-step proof of the routed netlist: EQUIVALENT at both steps.

``signoff run --release`` on the same build (17 minutes)::

  SIGNOFF PASS merak_demod_loops: 31 passed; not applicable: rebuilt, levels, faults

with ``record`` 16 of 16 against the recorded figures. Release 4.2 is nevertheless not signed off: its sign-off run
passes, and the power report's accumulator bound misses, as in every release since 2.2.

The ``tool:`` row of the frozen start was tried again: ``signoff run --only frozen`` with release 1.2's final DEF as the
start stopped as before (``ODB-0092 unknown library cell referenced (RM_IHPSG13_2P_512x32_c2_bm_bist)``), so release
4.0's frame stays the start.

Not run
-------

The B_CLK arrival window of the ring macros was not read for release 4.2; the sign-off slack and the SRAM hold check
pass. The trial layouts of the clock settings ran from the reset stage and were judged by the clock-tree check and the
flow's timing only. Earlier releases' ``make signoff-*`` targets were not run with this Makefile; release 4.1's layout
was rebuilt from repair to final and compared byte for byte, and its clock-tree check was not run again.
