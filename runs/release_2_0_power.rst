Power recovery by clock gating (release 2.0)
=============================================

Release 2.0 implements release 1.2's RTL anew with clock gates that synthesis infers on the enable registers, and
clock trees sized for power, on release 1.2's outline, pins and floorplan. The goal is at most 47.0 mW on the
``workload`` run at the typical corner, a fifth below release 1.2's 58.7 mW. Sign-off's power check on release
2.0's final layout gives 45.50 mW. Every figure here is sign-off's power check (typical corner, the whole
``workload`` run, activity from a run without cell delays) unless the row says otherwise.

Release 1.2's power
-------------------

From the power check's list by instance in this session's rebuild of release 1.2 (``make signoff`` of
``merak_demod_capture``, SIGNOFF PASS, 30 passed), against release 2.0's final layout:

==================================  ===============  ===============
kind                                release 1.2      release 2.0
==================================  ===============  ===============
flip-flops                          30.69 (8,712)    24.84 (8,645)
clock gates                         0.01 (5)         0.84 (344)
clock tree leaves                   14.43 (1,634     7.61 (1,602
                                    ``buf_8``)       ``buf_4``)
clock tree upper levels             6.10 (243        6.31 (333
                                    ``buf_16``)      ``buf_16``)
clock tree pads                     2.95 (612        1.38 (545
                                    ``buf_4``)       ``buf_2``, 26
                                                     ``buf_4``)
clock port buffers                  0.08             0.07
logic and other buffers             3.32             3.43
SRAMs                               1.02             1.02
total (mW)                          58.69            45.50
==================================  ===============  ===============

By unit (all cells of the unit, flip-flops in brackets), in mW:

====================  ==============  ==============
unit                  release 1.2     release 2.0
====================  ==============  ==============
clock trees           23.57           15.37
search_engine         13.76 (11.57)   13.22 (10.73)
burst_sequencer       4.76 (4.74)     3.92 (3.81)
tracking              3.76 (3.42)     1.75 (1.10)
sample_ring           2.15 (1.15)     2.16 (1.16)
configuration queue   1.47 (1.47)     1.45 (1.45)
ahb_regs              1.44 (1.44)     1.43 (1.43)
peak_picker           1.09 (1.09)     0.51 (0.45)
descriptor queue      1.03 (1.03)     1.01 (1.01)
decoder_link          0.76 (0.76)     0.10 (0.04)
fe_ingest             0.75 (0.74)     0.52 (0.45)
time-plan queue       0.72 (0.72)     0.71 (0.71)
status handshake      0.71 (0.71)     0.71 (0.71)
core_clock_control    0.66 (0.66)     0.66 (0.66)
search_grid           0.48 (0.43)     0.48 (0.43)
other                 1.61 (0.79)     1.51 (0.71)
====================  ==============  ==============

Gating took 5.9 mW off the flip-flops, most of it in tracking, the decoder link and the peak picker, and the trees
8.2 mW, most of it in the leaves. The search engine keeps 10.7 mW in its flip-flops: its accumulators and rotation
registers have no enable and take every edge while clk_core runs.

Synthesis
---------

Release 1.2's sources with ``set_clock_gating`` as they stand got no gate: synthesis infers none for a register
whose clock comes through a clock mux. With the muxes as buffers it gated 31 bits, since a register whose enable is
unknown in reset kept its multiplexer while its reset came through ``reset_sync``'s test-mode bypass or the soft
reset's AND. The synthesis view (design plan, The synthesis view) turns these into placeholder buffers, and a
netlist step puts the RTL's cells back. Small test designs showed each of these causes in isolation (tools page,
log excerpts).

==========================================  ======  ==========  ==========================================
synthesis run                               gates   gated bits  what it decided
==========================================  ======  ==========  ==========================================
RTL as it stands                            0       0           a clock mux blocks gating
clock muxes as buffers                      7       31          resets through the bypass block it
view, reset ports timed, first              482     2,258       the view works; hclk's tree then deepened
view, hclk and clock control left out       339     1,580       release 2.0
==========================================  ======  ==========  ==========================================

Release 2.0's synthesis (``build/r20/flow/synth/view``): 38,764 cells, 8,645 registers, 713,317 um2 without the
SRAMs, against release 1.2's 41,518 cells, 8,712 registers and 734,990 um2. Of the 4,814 registers with an
enable, 1,580 sit behind the 339 inferred gates (groups of three to five). Left without a gate: the 65 bits that
``overrun`` loads (review P1), the 16 of ``core_clock_control``, every hclk register (the register shadow, the
configuration queue's storage, the time-plan queue's write side and the handshakes' hclk halves, 1,723 bits with
an enable), and 1,430 bits that synthesis left with their multiplexers (the configuration copy in
``burst_sequencer``, 536 bits, the write sides of the descriptor and start queues, the handshakes' other halves).
Its note counts 1,102 bits with a late or untimed enable and 94 in sets under three, and names no reason for the
rest. The
worst gate enable slack by synthesis's estimate is +1.98 ns (all 344 gates are listed in
``gate_enable_slack.rpt``; its first lines)::

    Endpoint u_decoder_link/clockgate$_17/GATE, slack 1.9763, from dec_ready
    Endpoint u_decoder_link/clockgate$_25/GATE, slack 1.9996, from dec_ready
    Endpoint u_decoder_link/clockgate$_5/GATE, slack 2.0343, from dec_ready

On an earlier build of the layout the worst gate enable path had +1.94 ns at the slow corner (review G1); on the
final layout sign-off's func setup slack, gating checks included, is +0.810 ns, on a path that ends at no gate. ``make r20-synth`` writes the counts by unit to
``build/r20/flow/synth/gating_counts.rst`` (``scripts/gating_counts.py``).

Trees
-----

The first tree with the gates, built as release 1.0's (a gate joins its parent three levels above its own tree),
put clk_core's latest sink at 2.89 ns and clk_scan's at 3.06 ns at the clock tree stage, against 2.7 ns, and
hclk's at 2.23 ns: the 482 gates joined the trees three levels up and forced them one level deeper. Measured
before balancing, gated registers came 0.5 to 0.6 ns early of the free ones. The runs that followed, all at the
clock tree stage with the placement estimate (slow corner, latest sink in ns):

====================================================  ========  ========  ======  ==========================
change                                                clk_core  clk_scan  cells   decided
====================================================  ========  ========  ======  ==========================
release 1.0's trees, 482 gates                        2.890     3.060     3,451   gates join too high
gates join one level up                               2.366     2.480     2,904   hclk still 1.92 mean
gates drive their registers, no leaf                  2.375     2.515     2,914   hclk 2.11: leave hclk out
hclk left out (339 gates)                             2.695     2.770     2,757   outliers set the target
balancing to release 1.0's latest arrival             2.580     2.654     2,910   the mean holds
``buf_4`` leaves, ``buf_8`` upper levels              2.954     3.026     2,113   upper levels need buf_16
as before, gates two levels up                        3.280     3.383     2,048   rejected
``buf_4`` leaves, ``buf_16`` upper levels             2.645     2.718     2,579   SRAMs latest
``buf_2`` leaves                                      2.598     2.672     2,689   see below
``buf_4`` leaves, leaf span 60 um                     2.705     2.774     3,333   rejected
``buf_2`` leaves, SRAM pins two levels up             2.514     2.635     2,649   SRAMs no longer latest
as before, ``buf_1`` pads                             2.762     2.930     2,836   a weak pad can't drive an
                                                                                  SRAM pin
====================================================  ========  ========  ======  ==========================

The runs that reached the final layout (final stage, extracted, slow corner). The trial settings were not
committed; the runs table marks their rows with the commit they ran on and a plus:

=========================================  ========  ========  ========  ======  ====================================
layout                                     clk_core  clk_scan  power mW  pads    decided
                                           latest    latest
=========================================  ========  ========  ========  ======  ====================================
first, ``buf_8`` leaves, ``buf_4`` pads    \-        \-        54.03     1,314   1,314 pads cost 5.5 mW
``buf_2`` leaves                           2.665     2.738     46.95     800     clk_scan over 2.7 ns; routing
                                                                                 pads chased the latest sink
``buf_4`` leaves, routing to targets       2.496     2.647     47.36     799     clk_core's port mean 0.093 ns early
``buf_2`` pads, clk_core 0.05 ns later     2.697     2.791     47.49     1,420   593 routing pads; pins not release
                                                                                 1.2's (whole sign-off run)
release 1.2's pins, clk_core 0.05 ns       2.505     2.533     45.68     599     one SRAM clock pin 0.144 ns over
earlier, a pad ahead of its mux                                                  its transition limit (electrical)
as before, leaf-sized pads at SRAM pins    2.500     2.533     45.50     571     release 2.0
=========================================  ========  ========  ========  ======  ====================================

The ``buf_2`` leaves gave the lowest power, but clk_scan came 38 ps over the limit once extracted, and sign-off
puts the clock slew at 134 ps of its 150 ps at the typical corner already with ``buf_4`` leaves, so the leaves
stay ``buf_4``. The one whole sign-off run of the build with ``buf_2`` pads and the later clk_core targets (it was
started by mistake, and read) passed every check but frozen (124 pins and 117 places in the pin order differed from
release 1.2's, since the floorplan's pin placer follows the netlist) and the power goal (47.49 mW). Release 2.0
therefore places its pins from a table of release 1.2's (``flow/gated/release_1_2_pins.tsv``, written by
``scripts/pins_of_def.py``), and clk_core's targets move 0.05 ns earlier with one pad ahead of its mux on the
functional input, which leaves clk_scan alone and needs 600 fewer pads than the later targets.

Release 2.0's trees against release 1.2's (final stage, slow corner, ns):

==========  ===================  ===================
clock       release 1.2          release 2.0
            mean, latest, skew   mean, latest, skew
==========  ===================  ===================
clk_core    2.327, 2.422, 0.175  2.327, 2.500, 0.275
clk_fe      1.408, 1.481, 0.148  1.425, 1.490, 0.165
hclk        1.407, 1.513, 0.166  1.427, 1.652, 0.299
clk_ncr     1.455, 1.493, 0.160  1.405, 1.474, 0.128
clk_scan    2.399, 2.524, 0.291  2.325, 2.533, 0.318
==========  ===================  ===================

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` in the project (commit 4d39774) built release 2.0's views, ran the whole
sign-off of ``signoff/merak_demod_gated.toml`` (func, shift and capture at the slow, typical and fast corners,
frozen against release 1.2's routed DEF) and then every own check on the layout, the check tests and the two-step
proof. The last lines::

    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS merak_demod_gated: 30 passed; not applicable: rebuilt, levels, faults, record

The rtl check notes that 53 of its 28,531 compare points (the search engine's ``partial_cross`` terms) rest on
20,000 random cycles rather than a proof. Its power figure is 45.504 mW, setup +0.810 ns (func, slow), hold
+0.084 ns (capture, fast), IR drop 0.095%, 50,422 placed cells. Every own check passed: scan shift with 344 gate
enables held low, four-state on the RTL and the routed netlist, clock tree with the port-register means against
release 1.2's, SRAM hold, gate closures and the floorplan check; the check tests passed, among them the scan shift
failing with one inferred gate's test pin tied low.

From a fresh clone of commit 69eb9a6 (the release), ``make signoff`` built every result from the committed files
(release 1.0's flow, release 1.1's ECO, release 2.0's synthesis and layout) and gave the same figures::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS merak_demod_gated: 30 passed; not applicable: lock, rebuilt, levels, faults

with every own check, the check tests and the two-step proof passing after it. The lock check has nothing to
compare in a clone outside the project's folder (not applicable); in the project it passed. ``signoff run
--release`` on the same build then gave SIGNOFF PASS (30 passed, record 16 of 16), with its own note that the kit's
extra DRC rules were left out at this size; ``make signoff`` had run them.

Earlier releases
----------------

The flow scripts that release 2.0 changes (``flow/floorplan.tcl``, ``flow/clock_tree.tcl``, ``flow/trees.tcl``,
``flow/global_route.tcl``, ``tools/synth.tcl``) act only where release 2.0's settings ask. Rebuilt with them,
release 1.0's clock tree, global route and final DEF and netlist, release 1.0's synthesis netlist and release 1.1's
final DEF came out byte for byte as before. ``make signoff-1.2`` with this Makefile gave SIGNOFF PASS (30 passed,
record 16 of 16) with every own check, and ``make signoff-1.1`` gave SIGNOFF PASS (31 passed, record 16 of
16) with every own check. ``make signoff-1.0`` was not run this session for want of time; its layout is the
byte-identical one above, and no pending list exists that could turn its run OPEN.

Equivalence
-----------

Sign-off's equiv and rtl checks passed on the gated final netlist. The project's proof runs in two steps (``make
r20-equivalence``): the view's netlist against the view's RTL with synthesis's hints, and the routed netlist
against the restored synthesis netlist, ``scan_en`` held low and ``scan_out`` taken off. Both passed in under a
minute. Eight runs of a one-step proof, the restored netlist against the RTL with the view's hints, with none, and
with the hints' stages restored like the netlist, with ``test_mode`` free or held low, ended without an answer
within 1,800 s (exit 2). That one-step proof stays open.

Not run or not checked
----------------------

- No run gates the search engine's accumulator and rotation registers outside the search. That is the next step,
  and an RTL change (a gate on those registers that opens only while a search runs). The 1,152 accumulator and 72
  rotation registers take 6.35 mW of release 2.0's 45.50 mW (power check's list by instance), while clk_core runs
  behind its root gate. Such a gate would save the part of that which falls outside the searches, at most
  6.35 mW; the searches' share of the time that clk_core runs was not measured.
- Synthesis left 1,430 enable bits ungated outside hclk and the groups left out on purpose, and its reports do not
  say why for all of them; the configuration copy (536 bits) and the queues' write sides are the largest. No run
  looked further.
- The balancing pads in front of 245 inferred gates (review G13) were not moved up to the branch above the gate.
- Tie cells were not shared between neighbouring SRAM pins. The final netlists hold 2,558 tie cells (release 1.2)
  and 2,531 (release 2.0); the repair stage still puts one at each unused SRAM input in the macro's pin band.
- Glitch power is left out by the power check (its activity comes from a run without cell delays).
