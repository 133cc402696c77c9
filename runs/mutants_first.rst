First mutant run
================

Sign-off's coverage and mutant checks ran on the RTL and the eleven testbench
runs at commit 7f545e8, with::

    signoff run signoff/merak_demod.toml --only coverage,mutants

Coverage passed (lines and branches at or above 90%). The mutant check failed
on the draw over all modules and passed on the control draw:

==========  ======  ========  ==========  ===========  =========
draw        caught  survived  equivalent  set aside    bar
==========  ======  ========  ==========  ===========  =========
all             17        13           2            2  26 of 30
control         17         3           1            0  14 of 20
==========  ======  ========  ==========  ===========  =========

The run took 207 s for mutants and 47 s for coverage.

Most survivors sit in the search data path (a bit of the search window's
count, a grid capture bit, a rotated value taken from the wrong bin, the ring
address wrap) or in the status path (a bit of STAT_CYCLES, the idle flag in
STATUS). The search outcome is robust by design: a small error in a few
energies leaves the peak, its neighbours' order and so the header unchanged,
so the runs, which compare only the decoder link and a few registers, cannot
see it. The search unit test compares all 1,024 energies and does catch such
faults, but sign-off counts only benches of the top level.

The survivors each get a better test at the top level: scenes whose outcome
hangs on small energy differences, a search window across the ring's end, a
strong burst one ring length before another (reading ahead of the writer then
changes the peak), STAT_CYCLES checked against the plan's exact count, the
idle flag read while an entry waits, the decoder link filled to its eight
beats, and a short run in test mode. The mutant shortfall stands in
signoff/pending until then.

One survivor in the control draw (an inverted constant in the timing loop's
abort branch) and three in the draw over all modules (a reset synchronizer's
first stage, a clock mux's test input, one ring bank's write enable held high
while the address is unchanged) may not be visible at any port in functional
mode; the follow-up records which of them a test reaches.

After the better tests
----------------------

The new scenes and checks (the ``margins`` case, STAT_CYCLES against the plan's
count, the idle flag in STATUS, a held burst that overruns to the sample, a
full decoder link, a lagging decoder, and a run in test mode on clk_scan) went
in with commits 4e91f2e, 3d43c46 and d6b4a15. The same command then gave:

==========  ======  ========  ==========  ===========  =========
draw        caught  survived  equivalent  set aside    bar
==========  ======  ========  ==========  ===========  =========
all             27         3           2            2  26 of 30
control         19         1           1            0  14 of 20
==========  ======  ========  ==========  ===========  =========

The four that survive (a bit of the search window's count, ring bank 3's write
enable, a reset synchronizer's first stage, the timing loop's abort branch) are
explained in the testbench notes: none changes a port in any order of events
that the specification allows. Coverage rose to 99.3% of lines and 99.1% of
branches. The row in signoff/pending was taken out.
