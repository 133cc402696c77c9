133.3 MHz grade (release 3.0)
=============================

Release 3.0 is release 2.2's function with clk_core at 7.5 ns, implemented anew on release 1.2's outline, pins and
pin order, so that the chip can take it in release 2.2's place in a faster grade. The goals are clk_core's period
at most 7.5 ns as sign-off reports it and at most 42.5 mW on the ``workload`` run at the typical corner. Timing
figures are at the slow corner with the flow's SPEF unless a line says sign-off.

Release 2.2 at 7.5 ns
---------------------

Release 2.2's routed database with its functional constraints at 7.5 ns gives WNS -0.49 ns, TNS -27.2 ns and 227
failing endpoints:

=========================================================  =========  ========  =====================================
class                                                      endpoints  worst ns  cause
=========================================================  =========  ========  =====================================
SRAM read into the capture registers (ring 181, grid 16)   197        -0.209    B_CLK 2.45 ns after three ``buf_4``
                                                                                pads, capture registers near 2.32 ns
configuration copy (``read_binary`` into ``code_words``)   27         -0.489    word decode, read multiplexer and
                                                                                enable in one cycle
burst sequencer state into ``header_started/request``      2          -0.197    state decode with the header request
``rotate_first`` into the accumulators                     1          -0.026    fan-out to 1,152 accumulator bits
=========================================================  =========  ========  =====================================

``dec_ready`` into the decoder link (+0.088), the carrier loop's frequency update (+0.240) and the soft reset's
recovery path (+1.03 at one core period) stood near the limit.

First layout: no RTL change
---------------------------

Release 2.2's sources, synthesized and laid out anew with ``constraints/func_133.sdc`` (``make r30-final`` with no
patch in ``eco/release_3_0/``), fail in one class only. Synthesis at 7.5 ns estimated the clock missed by 0.02 ns
at the carrier loop, and the routed layout gives::

     -0.086   29 fail  192 within 0.4 ns  SRAM read into u_sample_ring's capture registers
      0.357    0 fail    1 within 0.4 ns  dec_ready -> u_decoder_link.dec_valid
      0.359    0 fail    1 within 0.4 ns  dec_ready -> u_decoder_link.empty

The configuration copy, the header request, ``rotate_first`` and the carrier loop are more than 0.4 ns clear, so
no RTL class qualified for a change and release 3.0 has none: its sources are release 2.2's patched sources. The
configuration copy therefore keeps its multiplexers (row ``release_3_0:configuration_copy``), and the register
stage of review K5 was not added.

Layouts
-------

Each layout ran the whole flow to the final stage from the same netlist. Clock figures are the project's
clock-tree check (late arrivals, slow corner; means against release 1.2's at the port registers, limit 0.1 ns).

.. list-table::
   :header-rows: 1
   :widths: 30 10 8 26 26

   * - layout (``flow/speed``)
     - setup ns slow
     - hold ns fast
     - clock tree
     - decided
   * - 1: SRAM pins padded to 0.33 ns short of the target
     - -0.086 (29)
     - +0.092
     - skew 0.792 (grid A_CLK 1.938 ns), insertion 2.730, clk_fe mean +0.137
     - SRAM pins without pads sit at the end of a long wire (B_CLK 2.33 ns, 0.35 ns edge): one pad at the pin
   * - 2: one pad at each SRAM pin (a bug added one every balancing round)
     - -1.073 (256)
     - +0.108
     - clk_core latest 3.42 ns
     - fixed: a pad was added in each round
   * - 2b: one ``buf_16`` pad at each SRAM pin, 0.2 ns short; clk_fe branch buffers ``buf_16``
     - +0.084
     - +0.058
     - clk_scan skew 0.673 in shift, clk_fe mean +0.145
     - SRAMs become clk_scan's earliest sinks in shift; ``buf_16`` branches did not move clk_fe
   * - 3: as 2b, clk_fe's port-register gates one level higher, hclk's shift pads 0.15 ns short, branch buffers ``buf_8``
     - +0.080
     - +0.054
     - pass: skew 0.531, insertion 2.551; means clk_core +0.025, clk_fe -0.016, hclk +0.080
     - release 3.0

The SRAM clock before and after (late arrival, slow corner):

=========================  ==================  ==================
pin                        release 2.2 (ns)    release 3.0 (ns)
=========================  ==================  ==================
ring B_CLK, banks 0 to 5   2.393 to 2.462      2.160 to 2.255
grid A_CLK, banks 0 and 1  2.498 and 2.307     2.173 and 2.133
=========================  ==================  ==================

The capture registers of the sample ring are now clk_core's latest sinks (2.551 ns), and the worst read is the
release's worst setup path. In shift clk_scan runs from 1.928 to 2.459 ns.

Power
-----

Sign-off's power check on the workload gives 41.54 mW at 7.5 ns (``workload_ns`` 847,571, release 2.2's
847,591), against the goal of 42.5 mW and release 2.2's 38.87 mW at 8.51 ns. By clock source
(``scripts/power_split.py``, on each release's final netlist and sign-off power list):

=========================  ====================  ===================  ====================
class                      release 2.2, 8.51 ns  projected to 7.5 ns  release 3.0, 7.5 ns
=========================  ====================  ===================  ====================
clk_core running           18.65                 21.16                21.50
  ungated registers        10.02                 11.37                11.26
  trees above the gates    7.82                  8.87                 9.34
  gates                    0.81                  0.92                 0.90
clk_core per burst         14.26                 14.26                14.05
other domains              5.96                  5.96                 5.98
total, mW                  38.87                 41.39                41.54
=========================  ====================  ===================  ====================

The trees above the gates take 0.47 mW more than projected: the SRAM pins' ``buf_16`` pads and the new layout's
tree. The power report (``make power-report``, ``build/r30/power_report.rst``) gives the accumulator and rotation
power at 4.941 mW against its 4.6 mW bound (release 2.2: 4.885 mW), a listed miss as expected, and 16,603.3 open
cycles of the datapath gate a search against 16,988.

Sign-off
--------

``make signoff`` on the third layout in the project's build gave 30 passed with the record check failing (no row
for ``merak_demod_133`` yet), every own check passing but the power report's listed bound, and ``make bench-851``
failing on a script that was still being written.

In a fresh clone of dc720e3 with a build folder of its own, ``make signoff SIGNOFF_ARGS=--record`` was the first
target, built every result and ran sign-off and the own checks. That run gave SIGNOFF PASS and every own check through
the bench at 8.51 ns, then ran out of disk in the check tests and the proof, beside scratch builds of this machine;
those were removed and the whole ``make signoff SIGNOFF_ARGS=--record`` ran again in the same build folder, the
second target there::

    SIGNOFF PASS merak_demod_133: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: bench_burst_cycles=21331 synth_cells=36402 power_mw=41.536 period_ns=7.5 setup_slack_ns=0.051795
             hold_slack_ns=0.059915 timed_endpoints=73409 exceptions=36

=================================  ==================================================================================
check                              result on release 3.0's layout
=================================  ==================================================================================
setup, func, slow                  +0.052 ns, ``u_sample_ring.u_bank[1]`` B_DOUT[7] into ``capture[1][7]``
hold, all modes, fast              +0.060 ns, clk_fe's ``ring_wr_data[7]`` into the ring's A_DIN[7]
recovery, func, slow               +0.296 ns, the soft reset into ``u_core_reset_sync.meta``
removal, capture, fast             +0.098 ns, hresetn into ``u_time_source_reset_sync``
goals                              period_clk_core_ns 7.5 (at most 7.5), power_mw 41.536 (at most 42.5)
scan shift                         PASS, 8 chains of 419 to 1,474 flops, 576 gate enables held low
scan capture                       PASS, 1,004 patterns, 8,677,580 bits and 1,504 strobes, 0 differ
four-state, RTL and netlist        PASS
clock tree                         PASS, skew 0.531 ns, insertion 2.551 ns, behind the datapath gate 2.497 ns
SRAM hold                          PASS, +0.252 ns slow, +0.054 ns fast, 476 pins
gate closures                      PASS, 4 closures in 4 gaps, 81,336 core cycles
floorplan                          PASS
locked bench at 8.51 ns            12 passed, 0 failed (``make bench-851``)
power report                       accumulator and rotation 4.941 mW over 4.6 mW (listed); open cycles 16,603.3
check tests                        PASS
two-step proof                     EQUIVALENT, both steps
=================================  ==================================================================================

Sign-off's mutant draw left survivors 0, 14 and 109, the three that earlier releases list; no new logic was drawn
on, since release 3.0 has none. Coverage is 99.4% of lines and 99.2% of branches. In the same clone the final DEF and
netlist of releases 1.0, 1.1 and 1.2 (the ECO), 2.0 and 2.2 are byte for byte those of the project's build.
``signoff run signoff/merak_demod_133.toml --release`` on the same build gave SIGNOFF PASS, 31 passed, the record
16 of 16 (its note: the kit's extra DRC rules are left out at this size; ``make signoff`` ran them).

Release 2.2 with this Makefile
------------------------------

``make signoff-2.2``, which takes over release 2.2's old ``make signoff`` recipe, gave SIGNOFF PASS for
``merak_demod_power`` (31 passed, the record 16 of 16) on release 2.2's layout in the project's build, with every
own check, the check tests and the two-step proof passing, and the power report missing its accumulator bound as
listed (4.885 mW). ``make power-split-test`` then passed 18 cases on that run.

Not run or not checked
----------------------

- Release 3.0 is timed at 7.5 ns only. Its power at 8.51 ns was not run, since release 2.2 is the 117.5 MHz part.
- The typical corner's clock arrivals were not measured by the project's check (sign-off reports their means).
- The hclk port-register mean is +0.080 ns against release 1.2's, 20 ps inside the bound, and the SRAM read
  margin (+0.052 ns) may move by tens of picoseconds on another placement.
