Spare cells and the metal-only fix of O2 (releases 3.1 and 3.2)
================================================================

Release 3.1 adds spare cells to release 3.0's routed database, and release 3.2 fixes design review O2 on release 3.1
with those spares, metal and vias. Timing figures are sign-off's unless a line names the flow's own report. The
sign-off runs below are from one fresh clone of the project with a build folder of its own, and the layouts there
repeated the project's byte for byte.

Spare insertion (release 3.1)
-----------------------------

``scripts/spare_sites.py`` read release 3.0's final DEF and placed 36 clusters (``build/r31/flow/spares/sites.rpt``)::

    registers reached   8965
    capture-band registers left out  256
    clusters            36
    cells per cluster   16 spares and 5 tie cells (37 tied inputs)
    spare cells         576
    tie cells           180
    largest distance    193.5 um (bound 200.0)

Each cluster holds two ``sg13g2_sdfrbpq_1`` (the design's scan flop with reset), two each of ``nand2_1``, ``nor2_1``
and ``inv_1``, one each of ``and2_1``, ``or2_1``, ``mux2_1``, ``xor2_1``, ``a21oi_1`` and ``o21ai_1``, a ``buf_4`` and a
``buf_1``, and five ``tielo`` cells for its 37 inputs (design plan, Spare cells). The 8,965 registers include the 576
clock gates. The first cluster, ``c22``, stands at the middle of the front end's
registers (1330.9, 754.5 um), about 115 um from the logic that O2's fix touches. A first cover without that seed
also gave 36 clusters but none in the front-end corner, and the ECO then took a cluster 230 um from the fix's logic,
with 600 um of new wire on the pending descriptor and the descriptor queue's full flag (below). The floorplan check
measures from the cells' box centres and reads 195.3 um at most (``u_search_engine.sum_high_i[1]`` to ``c09``), over
8,389 registers with the 256 capture registers exempt and the clock gates reported (189.8 um at most).

The script stops when it cannot keep its bound: with a seed unit that has no registers, and with the centres' reach
cut to 10 um (``--spread 190``), where 2,249 registers lie out of every usable centre's reach.

``flow/spares.tcl`` then added the cells in the router's incremental session and routed the tie nets. Its change
report (``reports/spare_changes.rpt``) and sign-off's frozen figures:

================  ==========  ==========================================================================
figure            value       note
================  ==========  ==========================================================================
cells added       756         576 spares and 180 tie cells
cells moved       0           sign-off's placement freeze against release 3.0 passes
cells resized     0
cells removed     0           fill aside, which gave way and was placed again
nets rerouted     510         180 tie nets and 330 nets beside them that the router rewrote for access
repair cells      0           no timing or electrical miss to repair
================  ==========  ==========================================================================

The rerouted nets used Metal1 (2,670 segments), Metal2 (4,866), Metal3 (1,999), Metal4 (213) and Metal5 (18), from
``scripts/def_layers.py`` on the two final DEFs. Release 3.1 is a full mask set in any case.

Timing before and after, sign-off (``make signoff-3.0`` figures from release 3.0's record, release 3.1's from the
clean run):

=======================================  ===============  ===============
figure                                   release 3.0      release 3.1
=======================================  ===============  ===============
setup, func, slow (SRAM read)            +0.0518 ns       +0.0503 ns
hold, func, fast (ring A_DIN[7])         +0.0599 ns       +0.0599 ns
SRAM input hold, own check               +0.252 / +0.054  +0.252 / +0.054
recovery, func, slow (soft reset)        +0.296 ns        +0.296 ns
removal, capture, fast                   +0.098 ns        +0.098 ns
clock skew (clk_scan in shift)           0.531 ns         0.533 ns
port skew                                0.345 ns         0.345 ns
power on the workload                    41.536 mW        41.542 mW
=======================================  ===============  ===============

Review M5 asked for repair by sizing, rerouting or buffers if the rerouting took the 60 ps of hold into A_DIN[7];
the hold moved by less than 1 ps, so none was made.

Sign-off of release 3.1
-----------------------

In the fresh clone, made at 5705293 with an empty build folder and pulled to db592dd, ``make signoff-3.1
SIGNOFF_ARGS=--record`` built what it needed and gave the result below. Which targets ran in that build folder between
the clone and this run was not recorded::

    SIGNOFF PASS merak_demod_spares: 30 passed; not applicable: rebuilt, levels, faults, record

with ``cells_added=756``, ``cells_moved=0``, ``nets_rerouted=510``, ``power_mw=41.542``, ``setup_slack_ns=0.050258`` and
``hold_slack_ns=0.05993``. The own checks that followed:

- scan shift: PASS, 8 chains of 419 to 1,474 flops (8,645), 72 spare flops off the chains;
- scan capture: PASS, 1,004 patterns, 8,677,580 bits and 1,504 strobes, 0 differ;
- four-state, RTL and routed netlist: PASS;
- clock tree: PASS, skew 0.531 ns, insertion 2.551 ns, reset spread 0.523 ns;
- SRAM hold: PASS, +0.252 ns slow and +0.054 ns fast;
- gate closures: PASS;
- floorplan with the spare rules: PASS (above);
- check tests: PASS, the spare copies among them (a functional flop off its chain, a spare flop on a clock, a
  functional flop clocked from a tie net, a cluster removed, a spare in a channel and in a halo);
- floorplan check tests: PASS;
- proof of the routed netlist against release 3.0's restored netlist: EQUIVALENT;
- power report: FAIL on the listed accumulator bound (4.941 mW against 4.6 mW), as in release 3.0.

``signoff run --release`` on that build (``--out build/signoff/spares_release``): SIGNOFF PASS, 31 passed, record
16 of 16.

Metal-only ECO (release 3.2)
----------------------------

``flow/metal_eco.tcl`` on release 3.1's final database (``build/r32/flow/metal/stage.log``)::

    metal ECO: cluster of spare_c22_flop_1, 591.3 um of wire to the fix's nets and loads
    metal ECO: clock leaf clk_fe_tree_88_0_8_out, 4 loads, driver 10.1 um away
    metal ECO: reset leaf u_fe_reset_sync_tree_0_12_out, 6 loads, driver 65.1 um away
    metal ECO: scan-enable leaf scan_en_buffer_0_935_out (driver 79.3 um away) split by spare_c22_buf4_0, which
               takes u_fe_ingest.word_count\[2\]$_DFF_PN0_ and the flop
    metal ECO: chain link u_fe_ingest.fe_stop_ack$_DFF_PN0_ -> u_fe_ingest.desc_wr_data\[19\]$_DFFE_PP_, 0.0 um longer
    metal ECO: 115430 fill cells back in place
    metal ECO: added 0 removed 0 resized 0 moved 0 rewired 22 rerouted 217

The fix used five spares of ``c22``: ``flop_1`` (``start_held``), ``a21oi_0`` and ``nor2_0`` (its next state),
``or2_0`` (the late bit or ``start_held``, into the lost flag's OAI and ``window_load``'s NOR), and ``buf4_0``, which
splits ``scan_en_buffer_0_935_out``: no ``scan_en`` leaf with room lay within 200 um, so the buffer hangs on that full
leaf and drives ``u_fe_ingest.word_count[2]``'s scan enable and the flop's. The clock leaf is ungated and clocks no
port register. The flop joins clk_fe's chain after ``fe_stop_ack``, whose Q already fed the next flop's scan input
there, so chain 3 grows from 548 to 549 flops.

The router's incremental session took all fill out. The stage put the same 115,430 fill cells back on their own
sites, so that no cell differs. Of the 217 nets whose wires the router rewrote, 18 differ in the final DEF
(``make r32-layers``, ``build/r32/metal_layers.txt``)::

    nets with other wires  18
    segments  Metal1     79
    segments  Metal2     233
    segments  Metal3     117
    segments  Metal4     35
    segments  Metal5     8
    vias      Via1       49
    vias      Via2       110
    vias      Via3       22
    vias      Via4       12

``scripts/def_layers.py`` stops on a DEF without a NETS section (tried with an empty file). The masks that differ
from release 3.1 are therefore Metal1 to Metal5 and Via1 to Via4. TopMetal1, TopMetal2, their
vias and every base layer are release 3.1's, which sign-off's frozen check (``base_layers``) confirms.

The first ECO, before the front end had its own cluster, took ``c17`` (1549, 588 um) by nearness to the middle of the
fix's cells, a clock leaf 167 um away and a split reset leaf. It passed timing, but the pending descriptor's Q net
went from 25 to 89 fF (edge 0.17 to 0.57 ns, slow) and the full flag's ``buf_1`` from 212 to 224 fF, because the fix's
nets lie 900 um apart: the front end's logic in the west of the corner and the start and descriptor queues' flags in
the east. With the seed and a choice by added wire the fix lies beside the front end's logic.

Timing before and after, flow's final reports (sign-off's in the next section)::

    release 3.1  func_slow setup 0.080  hold 0.252   func_fast hold 0.054   recovery 0.280
    release 3.2  func_slow setup 0.080  hold 0.253   func_fast hold 0.054   recovery 0.280

The new paths are clk_fe paths with nanoseconds to spare. On the first ECO's layout the flop's D input had +8.65 ns
of setup and +1.05 ns of hold at the slow corner, and the lost flag's path +9.75 ns.

Testbench, model and faults
---------------------------

Release 3.2's testbench patch (``eco/release_3_2/tb.patch``) changes exactly two expectations of the locked
``overrun`` run. The sixth held burst of O2 now comes back with the lost flag and STAT_EVENTS counts it (the locked
run expected a header with no flag), and the stop requested in the stall is granted within 20 us of the release and
never during the stall (the locked run expected it 4,175 to 4,239 samples past the late marker, review M1). New parts:
a stall in which four events wait in the start queue and one in the timer, each lost; a stall that fills the
descriptor queue with no event waiting, nothing lost; a reset of the network clock alone in a stall with marked
events, the next on-time burst not lost; a stop requested in the start-queue-full stall; and two on-time events that
meet in the start queue behind a pending descriptor (``stops`` run, and an ``overrun`` stall met by ``rst_core_n``).
The model's patch adds the rule as ``lost_takes`` on a per-edge trace, with eight cases.

``tests/bench/run_faults.sh build/r32/src build/h_faults/run`` (439 s, the copies side by side)::

    clean copy: overrun passes
    unfixed_rtl: BENCH FAIL overrun: burst 2 (tick 100318): lost flag missing, H0 0x001c
    head_only_mark: BENCH FAIL overrun: burst 3 (tick 181119): lost flag missing, H0 0x8802
    mark_kept_across_ncr_reset: BENCH FAIL overrun: first burst after rst_ncr_n in a long stall came back lost
    mark_without_full_queue: BENCH FAIL overrun: burst 0 (tick 19401): lost flag set
    mark_without_pending: BENCH FAIL overrun: burst 0 (tick 19401): lost flag set
    faults on build/r32/src: at 7.5 ns: 5 of 5 fault copies failed as expected, clean copy passed, 439 s

The script itself failed on a bad input: with its output folder missing it reported ``0 of 5 fault copies failed as
expected, clean copy failed`` and exited 1, and with the unfixed RTL's patch replaced by one that changes nothing it
reported 2 of 3 (on its first version).

The last two copies are hand-made mutants of the mark's set term. With the first version of the bench they survived
every run, because two on-time events never meet in the start queue in ordinary traffic: ``ncr_timer`` issues at most
one event every three ticks (a probe of 27 pairs of entries at 1 to 4 ticks apart, every phase of clk_ncr against
clk_fe, found none waiting behind a pending descriptor). The parts that catch them hold clk_fe stopped over start
ticks, which the integration notes' window-lead rule forbids a channelizer to do, and the ``rst_core_n`` part is
timing-fragile (``tb/pending``).

Sign-off of release 3.2
-----------------------

In the same clone and build folder, pulled to 1653d64 after ``make signoff-3.1`` had run there, ``make signoff
SIGNOFF_ARGS=--record`` (now ``make signoff-3.2``) synthesized the patched sources, ran the ECO and the final stage,
and gave the result below. It took release 3.1's final database from the run before: from an empty build folder the
target stopped at once, until release 3.2's targets were made to build release 3.0's and 3.1's final databases
themselves (run record "The 1024x32 ring (release 4.0)")::

    SIGNOFF PASS merak_demod_metal: 30 passed; not applicable: rebuilt, levels, faults, record

with ``cells_added=0``, ``cells_moved=0``, ``cells_resized=0``, ``cells_removed=0``, ``nets_rerouted=18``,
``power_mw=41.546``, ``setup_slack_ns=0.050261`` (the same SRAM read) and ``hold_slack_ns=0.059959``. The frozen
check held ports, pins, pin order, outline and base layers against release 3.1 (0 changes each), and sign-off's
equivalence and RTL checks passed on the routed netlist against the patched sources' synthesis and RTL. Coverage was
99.5% of lines and 99.2% of branches, and the mutants 90% (27 of 30) and 95% (19 of 20). Survivors 0, 14 and 109 are
release 3.0's, and 27 (``header_closes_burst`` never reset) cannot reach a port (the testbench notes); none fell in the
new logic.

Timing before and after, sign-off:

=======================================  ===============  ===============
figure                                   release 3.1      release 3.2
=======================================  ===============  ===============
setup, func, slow (SRAM read)            +0.0503 ns       +0.0503 ns
hold, func, fast (ring A_DIN[7])         +0.0599 ns       +0.0600 ns
SRAM input hold, own check               +0.252 / +0.054  +0.253 / +0.054
recovery, func, slow (soft reset)        +0.296 ns        +0.296 ns
clock skew (clk_scan in shift)           0.533 ns         0.533 ns
clk_fe port-register mean, slow          -0.016 ns        -0.015 ns
power on the workload                    41.542 mW        41.546 mW
=======================================  ===============  ===============

The own checks that followed:

- scan shift: PASS, 8 chains of 419 to 1,474 flops (8,646: chain 3 now 549 with ``start_held``), 71 spare flops off
  the chains;
- scan capture: PASS, 1,004 patterns, 8,678,584 bits and 1,504 strobes equal to the patched RTL's, the spare flop
  taken for ``u_fe_ingest.start_held``;
- four-state, RTL and routed netlist: PASS;
- clock tree: PASS, skew 0.531 ns, insertion 2.551 ns, reset spread 0.523 ns, port-register means +0.026, -0.015 and
  +0.081 ns slow against release 1.2's;
- SRAM hold: PASS, +0.253 ns slow and +0.054 ns fast;
- gate closures: PASS;
- floorplan with the spare rules and the five used spares listed: PASS, 195.3 um at most;
- fault copies of the RTL: 5 of 5 fail as expected, the clean copy passes (244 s);
- check tests and floorplan check tests: PASS, with release 3.1's spare copies;
- two-step proof against the patched RTL: EQUIVALENT in both steps (the patched synthesis view against its RTL, then the routed netlist against the
  restored netlist);
- layers that the ECO changed: 18 nets, Metal1 to Metal5 and Via1 to Via4 (above);
- power report: FAIL on the listed accumulator bound (4.941 mW), as in releases 3.0 and 3.1.

``signoff run --release`` on that build (``--out build/signoff/metal_release``): SIGNOFF PASS, 31 passed, record
16 of 16.

What failed or was not run
--------------------------

- The power report's accumulator bound fails on both releases (4.941 mW against 4.6 mW), as on release 3.0.
- ``rst_fe_n`` or the soft reset in a stall with marked events was not run, and no run places an on-time event in
  the few cycles in which marked events drain (``tb/pending``).
- In the project's own build, a first ``make signoff-3.1`` was stopped after two minutes when the spare sites
  changed (the front end's seed), and the second, without ``--record``, failed only the record check, since
  runs/signoff.csv had no row of its name yet, and the listed power bound. The run in the fresh clone above wrote the rows.
- The earlier releases' sign-off targets (``make signoff-3.0`` to ``make signoff-1.0``) were not run again with this
  Makefile. Their recipes are unchanged but for ``make signoff-3.0``, which took over release 3.0's recipe from
  ``make signoff`` as it was. Release 1.0, 1.1/1.2, 2.0, 2.2 and 3.0 rebuilt byte for byte in the fresh clone (final
  DEF and netlist), as did 3.1 and 3.2.
