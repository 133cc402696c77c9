Merak-Demod integration notes
=============================

The hub chip carries four ``merak_demod`` blocks side by side, one per
return-carrier group. Each is the same hard block, and each has its channelizer
in the notch at its north-east corner. The chip takes from ``make views`` the
GDS, the routed netlist, the SDC of each mode (``func`` and ``shift``) as the
timer applied it, a SPEF and a Liberty view for each corner, and a LEF abstract.

The figures here are from the final layout of release 1.0, built from commit
0ba5368. Each table names the run that made it: the whole sign-off run with
``--record`` ("Release 1.0" in the run records), or the project's own checks
on the same layout, which ``make signoff`` runs after it. Release 1.1 is an ECO
of that layout that adds 11 cells and moves none, and its own sign-off and
checks (run record "Release 1.1") gave the same figures in every table below.

Outline and notch
-----------------

The die is the bounding box of the L, and its north-east quarter is the notch.
Nothing of the block enters the notch on any layer. Rows and cells stop at the
cell keep-out, routing obstructions cover the notch during the flow, and the LEF
abstract has no obstruction there. The block's pins and wires run up to the
notch's edges, so the channelizer keeps the usual spacing from those edges.

=====================  ===================  =================
region                 x (um)               y (um)
=====================  ===================  =================
die                    0 to 2575.68         0 to 1844.64
notch                  1287.84 to 2575.68   922.32 to 1844.64
cell keep-out          1277.76 to 2575.68   910.98 to 1844.64
core margin            10.08                11.34
=====================  ===================  =================

The outline is fixed in the flow's settings, so these figures do not move with
a new layout. The core margin runs round the notch as round the die, which
gives the keep-out.

Pins
----

Every signal pin is a 0.2 by 0.72 um shape on Metal2 (on a horizontal edge) or
Metal3 (on a vertical edge). The front-end pins stand about 4 um apart, out
from the notch's inner corner. The pin placer spreads the others at least two
tracks apart within their edge's span. Figures are from the DEF of the release
1.0 layout.

=================  =========  ======================================================  ======================
edge               layer      ports                                                   span (um)
=================  =========  ======================================================  ======================
notch, south edge  Metal2     clk_fe, fe_i[7:0], fe_q[1:0]                            x 1291.68 to 1332.00
notch, west edge   Metal3     fe_q[7:2], fe_valid, fe_stop_req, fe_stop_ack,          y 926.52 to 962.22
                              rst_fe_n
west               Metal3     dec_data[15:0], dec_header, dec_last, dec_valid,        y 1038.24 to 1180.20
                              dec_ready
south              Metal2     AHB-Lite data and control but htrans[0]                 x 708.48 to 1312.32
south              Metal2     clk_core, rst_core_n, clk_ncr, rst_ncr_n, hclk,         x 1392.96 to 1407.36
                              hresetn, clk_scan, test_mode, scan_out[7:0]
south              Metal2     scan_in[7:0], htrans[0]                                 x 10.56 to 18.24
south              Metal2     scan_en                                                 x 1048.32
top face           TopMetal1  VDD and VSS straps                                      see Supplies
=================  =========  ======================================================  ======================

Note that the placer put htrans[0] at the south-west corner with the scan
inputs, 700 um from the rest of the bus.

Supplies
--------

The block has one supply pair, VDD and VSS, at 1.2 V nominal (1.08 V at the
slow corner and 1.32 V at the fast one). The SRAMs' array and periphery
supplies join VDD inside the block. The block's supply pins are its TopMetal1
straps.

===========  ==========  ==========  ==========================================  ================================
layer        direction   width (um)  pitch                                       use
===========  ==========  ==========  ==========================================  ================================
Metal1       horizontal  0.44        every row                                   cell rails
Metal5       horizontal  2.2         75.6 um per net, VDD and VSS 37.8 um apart  core straps, midway between rails
Metal5       horizontal  2.0         30 um per net                               across the SRAMs' Metal4 pins
TopMetal1    vertical    2.2         75.6 um per net, VDD and VSS 37.8 um apart  straps and supply pins
TopMetal2    \-          \-          \-                                          the chip's
===========  ==========  ==========  ==========================================  ================================

The TopMetal1 straps are centred at x = 47.88 + 75.6 k um (VDD) and
x = 85.68 + 75.6 k um (VSS). West of the notch they run the full height of the
die. Under the notch they run from the south edge to y = 920.68 um, just short
of the notch. The chip's TopMetal2 grid runs across the block and joins each
TopMetal1 strap through TopVia2 wherever the two cross. TopMetal2 over the notch
belongs to the chip and the channelizer.

The static drop is shared between the levels, because they add. Of the 3% per
rail (36 mV at 1.2 V) we budget 1% for the block, from its TopMetal1 pins to
the cells, and leave 2% to the chip's TopMetal2 grid, bumps and package. The
block's figure takes every TopMetal1 strap as an ideal supply along its length,
so the drop along a strap between two TopMetal2 crossings counts in the chip's
share. The four blocks in a row add their currents in the chip's grid, and the
chip's analysis must carry all four (about 49 mA each, below) together with the
channelizers.

=====  =================  ===========  =====================================
rail   drop               block share  run
=====  =================  ===========  =====================================
VDD    1.09 mV (0.091%)   1% (12 mV)   sign-off of release 1.0, static     
VSS    0.96 mV (0.080%)   1% (12 mV)   sign-off of release 1.0, static     
=====  =================  ===========  =====================================

The drop comes from the power of the testbench's workload run, 58.7 mW at the
typical corner (about 49 mA from 1.2 V). Release 2.0 takes 45.5 mW on the same
run (about 38 mA), with a static drop of 0.095% on each rail (its sign-off
run).

Clocks
------

The block takes four functional clocks, asynchronous to each other, and the
scan clock. Each enters a ``clock_mux`` that selects clk_scan in test mode, and
then its tree in the block. The block gates clk_core at its root, so the chip
delivers clk_core free running. hclk may stop whenever the fabric sleeps with
no transfer open, and clk_fe stops only through the handshake below.

The port budgets count from the mean clock arrival at the block's port
registers, so the chip balances its registers on each interface to that mean.
Insertion is the latest arrival at a register or SRAM clock pin after the
clock port, with the 5% late derate.

==========  ======  ======  ========  =========  =====  ===============  =========
clock       corner  sinks   earliest  insertion  skew   mean at port     port skew
                            (ns)      (ns)       (ns)   registers (ns)   (ns)
==========  ======  ======  ========  =========  =====  ===============  =========
clk_core    slow    5,964   2.248     2.422      0.175  2.259            0.052
clk_core    typ     5,964   \-        \-         \-     1.432            0.038
clk_core    fast    5,964   0.912     0.993      0.081  0.962            0.029
clk_fe      slow    556     1.333     1.481      0.148  1.374            0.047
clk_fe      typ     556     \-        \-         \-     0.877            0.019
clk_fe      fast    556     0.558     0.617      0.059  0.595            0.010
hclk        slow    1,785   1.347     1.513      0.166  1.405            0.098
hclk        typ     1,785   \-        \-         \-     0.939            0.071
hclk        fast    1,785   0.589     0.692      0.102  0.667            0.064
clk_ncr     slow    421     1.333     1.493      0.160  \-               \-
clk_ncr     fast    421     0.573     0.619      0.046  \-               \-
clk_scan    slow    8,726   2.234     2.524      0.291  2.363            0.141
clk_scan    typ     8,726   \-        \-         \-     1.520            0.073
clk_scan    fast    8,726   0.965     1.081      0.116  1.046            0.081
==========  ======  ======  ========  =========  =====  ===============  =========

Earliest, insertion and skew come from the project's clock-tree check on the
release 1.0 layout (clk_scan in shift mode), and the mean arrival and port skew
from the sign-off run of the same layout. The typical corner's earliest and
latest arrivals were not measured. clk_ncr has no clocked port. The targets are
0.6 ns of skew and at most 2.7 ns of insertion per clock, and every clock meets
both at both corners.

Release 2.0 rebuilds the trees with clock gates in them and keeps these means
within 0.1 ns of release 1.2's: its sign-off run gives clk_core 2.273 ns,
clk_fe 1.376 ns and hclk 1.425 ns at the slow corner, and 0.992, 0.581 and
0.675 ns at the fast one, so a chip balanced to release 1.2 takes release 2.0
as it is. Its insertion is at most 2.50 ns (clk_core) and 2.53 ns (clk_scan in
shift).

Release 2.2 holds the same means with retuned trees: its sign-off run gives
clk_core 2.341 ns, clk_fe 1.376 ns and hclk 1.394 ns at the slow corner, and
0.996, 0.591 and 0.604 ns at the fast one. Its insertion is at most 2.64 ns
(clk_core) and 2.55 ns (clk_scan in shift).

Release 3.0 holds them too: its sign-off run gives clk_core 2.350 ns, clk_fe
1.436 ns and hclk 1.441 ns at the slow corner, and 1.000, 0.622 and 0.633 ns at
the fast one. Its insertion is at most 2.55 ns (clk_core) and 2.46 ns
(clk_scan in shift).

Release 2.2 served clk_core at 117.5 MHz (8.51 ns) and release 3.0 at
133.3 MHz (7.5 ns). Both have release 1.2's
outline, pins, pin order and port-register means, so either drops into the
same place, and the port budgets of the next section are the same for both.
Release 3.0 bounds its raw resets and its crossings into and out of clk_core at
7.5 ns instead of 8.51 ns. Its power at 8.51 ns was not measured, so the
117.5 MHz grade stays release 2.2. Timed under release 2.2's functional
constraints (``make time-851``), release 3.0's layout has no violating endpoint
at 8.51 ns: setup +1.061 ns at the slow corner and hold +0.060 ns at the fast
one on sign-off's parasitics.

Releases 3.1 and 3.2 were the 133.3 MHz grade, with release 3.0's
outline, pins, pin order, clock trees and port-register means (their sign-off
runs give the same means as release 3.0's within 1 ps). Release 3.1 is
release 3.0's layout with 576 spare cells in 36 clusters, a full mask set.
Release 3.2 fixes design review O2 on release 3.1 with five of those spares,
metal and vias: its cells and places, fill included, are release 3.1's, so
every base layer is the same and only the masks of Metal1 to Metal5 and Via1
to Via4 differ (``make r32-layers``: 18 nets with other wires). TopMetal1,
TopMetal2 and their vias are release 3.1's, so a chip taped out on release
3.1's base layers could take release 3.2 with new Metal1 to Metal5 and Via1 to
Via4 masks. Release 3.0 stays signed off
but has no spares. Up to release 3.2, the chip took release 2.2 at 117.5 MHz,
which lacks the fix of O2.

Release 4.0 was the 117.5 MHz part for the chip's memory list that keeps one
two-port macro. Its ring is three ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
and its search grid two ``RM_IHPSG13_1P_512x32_c2_bm_bist``, and it has no
512x32 two-port. It has release 3.2's function with the fix of O2, release
1.2's outline, pins and pin order, and 512 spare cells in 32 clusters, and it
is a new layout with a full mask set. Its port-register means stay within
0.1 ns of release 1.2's (the project's clock-tree check at the slow corner: clk_core
-0.051, clk_fe -0.015 and hclk +0.075 ns; fast: -0.013, -0.017 and -0.037 ns),
so it drops into release 2.2's
place, and the port budgets of the next section hold for it too. The
1024x32's read takes about 7.8 ns at the slow corner with the derate, more
than 7.5 ns, so there is no 133.3 MHz grade with that memory list.

Release 4.2 is the part that the chip takes. It is release 4.1 with the
carrier loop rebuilt for weak bursts (design plan, Tracking), laid out anew on release 4.0's floorplan with the
same macros, pins, pin order and outline, and a full mask set. Against release
1.2's port-register means, the project's clock-tree check gives clk_core
-0.090, clk_fe -0.009 and hclk +0.100 ns at the slow corner, and -0.018,
-0.025 and -0.025 ns at the fast one, so it drops into release 2.2's place and
the port budgets of the next section hold for it. The check finds hclk's slow
figure at the bound itself, with no margin. clk_scan's skew in shift is
0.587 ns at the slow corner.

Release 4.1 was release 4.0 with four functional mends laid out anew. Its loops
still decided some weak bursts wrong, its hclk port registers arrived 0.163 ns
after release 1.2's and its clk_scan skew in shift was 0.696 ns, so the chip
no longer takes it. Releases 3.2 and 2.2 carry release 4.0's faults and are not
mended, and there is no 133.3 MHz grade.

=============  ==============  =======================================================
clk_core       release         memory list
=============  ==============  =======================================================
117.5 MHz      4.2             2P 1024x32 (ring, three), 1P 512x32 (grid, two)
=============  ==============  =======================================================

``make r42-all-views`` builds release 4.2's hand-off views from its final
database: the Liberty view of each corner, each written in a session of its
own, the LEF abstract, the GDS, the routed netlist and the capture mode's SDC.

Port timing
-----------

The functional SDC gives each interface a budget outside the block. A delay
counts from the mean clock arrival at the block's port registers (table above),
so a launching or capturing register on the chip side is taken to be clocked at
that same instant.

=========  =========  ==================================================  ========  ========  ========
interface  direction  ports                                               clock     max (ns)  min (ns)
=========  =========  ==================================================  ========  ========  ========
front end  in         fe_i, fe_q, fe_valid, fe_stop_req                   clk_fe    4.4       0
front end  out        fe_stop_ack                                         clk_fe    4.4       0
decoder    in         dec_ready                                           clk_core  4.3       0
decoder    out        dec_data, dec_header, dec_last, dec_valid           clk_core  4.3       0
AHB-Lite   in         hsel, haddr, htrans, hwrite, hsize, hwdata, hready  hclk      9.0       0
AHB-Lite   out        hrdata, hreadyout, hresp                            hclk      9.0       0
=========  =========  ==================================================  ========  ========  ========

Outside these budgets the chip must meet the following:

- An input must settle at the pin within the input maximum after the clock
  edge and must not change before that edge, at every corner. The chip's clock
  skew to the block's port registers counts in that time.
- An output path from the pin to the chip's capturing register, with that
  register's setup time, must take at most the output maximum. Its hold time
  must be covered by the path itself, because the block promises no hold margin
  beyond 0 ns at the pin.
- Every input is timed with a ``sg13g2_buf_4`` driving it and every output with
  20 fF of load, so the chip drives each input at least that strongly and
  places a buffer within 20 fF of each output.
- The reset inputs, test_mode, scan_en and the scan ports have no functional
  budget. The block bounds its raw resets internally (one core period to every
  synchronizer), and the scan ports are timed only in shift.

Resets
------

Each domain has its own reset, active low. It is asserted asynchronously, with
or without its clock running, and released through a two-flop synchronizer in
its domain, so the chip need not time the release against any clock. A domain
whose clock is stopped stays in reset until two edges of that clock have
passed. Once hresetn has been asserted after power-up, the resets may be
asserted and released in any order.

==========  ========  ==============  =======================================================
reset       domain    minimum length  release
==========  ========  ==============  =======================================================
rst_core_n  clk_core  17.0 ns         two clk_core edges, synchronizer on the free-running branch
rst_fe_n    clk_fe    25.0 ns         two clk_fe edges
hresetn     hclk      40.0 ns         two hclk edges, then hreadyout releases a captured transfer
rst_ncr_n   clk_ncr   74.1 ns         two clk_ncr edges
==========  ========  ==============  =======================================================

The minimum is two cycles of the domain's clock. In release 4.2 the release
reaches every register of a domain within 0.68 ns of each other at the slow
corner and 0.30 ns at the fast one, against a target of 1.5 ns (the
project's clock-tree check on release 4.2's layout, over all of a domain's reset
trees; release 4.1: 0.90 and 0.39 ns). By the same measure release 4.0 spreads clk_core's release over
1.195 ns at the slow corner, and release 1.2's layout (release 1.0's with the
ECO) over 1.808 ns and release 2.0's over 1.561 ns, which miss the target
although no single tree spreads more than 0.46 ns. Releases 2.2 to 3.2 were not
measured this way. In test mode every
synchronizer passes its port straight through, so the test controller holds
all four resets inactive while the chains shift.

After hresetn the configuration returns to its reset values, so software loads
the codes, DETECT and LOOP before it writes the time plan. A front-end reset in
the middle of a burst ends that burst with the overrun report.

Power-up
~~~~~~~~

Two rules hold from power-up, and the chip's fabric and reset controller must
meet both. The block's start from an unknown state is verified on the netlist
only under them.

====  ===========================================================  =========================================================
rule  the chip must                                                because
====  ===========================================================  =========================================================
R-a   hold ``hready`` high while hresetn is asserted               the bus's address-phase registers have no reset and are
                                                                   loaded only at an hclk edge with ``hready`` high
R-b   assert hresetn at power-up, together with or before the      the soft reset bit (CTRL.SOFT_RESET) is cleared only by
      other resets, and release no other reset before it           hresetn and feeds the core, front-end and network-clock
                                                                   resets
====  ===========================================================  =========================================================

Without R-a the address phase keeps its power-up state through hresetn. A
slave whose ``hready`` follows its own ``hreadyout`` can then stall with
``hreadyout`` low and, once the synchronized reset releases, carry out a
transfer that no master started. Without R-b the soft reset bit still holds its
power-up value when a domain's own reset is released. That domain then either
leaves reset at once or stays in soft reset until hresetn clears the bit, so
its start is not the one that was verified. The four-state check on the routed
netlist fails in both cases and passes under the rules (the testbench's
description, section Four-state check).

Channelizer and the clk_fe stop
-------------------------------

Samples enter at up to 20 Msps on clk_fe. Before a retune the channelizer raises
``fe_stop_req`` and waits for ``fe_stop_ack``. It may stop clk_fe only while
``fe_stop_ack`` is high, and must run it again before it lowers
``fe_stop_req``, because ``fe_stop_ack`` falls on the next clk_fe edge.

The block raises the acknowledge only outside burst windows. A burst's window
opens the window lead before its start tick and closes once sample
``marker + length + 79`` has been written. For a full burst at the reset lead
that is about 218 us (9.5 us of lead, 204.8 us of burst and 4 us after it).
Windows of bursts in consecutive slots overlap, so a stop is granted only in a
gap of the time plan longer than the window lead plus 80 samples (about 13.5 us
at the reset lead). A request waits until such a gap.

The window lead in TP_LEADS must cover 64 samples (87 ticks of the 27 MHz
network clock), three ticks of synchronizer and the channelizer's longest
retune, counted until ``fe_stop_req`` has fallen. The reset value of 256 ticks
(9.5 us) allows a retune of up to 6.1 us. For a longer retune, software raises
the window lead while the time plan is idle. A stop still granted when the next
start event arrives gives that burst the lost flag and no symbols.

Decoder
-------

The decoder link is a valid/ready stream on clk_core, and the decoder may hold
``dec_ready`` low at any time. A long stall holds tracking, and the ring is
overrun once the writer is 6,080 samples (304 us at 20 Msps) past the oldest
sample that the burst still needs. Tracking starts about 160 us after the start
tick, behind the writer by that much, and then reads faster than the writer.
From the plan's cycle counts at 8 correlators, the stall that a burst survives
therefore grows from somewhat under 200 us at its first symbols to about 300 us
at its end. An overrun ends the burst with a status beat, and the decoder must
treat such a burst as damaged. From release 1.1 on, a stall that begins once
tracking has read the burst's last sample is served for any length, and every
symbol is delivered. Later bursts wait meanwhile, and the Merak-Demod interface
(section Decoder stall at the end of a burst) gives the limits that a stall of
more than about 1 ms reaches.

AHB-Lite
--------

The slave follows AHB-Lite with one exception at reset. Its address-phase
registers have no reset, because a transfer captured between the raw and the
synchronized release of hresetn must survive the release. They are loaded at
every hclk edge with ``hready`` high, and the slave's ``hreadyout`` is
unknown until the first such edge with hresetn asserted. The block therefore
relies on the fabric for the AHB-Lite rule that ``hreadyout`` is high during
reset, which is rule R-a above. An AHB-Lite interconnect meets it, because it
selects its default slave while in reset and drives ``hready`` high. A bus with
this block as its only slave and ``hready`` wired to its ``hreadyout`` does
not, and needs ``hready`` forced high while hresetn is asserted.

Software
--------

Software writes a time-plan entry at least the window lead ahead of its start
tick, and TIME gives the network time. A full time-plan queue answers with
ERROR at once, and STATUS gives the number of free entries, so software can
poll without holding the bus. Configuration writes never fail, but they may
wait a few cycles while the configuration queue is full.

Test
----

``test_mode`` is static and low in functional use. With ``test_mode`` high
every domain runs on clk_scan (25 MHz) and every reset synchronizer passes its
port through. Shift mode holds ``test_mode`` and ``scan_en`` high, and the eight
chains shift from ``scan_in[n]`` to ``scan_out[n]``. Each chain lies inside one
clock domain, so it needs no lockup latch.

=====  ========  =====
chain  domain    flops
=====  ========  =====
0      clk_ncr   421
1      hclk      893
2      hclk      892
3      clk_fe    550
4      clk_core  1,489
5      clk_core  1,489
6      clk_core  1,489
7      clk_core  1,489
=====  ========  =====

Chain lengths are from the scan shift check on the final netlist of release
1.0 (8,712 flops in all). A full load takes 1,489 clk_scan cycles, about
60 us.

The shift SDC clocks clk_scan at 40 ns with 1.2 ns of setup uncertainty. The
tester gets 20 ns on each side of the pins, from the mean arrival of clk_scan at
the port registers, for ``scan_in``, ``scan_out`` and the functional ports
alike. A reset pin must settle within 40 ns in test mode, because it passes
straight to the registers and through the bus logic to ``hreadyout`` and
``hresp``. In functional mode each ``scan_out`` carries the last flop of its
chain. That flop holds functional data, which is unknown until the flop is
first loaded. In the functional SDC the scan ports only keep a 20 ns bound, and
the chip leaves them unused outside test.

``scan_en`` drives a tree of 1,248 buffers. Func and shift hold it constant;
the capture mode, added in release 1.2, times it.

Capture
~~~~~~~

A pattern loads the chains with ``scan_en`` high, lowers ``scan_en``, gives one
clk_scan edge (the capture), and raises ``scan_en`` to unload. The capture
pulse is clk_scan's own, not an at-speed one. The tester must keep to this:

- ``test_mode`` high from before the first load to after the last unload; it
  never changes within a pattern.
- ``scan_en`` changes within 20 ns after a clk_scan edge, measured from the
  mean clock arrival at the port registers, like every test input.
- Any of the four resets (``rst_core_n``, ``rst_fe_n``, ``rst_ncr_n`` and
  ``hresetn``) may be asserted or released in a capture cycle, with the same
  20 ns. Each is high at every shift edge, so a reset asserted for the capture
  is high again before the first unload edge.
- In a pattern that switches a reset in its capture cycle, the tester strobes
  no output in that cycle or in the cycle in which the reset is released. A
  reset changes the outputs within the cycle through the clear pins of the
  registers that drive them, and ``hresetn`` also reaches ``hreadyout`` and
  ``hresp`` without a register, so such a strobe could see either value.
- The functional inputs are forced and the outputs strobed with 20 ns on each
  side, as in shift.

Release 2.1's ``constraints/capture_resets.sdc`` times exactly this at 40 ns,
with 1.2 ns of setup and 50 ps of hold uncertainty and 5% derates. Every
crossing of func is an ordinary clk_scan path there, setup and hold, the clock
gates are timed with their functional enables and ``scan_en``, and all four
resets get recovery and removal at every asynchronous pin that they reach. The
paths from the four reset ports to the outputs are cut on the strobe rule
above. The hand-off SDC of the mode is ``merak_demod_capture.sdc`` of ``make
r21-views`` (README, release 2.1 views).

A pattern may also give no capture edge at all: it loads the chains, asserts a
reset, releases it and unloads, with no strobe in either cycle. The project's
capture simulation uses one such pattern per reset, loaded with the inverse of
every reset state in that reset's domain, to see every reset pin change.

The strobe rule holds for the patterns of every release. Releases 1.2 and 2.0
were signed off with ``constraints/capture.sdc``, which holds ``hresetn`` high
through scan test and lets the other three resets switch, and they keep it.
Their patterns follow the same rule for those three resets.

==========  ======  ===========  ==========  ====
reset       corner  recovery ns  removal ns  pins
==========  ======  ===========  ==========  ====
hresetn     slow    +13.577      +0.406      1395
hresetn     fast    +16.750      +0.071      1395
rst_core_n  slow    +12.659      +1.639      1546
rst_core_n  fast    +16.340      +0.621      1546
rst_fe_n    slow    +12.953      +1.394      193
rst_fe_n    fast    +16.485      +0.533      193
rst_ncr_n   slow    +14.632      +0.309      146
rst_ncr_n   fast    +17.134      +0.089      146
==========  ======  ===========  ==========  ====

The table gives each reset's worst slack in capture on release 2.0's layout
under release 2.1's constraints, and the asynchronous pins that it reaches,
from the reset read of ``make r21-capture``.

Release 1.2's ``constraints/capture.sdc`` timed the earlier rule at 40 ns, with 1.2 ns of setup
and 50 ps of hold uncertainty and 5% derates. Every crossing of func is an
ordinary clk_scan path there, setup and hold; the clock gates are timed with
their functional enables and ``scan_en``. The hand-off SDC of the mode is
``merak_demod_capture.sdc`` (README, release 1.2 views). On release 1.1's
layout capture meets every check at the slow, typical and fast corners with no
change to the layout; the worst hold of the scan-enable tree is 0.439 ns at the
fast corner and its worst setup 13.38 ns at the slow corner (run record "Scan
capture timing (release 1.2)").
