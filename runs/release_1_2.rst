Release 1.2
===========

Release 1.2 times scan capture in a mode of its own and gives release 1.1's open test items their runs. It changes
neither the RTL nor the layout: the capture mode closed on release 1.1's routed database at every corner (run
record "Scan capture timing (release 1.2)"), so release 1.2 is the constraints ``constraints/capture.sdc``, the
configuration ``signoff/merak_demod_capture.toml``, the capture SDC view and the testbench patch
``eco/release_1_2/tb.patch`` on release 1.1's layout. Release 1.0's and 1.1's RTL, patches, scripts and
configurations are unchanged, and ``make signoff-1.0`` and ``make signoff-1.1`` still rebuild and pass them.

The configuration
-----------------

``signoff/merak_demod_capture.toml`` includes the locked limits unchanged and names release 1.1's files: the
patched synthesis netlist, the routed DEF and GDS of ``build/eco/final``. Its design description is the copy that
``make r12-source`` builds (release 1.1's patches, then release 1.2's). It adds:

- the mode ``capture`` with its own entry for clk_scan (40 ns, uncertainty 0.05 and 1.2 ns), since the locked
  entry names shift only;
- the capture port budgets of 20 ns for the scan, functional and reset ports;
- the reset crossing entry of the test modes, now for shift and capture.

It has no ``[frozen]`` table and no goals on cells or nets, because no cell or wire changes: the layout files are
release 1.1's own, and release 1.1's configuration holds them against release 1.0.

The testbench
-------------

The patch adds four parts to the ``overrun`` run, since sign-off takes at most twelve runs (the testbench notes,
sections Mid-burst overrun, rst_fe_n at the end of a stall, and Long stalls):

- a burst held with nine symbols left whose last read falls on an even count, so that the mid-burst overrun is
  measured to the word: no overrun one word short of 6,080 samples past the last read, an overrun at 6,080. It
  catches mutant 92, which survived release 1.1's bench;
- ``rst_fe_n`` still asserted when the decoder takes a held burst's last symbol (review O1), in three trials;
- review O2 with O4: a 1.33 ms stall with six bursts behind it; the sixth comes out as a header with no flag,
  stamped after its own samples, and a stop requested during the stall is granted 209 us after the decoder lets go;
- review O3: the writer 131,072 + 1,500 samples past the next window start; the next burst gives a header with no
  flag, not detected.

Each part showed the outcome that the interface document states; the O4 grant waits also for the late burst's own
window to close, which the document now says. Each part was seen to fail once on a scratch copy of the RTL or bench
(the testbench notes give the lines). The twelve runs took 32.7 s of processor time in sign-off's bench check,
``overrun`` 13.6 s of it.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` in the project built release 1.2's copy and views, ran the whole sign-off of
``signoff/merak_demod_capture.toml`` (func, shift and capture at the slow, typical and fast corners) and then every
own check on the layout. The last lines::

    PASS  drc          3 of 3 items passed, 1641 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS merak_demod_capture: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

================================  ==================  ==================  ==========================================
figure                            release 1.1         release 1.2         note
================================  ==================  ==================  ==========================================
setup slack, func, slow corner    +0.203 ns           +0.203 ns
setup slack, capture              \-                  +10.049 ns (slow),  rst_core_n to ``u_core_state_sync.meta``
                                                      +15.146 ns (fast)
hold slack, capture               \-                  +0.317 ns (slow),   a chain path into ``u_write_count_sync``,
                                                      +0.089 ns (fast)    as in shift
hold slack, all modes, fast       +0.089 ns           +0.089 ns
timed endpoints                   42,003              70,500              capture adds the scan-enable, reset and
                                                                          crossing endpoints
exceptions                        34                  36                  capture's two case values
clock skew, port skew             0.263, 0.141 ns     0.263, 0.141 ns
placed cells                      52,308              52,308
coverage, lines and branches      99.3%, 99.1%        99.4%, 99.2%        1,446 of 1,454 lines, 527 of 531 branches
mutants, all and control          93%, 90%            93%, 95%            survivors 0, 14 (all), 109 (control)
================================  ==================  ==================  ==========================================

The timed endpoints of release 1.1 are given as its sign-off recorded them. Every own check passed on the layout
with release 1.1's figures: scan shift through all eight chains (8,712 flops), four-state on the RTL and on the
routed netlist (3 runs judged, 5 listed), clock tree (worst skew 0.291 ns, insertion 2.524 ns, reset spread
0.457 ns), SRAM input hold (+0.374 ns slow, +0.104 ns fast), gate closures (4 in 4 gaps) and utilization over the L
(59.3%).

The three survivors are release 1.0's and 1.1's, with their reasons in the testbench notes. Mutants 5 and 106 were
proved equivalent by the check, and 16, 21 and 27 set aside by its rule on RAM pins.

Equivalence
-----------

The netlist is release 1.1's, so release 1.1's own proof still covers it: ``make eco-equivalence`` proves the routed
netlist equal to the patched RTL from reset (run record "Release 1.1"). Sign-off's equiv and rtl checks passed again
in this run, with the same 34 ``partial_cross`` compare points on random cycles.

From a clean checkout of release 1.2
------------------------------------

A clone of the project, checked out at commit a7145f7, rebuilt release 1.0's flow, release 1.1's ECO, the capture
timing and the views with ``make signoff`` and passed, and every own check that followed passed with the figures
above. Its last lines::

    PASS  drc          3 of 3 items passed, 1570 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS merak_demod_capture: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check was not applicable in the clone, which has no locked copy of the limits beside it; in the project it
passed. ``signoff run signoff/merak_demod_capture.toml --release`` then ran on the same build and passed::

    SIGNOFF PASS merak_demod_capture: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The release run left the kit's extra DRC rules out at this size, by its own note; ``make signoff`` ran them on the
same layout and passed.

Earlier releases
----------------

With release 1.2's Makefile, ``make signoff-1.1`` (SIGNOFF PASS, 31 passed, record included) and ``make
signoff-1.0`` (SIGNOFF PASS, 30 passed) both passed in the project, each followed by every own check passing on its
layout::

    SIGNOFF PASS merak_demod_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS merak_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not run or not checked
----------------------

- No run simulates a capture cycle; capture is timed only.
- ``hresetn`` is held high in capture, so the bus domain's reset gets no capture timing and no scan test.
- The long-stall parts show each limit once, at one point: one stop request, six bursts behind one stall, one
  writer position past 2^17 samples. A stall that also fills the start queue was not run.
- ``rst_fe_n`` is released at three points at the end of the stall; the sweep that found the edge of O1's fault was
  run once on a scratch copy and is not part of the bench.
