Scan capture with switched resets (release 2.1)
===============================================

Release 2.1 is release 2.0's routed layout with new capture constraints and a simulated capture cycle. No RTL,
netlist or layout file changes. Release 1.2 held ``hresetn`` high through scan test, because in test mode it
reaches ``hreadyout`` and ``hresp`` without a register, and release 1.2's capture timing gave that path -9.86 ns
against the tester's 20 ns in and 20 ns out. Working the case through showed a wider problem (design review,
section Capture with switched resets review, E1): every reset that the tester switches in a capture cycle
changes outputs within that cycle through the clear pins of the registers that drive them, and the timer
does not trace those arcs by default.

The reset class before the rule
-------------------------------

``make r21-capture`` runs ``flow/capture_reset_paths.tcl`` on the final database at each corner, in a session
each. It reads ``constraints/capture_resets.sdc``, takes the reset-to-output cut away, sets
``sta_preset_clear_arcs_enabled`` and lists each reset's worst path to every output it reaches:

==========  =======  ==================  ==================  =================================================
reset       outputs  worst setup, slow   worst setup, fast   through (slow)
==========  =======  ==================  ==================  =================================================
rst_core_n  53       -9.265 ns           -4.228 ns           ``u_status_handshake.dst_data[41]`` to
                                                             ``hrdata[9]``
rst_fe_n    1        -4.751 ns           -2.608 ns           clear pins into ``fe_stop_ack``
rst_ncr_n   32       -8.591 ns           -4.033 ns           ``hrdata[9]``
hresetn     35       -9.284 ns           -4.227 ns           ``hrdata[9]``; ``hreadyout`` -7.803 ns through a
                                                             clear pin and by logic alone
==========  =======  ==================  ==================  =================================================

Hold on the same paths is positive (+0.738 ns worst, fast). So none of the four resets could be strobed in the
cycle in which it switches, including the three that release 1.2 already let switch.

The rule and the cut
--------------------

The tester protocol (integration notes, section Test, Capture) now says that a pattern that switches a reset in
its capture cycle strobes no output in that cycle or in the cycle in which the reset is released, and that every
reset is high at every shift edge. ``constraints/capture_resets.sdc`` times all four resets as inputs with the
tester's 20 ns, with no case analysis on ``hresetn``, and cuts exactly the paths from the four reset ports to
the output ports with that rule as its reason. The cut lies inside clk_scan, so the capture simulation asserts
that it never strobes an output in a cycle in which a reset changes. Releases 1.2 and 2.0 keep
``constraints/capture.sdc``.

With ``hresetn`` timed, capture covers 3,005 asynchronous pins in place of 1,795. Recovery and removal of each
reset at the pins it reaches, from the same read:

==========  ===========  ===========  ===========  ===========  ====
reset       recovery     removal      recovery     removal      pins
            slow         slow         fast         fast
==========  ===========  ===========  ===========  ===========  ====
hresetn     +13.577 ns   +0.406 ns    +16.750 ns   +0.071 ns    1395
rst_core_n  +12.659 ns   +1.639 ns    +16.340 ns   +0.621 ns    1546
rst_fe_n    +12.953 ns   +1.394 ns    +16.485 ns   +0.533 ns    193
rst_ncr_n   +14.632 ns   +0.309 ns    +17.134 ns   +0.089 ns    146
==========  ===========  ===========  ===========  ===========  ====

The tightest removal is ``hresetn`` into ``u_time_dest_reset_sync.meta`` at the fast corner. The other classes
of the capture read match release 2.0's (``capture_classes_*.rpt``), except that the from_port class now starts
at ``hresetn``: setup +8.261 ns at slow into ``u_ahb_regs.code_words[7][19]``, hold +0.071 ns at fast.

The capture simulation
----------------------

``scripts/checks/scan_capture.py`` loads patterns through all eight chains of the routed netlist, lowers
``scan_en``, gives one clk_scan edge, raises ``scan_en`` and unloads while the next pattern loads. The reference
is a simulation of the RTL in test mode that deposits the same loaded state into the registers found by name,
applies the same inputs and resets and gives one edge. Both runs start with a reset pulse on all four resets.
The SRAM read outputs are forced to the same pattern value in both runs from the last load edge to the strobe
after the capture edge. The outputs are compared at the strobe, 20 ns after the edge, in the capture cycle and
the cycle after it, unless a reset changes in that cycle.

On release 2.0's routed netlist, with the default 1,000 patterns (seed 1):

==============================================  ==================================================
item                                            figure
==============================================  ==================================================
patterns that switch a reset in capture         rst_core_n 63, rst_fe_n 63, rst_ncr_n 62, hresetn 62
flops on the chains, matched to the RTL         8,645 and 8,645
captured bits compared, differing               8,643,000 and 0
bits not strobed                                2,000 (last flop of each chain in reset patterns)
bits listed (no RTL register, reference open)   0
RTL register bits without a flop                73, each given its partner's or constant value from
                                                synthesis's register record
output strobes compared, missed by the rule     1,500 and 500
clock gates with GATE seen at 0 and at 1        344 of 344
run time                                        450 s (netlist 431 s)
==============================================  ==================================================

Each bad input makes the check fail (``tests/checks/run.sh``, shorter runs):

==================================================  ========  =====================================================
bad input                                           patterns  result
==================================================  ========  =====================================================
none (real netlist)                                 32        PASS, 276,576 bits and 48 strobes, 0 differ
scan flop ``u_ahb_regs.error_tail``,                32        FAIL, 17 captured bits differ
SCE tied high
inferred gate ``u_peak_picker.clockgate$_1``,       32        FAIL, 21 captured bits differ
GATE tied low
bus-domain flop ``u_ahb_regs.code_words[0][0]``,    64        FAIL, 2 captured bits differ
RESET_B tied high
strobe in reset cycles (test-only plusarg)          8         FAIL, tester rule broken 15 times
==================================================  ========  =====================================================

Weaknesses of the check:

- The reference takes the 73 RTL register bits that synthesis merged (40) or removed as constant (34) from
  synthesis's register record. Without the record it runs such registers both ways and lists dependent bits,
  which can miss a joint dependence on several of them.
- 21 flops hold the complement of a register that sets, since the kit's scan flop only clears. The check finds
  them by name and fails as cannot-run if the record disagrees.
- Reset patterns compare no outputs, and the last flop of each chain is not observed in them. Outputs are
  strobed at two points per pattern.
- The bus-reset bad input fails on 2 bits from 4 ``hresetn`` patterns at seed 1, a thin margin.
- The check is zero-delay. Timing belongs to the capture constraints (E5).

Sign-off
--------

A clean clone of 767ef5c, built from nothing with ``make r21-views r12-source eco-final`` and then ``make signoff
SIGNOFF_ARGS=--record``, gave SIGNOFF PASS for ``merak_demod_scan_resets`` (30 passed, the record written, and
rebuilt, levels and faults not applicable), followed by every own check, the check tests and the two-step proof:

=====================================  ==========================================================================
check                                  result
=====================================  ==========================================================================
sign-off                               SIGNOFF PASS; setup +0.810 ns (func, slow), capture setup +8.292 ns (slow,
                                       ``hresetn`` into ``u_ahb_regs.code_words[7][19]``), capture removal
                                       +0.067 ns (fast, ``hresetn`` into ``u_time_dest_reset_sync.meta``), power
                                       45.50 mW, 36 exceptions all with reasons and paths
scan capture                           PASS, 1,000 patterns, 8,643,000 bits and 1,500 strobes, 0 differ
scan shift                             PASS, 8 chains of 419 to 1,474 flops, 344 gate enables held low
four-state, RTL and netlist            PASS, 3 RTL runs and 3 judged netlist runs
clock tree                             PASS, skew 0.318 ns, insertion 2.533 ns, reset spread 0.587 ns
SRAM hold                              PASS, +0.376 ns slow, +0.095 ns fast
gate closures, floorplan               PASS
check tests                            PASS, the capture simulation's four bad inputs among them
two-step proof                         EQUIVALENT, both steps
=====================================  ==========================================================================

``signoff run --release`` on the same build, after pulling 62cb8dd (records, documents and ``tb/pending``
only), gave SIGNOFF PASS with 31 passed and record 16 of 16. Its own note says that the kit's extra DRC rules
were left out at this size; ``make signoff`` ran them and passed.

The layouts of releases 1.0, 1.1 and 2.0 that this clone built are byte for byte those of the working build (DEF
and netlist; the GDS of release 2.0 differs only in the date fields of its structures). With release 2.1's
Makefile, ``make signoff-1.0`` and ``make signoff-2.0`` gave SIGNOFF PASS with record 16 of 16 and every own
check. ``make signoff-1.2`` and ``make signoff-1.1`` were not run with it, for want of time (``tb/pending``).
