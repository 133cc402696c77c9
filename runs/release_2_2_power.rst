Power recovery, second step (release 2.2)
==========================================

Release 2.2 puts the search engine's rotation registers and accumulators behind one clock gate, gates most of the
enable groups that release 2.0 left with their multiplexers, and retunes the trees, on release 1.2's outline, pins
and pin order. The goal is at most 40.0 mW on the ``workload`` run at the typical corner, against release 2.0's
45.50 mW. Power figures are sign-off's power check (typical corner, the whole ``workload`` run, activity from a run
without cell delays), split by ``scripts/power_report.py``.

The RTL gate
------------

``eco/release_2_2/rtl.patch`` adds ``u_search_engine.u_datapath_gate`` (the ``clock_gate`` wrapper, test pin on
``scan_en``) with the enable ``sector_valid | rotate_valid``, and clocks ``rotated_i``, ``rotated_q`` and the
accumulators from it. The design plan (Clock gating, Release 2.2) gives why no energy depends on a shut cycle.

The search engine's unit test on the patched copy (``tests/unit/run_search_gated.sh``) compares every energy of 13
scenes per correlator count with the model: writer-paced windows at a sample every two and three cycles, at
irregular gaps and at the front end's rate, aborts in pass 0 (on a ``sector_valid`` and on a ``rotate_valid``
cycle), in pass 5 and in group 1, each followed by a search that is checked whole. 220 passed, 0 failed, at 8 and 11
correlators. Copies of the patched RTL with a wrong enable fail it:

===========================================================  ==================  =============================
enable of the copy                                           result              energies wrong per scene
===========================================================  ==================  =============================
``sector_valid``                                             202 of 220 passed   26 to 63
``rotate_valid``                                             202 of 220 passed   20 to 59
``sector_valid | (rotate_valid && rotate_last)``             206 of 220 passed   16 to 32, paced scenes only
===========================================================  ==================  =============================

The gate opens once per read and once more after each run of reads. At 8 correlators an unpaced search opens it for
16,385 cycles, and the paced scenes for 16,641 (front end's rate) to 16,897 (a sample every two cycles).

Sign-off's mutant draw on the patched RTL (``--only lock,design,bench,coverage,mutants``) passed, with survivors 0,
14 and 109, the three that earlier releases list; no mutant fell on the gate's enable. The locked testbench passes
unchanged on the patched RTL.

Synthesis
---------

Release 2.0's synthesis kept the multiplexer of every enable behind a crossing's reset. Those resets are the AND of
two domains' raw resets, which synthesis takes for no reset input. The view's new placeholders (design plan,
Release 2.2) gave the gates; timing the crossings did not:

==============================================================  =====  ==========  ==========================
synthesis run                                                   gates  gated bits  decided
==============================================================  =====  ==========  ==========================
release 2.0's view and list, with the datapath gate             343    1,596       the crossings' groups stay
clocks at multiples of clk_core's period, crossing exceptions   343    1,596       exceptions are not the
off (two runs, with and without the hclk to clk_core one)                          cause, dropped
crossing resets as placeholders                                 543    2,558       the queues' write sides
as above, handshakes' hclk halves with placeholders of their    570    2,687       release 2.2
own
as above, configuration queue's storage gated                   698    3,295       rejected in layout
==============================================================  =====  ==========  ==========================

Release 2.2's synthesis (``build/r22/flow/synth/view``) reports 570 gates over 2,687 bits, no gate for 109 bits in
small sets and 146 with a late or untimed enable. The configuration copy of ``burst_sequencer`` (536 bits) is among
those 146: its enable decodes the configuration word through the queue's read multiplexer. ``make r22-synth``
writes the counts by unit to ``build/r22/flow/synth/gating_counts.rst``, and the plan lists each group with its
decision.

Layout trials
-------------

Each trial ran the whole flow to the final stage (slow corner, extracted; port-register means are the clock-tree
check's, against release 1.2's, with a limit of 0.1 ns). The trials' settings were not committed, and their
runs-table rows carry the commit they ran beside with a plus.

=========================================  ========  ========  =======================  ========  ================
layout                                     clk_core  clk_scan  port means moved (ns)    power mW  decided
                                           latest    latest    clk_core, clk_fe, hclk
=========================================  ========  ========  =======================  ========  ================
release 2.0's trees                        2.501     2.494     -0.127, +0.062, +0.131   40.36     means missed
two pads ahead of clk_core's mux, hclk     2.612     2.517     -0.034, +0.079, +0.035   40.42     means held
targets 0.1 ns earlier
hclk groups left ungated, two pads         2.630     2.489     +0.032, +0.129, +0.061   \-        clk_fe missed
configuration queue's storage gated        2.591     2.586     +0.013, +0.129, +0.138   \-        rejected,
                                                                                                  clk_scan skew
                                                                                                  0.673 ns
as above, release 2.0's hclk targets       2.594     2.577     +0.019, +0.104, +0.135   \-        rejected
two pads, earlier hclk targets, ``buf_8``  2.663     2.566     -0.016, +0.090, +0.030   \-        clk_fe close
branch buffers
as above, clk_fe targets 0.05 ns earlier   2.637     2.547     -0.046, +0.086, +0.035   38.87     release 2.2
=========================================  ========  ========  =======================  ========  ================

The release layout came out byte for byte as its trial (DEF and netlist). The ``buf_8`` branch buffers took the
upper levels from 6.10 to 4.73 mW. The tree behind the datapath gate has 459 cells, five levels and 1,224 sinks.

Power
-----

Sign-off's power check on the release layout gives 38.87 mW (goal 40.0). By kind and by unit against release
2.0's run, from ``scripts/power_report.py`` (mW; cells in brackets by kind, flip-flops in brackets by unit):

=======================  ===========================  ===================================
kind                     release 2.0                  release 2.2
=======================  ===========================  ===================================
flip-flops               24.84 (8,645)                20.76 (8,645)
clock gates              0.84 (344)                   1.08 (576)
clock tree leaves        7.61 (1,602 ``buf_4``)       6.13 (1,411 ``buf_4``)
clock tree upper levels  6.31 (333 ``buf_16``)        4.73 (225 ``buf_8``, 116 ``buf_16``)
clock tree pads          1.38 (545 ``buf_2``, 26      1.63 (618 ``buf_2``, 29 ``buf_4``)
                         ``buf_4``)
clock port buffers       0.07                         0.08
logic and other buffers  3.43                         3.46
SRAMs                    1.02                         1.02
total                    45.50                        38.87
=======================  ===========================  ===================================

===================  =============  =============
unit                 release 2.0    release 2.2
===================  =============  =============
clock trees          15.37          12.56
search_engine        13.22 (10.73)  11.68 (9.26)
burst_sequencer      3.92 (3.81)    3.91 (3.80)
sample_ring          2.16 (1.16)    2.14 (1.14)
tracking             1.75 (1.10)    1.75 (1.10)
configuration queue  1.45 (1.45)    1.45 (1.45)
ahb_regs             1.43 (1.43)    1.43 (1.43)
descriptor queue     1.01 (1.01)    0.07 (0.07)
time-plan queue      0.71 (0.71)    0.04 (0.04)
status handshake     0.71 (0.71)    0.09 (0.09)
core_clock_control   0.66 (0.66)    0.65 (0.65)
fe_ingest            0.52 (0.45)    0.52 (0.45)
peak_picker          0.51 (0.45)    0.51 (0.45)
search_grid          0.48 (0.43)    0.48 (0.43)
decoder_link         0.10 (0.04)    0.10 (0.04)
other                1.51 (0.71)    1.50 (0.36)
===================  =============  =============

Against the design plan's expectation by group (Clock gating, Release 2.2), in mW:

==============================================  ========  ============================================
group                                           expected  measured
==============================================  ========  ============================================
search engine's datapath gate, with its leaves  2.5       1.54 in the unit; the 431 tree cells behind
                                                          the gate take 2.31 with the gate open in
                                                          0.680 of its clock's cycles
configuration copy                              2.2       0, not gated
descriptor and start queues, status handshake   1.9       1.74 (0.94, 0.18, 0.62)
hclk groups                                     1.0       0.75 (time-plan queue 0.67, network-time
                                                          handshake 0.08; the status handshake's hclk
                                                          half is in the row above)
smaller groups                                  0.8       0.07 (``ncr_timer``)
``buf_8`` branch buffers                        \-        1.58 in the upper levels
==============================================  ========  ============================================

The power report's bounds (review W1), on the same run:

====================================  ==========  ========  ======
figure                                measured    bound     result
====================================  ==========  ========  ======
accumulator and rotation power (mW)   4.885       4.600     missed
datapath gate open cycles per search  16,602.5    16,988    met
====================================  ==========  ========  ======

The gate is open in 0.680 of its clock's cycles (4 searches on the workload, counted from the search engine's
``done`` register and equal to the bench's 4 bursts; each dump gate opens 32.00 times a search, as it should). The
flip-flops' clock pin, at 0.0218 pJ a cycle (design plan, Clock gating), accounts for about 2.1 mW of the 4.885 at
that open share, against about 3.1 mW in release 2.0. The rest, about 2.8 mW, goes with the accumulators' own data
toggles, which no clock gate removes, so the 4.6 mW bound was not reachable with this gate. ``make signoff`` fails
on this miss after SIGNOFF PASS, and ``tb/pending`` lists it.

Sign-off
--------

From a fresh clone of commit d090e7e, ``make signoff SIGNOFF_ARGS=--record`` built every result from the committed
files (release 1.0's flow, release 1.1's ECO, release 2.0's and release 2.2's synthesis and layout) and gave::

    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS merak_demod_power: 30 passed; not applicable: rebuilt, levels, faults, record

with func, shift and capture at the slow, typical and fast corners and the frozen check against release 1.2's
routed DEF (ports, pins, pin order and outline unchanged). Setup +0.543 ns (func, slow, from
``u_config_queue.read_binary[2]`` into ``u_burst_sequencer.code_words[9][9]``, the configuration copy's path),
hold +0.105 ns (fast), capture setup +9.17 ns and removal +0.176 ns, IR drop 0.090%, DRC, LVS and antennas clean,
47,824 placed cells. The rtl check rests 51 of its 28,531 compare points (``partial_cross``) on random cycles, as
in release 2.0. Then every own check passed on the layout but the power report's power bound:

- scan capture: 1,004 patterns, 8,677,580 bits and 1,504 strobes equal to the RTL's, 576 of 576 gates both ways,
  reset pins seen changing rst_core_n 1,546 of 1,546, rst_fe_n 193 of 193, rst_ncr_n 146 of 146 and hresetn 1,395
  of 1,395
- scan shift with 576 gate enables held low, four-state on the RTL and the routed netlist
- clock tree: skew 0.442 ns, insertion 2.637 ns, reset spread 0.634 ns; behind the datapath gate 1,224 sinks, 431
  buffers in five levels, latest 2.552 ns (func, slow) and 2.461 ns (shift, slow); port-register means moved
  -0.046, +0.086 and +0.035 ns (clk_core, clk_fe, hclk, slow) from release 1.2's
- SRAM hold +0.363 ns slow and +0.119 ns fast, gate closures, the floorplan check
- the check tests, among them the capture check's bus-reset bad input (15 flops tied, each reported) and a flop
  off the chains, and the clock-tree check's gate cases on release 2.0's database (12 passed)
- the two-step proof of the routed netlist, both steps EQUIVALENT

``signoff run --release`` on the same build then gave SIGNOFF PASS (31 passed, record 16 of 16), with its own note
that the kit's extra DRC rules were left out at this size; ``make signoff`` had run them::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS merak_demod_power: 31 passed; not applicable: rebuilt, levels, faults

The layouts of releases 1.0, 1.1, 2.0 and 2.2 in that clone came out byte for byte as the project's builds (final
DEF and netlist of each). ``make power-report-test`` passed (27 cases, among them each bound failing on a bad copy).
CI in a fresh clone passed in 14 minutes 23 s beside the sign-off run, and again at 7b61cd8 in 17 minutes 21 s
beside ``make signoff-1.0``; it shows the capture constraints read
failing on a copy with a line that names no pin.

Earlier releases
----------------

``make signoff-2.1`` with release 2.2's Makefile gave SIGNOFF PASS (31 passed, record 16 of 16), with every own
check on release 2.0's layout, the capture check with its reset patterns among them (1,004 patterns, 8,677,580 bits,
0 differ, every reset pin seen), the check tests and the two-step proof.

``make signoff-2.0`` with release 2.2's Makefile gave SIGNOFF PASS (31 passed, record 16 of 16), with every own
check, the check tests and the two-step proof.

``make signoff-1.0`` with release 2.2's Makefile gave SIGNOFF PASS (30 passed, record 16 of 16), with every own
check.

``make signoff-1.1`` and ``make signoff-1.2`` ran with the first release 2.2 changes to the Makefile,
whose recipes for them are those of release 2.2's Makefile. Both gave SIGNOFF PASS (31 and 30 passed, record 16 of
16) and every own check. The clock-tree check's script changed after them; run on release 2.0's database without
``--behind-gate``, it gives the same report as before.

Not run or not checked
----------------------

- The accumulator and rotation power bound of 4.6 mW is missed (above).
- The configuration copy, the configuration queue's storage and ``ahb_regs`` stay ungated (design plan).
- Tie cells at the SRAM inputs are not shared (design plan, Release 2.2); a script that shares them in the
  synthesis netlist was tried and set aside, since placement's tie repair gives every pin its own tie again.
- The balancing pads in front of release 2.0's inferred gates (review G13) stay.
- No mutant of the draw fell on the datapath gate's enable; the unit test's three wrong enables stand in for them.
- Glitch power is left out by the power check (its activity comes from a run without cell delays).
