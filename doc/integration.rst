Merak-Demod integration notes
=============================

The hub chip carries four ``merak_demod`` blocks, one per return-carrier
group. Each block is hardened on its own and placed beside its channelizer,
which fills the notch at the block's north-east corner.

Clocks
------

The block takes four functional clocks, all asynchronous to each other, and
the scan clock. It gates clk_core at its own root, so the chip should deliver
clk_core free running. The block's clock trees are built to 0.6 ns of skew and
at most 2.7 ns of insertion delay per domain; the chip's budgets at the block
pins should allow for that insertion.

Power-up and resets
-------------------

Each reset may be asserted and released on its own, in any order, with or
without its clock running. A reset must stay low for at least two cycles of
its own domain's clock (rst_core_n 17.0 ns, rst_fe_n 25.0 ns, hresetn 40.0 ns,
rst_ncr_n 74.1 ns). After hresetn the configuration returns to its reset
values, so software loads the codes, DETECT and LOOP before it writes the time
plan. A front-end reset in the middle of a burst ends that burst with the
overrun report.

Channelizer
-----------

Samples enter at up to 20 Msps on ``clk_fe``. The channelizer must stop
``clk_fe`` only between ``fe_stop_ack`` rising and its own ``fe_stop_req``
falling. The block holds the acknowledge while a burst window is open, so the
channelizer's retune can wait up to the window's length (a 4,096-sample burst
plus the window lead, about 215 us).

The window lead in TP_LEADS must cover 64 samples (87 ticks of the 27 MHz
network clock), three ticks of synchronizer and the channelizer's longest
retune. The reset value of 256 ticks (9.5 us) allows a retune of up to 6.1 us.
For a longer retune, software raises the window lead while the time plan is
idle.

Decoder
-------

The decoder link is a valid/ready stream on clk_core. The decoder should take
a beat per cycle on average; it may stall, but a stall longer than the ring's
slack (about 230 us behind a full burst) overruns the ring and ends that burst
with a status beat. The decoder must treat a burst that ends with a status
beat as damaged.

Software
--------

Software writes a time-plan entry at least the window lead ahead of its start
tick; TIME gives the network time. A full time-plan queue answers with ERROR
at once, and STATUS gives the number of free entries, so software can poll
without holding the bus. Configuration writes never fail; they may wait a few
cycles while the configuration queue is full.
