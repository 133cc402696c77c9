Scan capture timing (release 1.2)
==================================

Releases 1.0 and 1.1 are signed off in func and shift. Both modes hold ``scan_en`` constant, so neither timed the
scan-enable tree nor the capture cycle, the one clk_scan edge on which scan test observes the logic. In test mode
all four domains run on clk_scan through their clock muxes, so every crossing of func becomes a same-clock path
between trees that were built apart. Release 1.2 adds the third mode, ``capture`` (``constraints/capture.sdc``), and
times it on release 1.1's routed database (commit ee8e781) before deciding on any change.

The capture mode
----------------

- clk_scan at 40 ns, setup uncertainty 1.2 ns and hold 50 ps, 5% early and late derates, as in shift.
- ``test_mode`` is held high (case analysis): the tester raises it before the first shift and lowers it after the
  last unload, so it never changes near a clk_scan edge.
- ``scan_en`` is a timed input with the tester's 20 ns on each side of the cycle (input delay 0 to 20 ns from the
  mean clock arrival at the port registers). Its paths through the 1,248-buffer tree to every scan flop's select pin
  and every clock gate's test enable are timed for setup and hold, both ways.
- ``rst_core_n``, ``rst_fe_n`` and ``rst_ncr_n`` are timed inputs with the same budget, since the tester may switch
  them in a capture cycle: recovery and removal at every asynchronous pin that they reach.
- ``hresetn`` is held high. In test mode it reaches ``hreadyout`` and ``hresp`` without a register (a transfer in
  its data phase waits while the bus domain is in reset), and with 20 ns of input and 20 ns of output budget such a
  path has no time within one cycle (first read, below).
- The functional and scan ports keep the shift budgets. No crossing bound, hold false path or clock group of func
  carries over: the SDC has no exception but the two case values, each with its reason.
- The five latch-based clock gates (the root gate of clk_core and the four dump-register gates of the search
  engine) are timed with their functional enables and ``scan_en``: their enable and test-enable pins carry the
  library's setup and hold checks against the gate's clock.

First read
----------

The first read was sign-off's timing group on release 1.1's files with a configuration that added the capture mode
(``signoff run signoff/merak_demod_capture.toml --only timing``). In its first form the SDC gave ``hresetn`` the
same 20 ns budget as the other resets:

.. code-block:: text

   FAIL  slack        57 of 60 items passed
     fail output_setup/capture/slow_1p08V_125C: -9.8571 ns (at least 0), hresetn to hresp; 2 of 62 endpoints miss, by 19.41 ns in all
     fail output_setup/capture/typ_1p20V_25C: -6.5385 ns (at least 0), hresetn to hresp; 2 of 62 endpoints miss, by 12.91 ns in all
     fail output_setup/capture/fast_1p32V_m40C: -4.6804 ns (at least 0), hresetn to hresp; 2 of 62 endpoints miss, by 9.275 ns in all

Every other item passed, hold included. Diagnosis: the two failing endpoints are ``hreadyout`` and ``hresp``, whose
data-phase logic in ``ahb_regs`` reads the bus reset, and in test mode the bus reset synchronizer passes ``hresetn``
straight through. The path from the pin to the outputs takes about 8.7 ns at the slow corner, against a budget of
40 - 20 - 20 - 1.2 ns. No layout change can give it time. The smallest change that would let the tester switch
``hresetn`` in capture is in the RTL (take ``hreadyout`` and ``hresp`` from the synchronized bus reset in test mode
too, or register them), which this release does not make; the tester holds ``hresetn`` high instead, and the bus
domain's reset faults are left to functional-mode test. The second read, with ``hresetn`` held, passed every slack
item. A third failed only the sdc check, because no port entry gave the three timed resets a capture budget:

.. code-block:: text

   fail input_delay/capture: rst_core_n, rst_fe_n, rst_ncr_n: no [[timing.port]] gives input_ns (the SDC has [0, 20] ns against the mean clock arrival at slow_1p08V_125C)

The configuration now holds them to 0 and 20 ns in capture, and the timing group passes (parasitics, electrical,
corners, slack, constrained, clocks, exceptions, sdc).

Capture slack from sign-off's timing group on release 1.1's layout (sign-off's own extraction):

======  ========  =======  ==========  =========  ===============================================================
corner  setup ns  hold ns  recovery    removal    worst setup path / worst hold path
                           ns          ns
======  ========  =======  ==========  =========  ===============================================================
slow    10.049    0.317    10.072      2.987      rst_core_n to ``u_core_state_sync.meta`` D / a chain path from
                                                  ``dump_reg_q[14]`` into ``u_write_count_sync.meta[2]`` SCD
typ     13.362    0.179    13.352      1.840      as at slow
fast    15.196    0.089    15.146      1.200      as at slow; removal rst_ncr_n to ``u_time_source_reset_sync.meta``
======  ========  =======  ==========  =========  ===============================================================

Output setup is 13.97 ns and output hold 0.654 ns at the slow corner (0.256 at the fast one, ``scan_out[0]``). The
worst hold path is the same scan-chain path that sets shift's worst hold at each corner; capture adds no worse one.

Worst paths by class
--------------------

``make capture-timing`` (``flow/capture_timing.tcl``) times the final database at the slow and the fast corner, each
in a session of its own, on the flow's own SPEF of that corner, and sorts each endpoint's worst setup and hold path
into classes. A class of crossings is a path whose launching and capturing registers (or SRAM port) hang on
different domain trees, found by tracing each clock mux's tree through buffers, inverters and clock gates. Only each
endpoint's worst path is sorted, so a crossing into a register whose worst path comes from its own domain is not
counted. Hold, in ns (endpoints in the class; of them, under 0.2 ns):

============================  =================  =================  =========================================================
class                         slow               fast               worst hold path (fast)
============================  =================  =================  =========================================================
crossing bus to core          0.380 (11; 0)      0.160 (11; 11)     ``u_config_queue.wr_ptr_gray[1]`` to its write pointer sync
crossing bus to ncr           0.347 (14; 0)      0.167 (5; 1)       ``u_plan_queue.wr_ptr_gray[2]`` to its write pointer sync
crossing core to bus          0.595 (101; 0)     0.181 (101; 7)     ``u_config_queue.rd_ptr_gray[1]`` to its read pointer sync
crossing core to fe           0.499 (3; 0)       0.166 (3; 3)       ``u_descriptor_queue.rd_ptr_gray[0]`` to its sync
crossing fe to core           0.439 (85; 0)      0.157 (85; 9)      ``u_fe_ingest.write_count_gray[3]`` to ``u_write_count_sync``
crossing fe to ncr            0.497 (3; 0)       0.170 (3; 3)       ``u_start_queue.rd_ptr_gray[0]`` to its read pointer sync
crossing ncr to bus           0.589 (36; 0)      0.157 (36; 30)     ``u_time_handshake.held[1]`` to ``dst_data[1]``
crossing ncr to core          0.644 (1; 0)       0.208 (1; 0)       ``u_ncr_timer.wake_level`` to the wake sync
crossing ncr to fe            0.537 (29; 0)      0.184 (29; 3)      ``u_start_queue.wr_ptr_gray[2]`` to its write pointer sync
synchronizer first stages     0.347 (65; 0)      0.157 (65; 38)     ``u_fe_ingest.write_count_gray[3]`` to ``u_write_count_sync``
scan-enable tree              1.317 (8,717; 0)   0.439 (8,717; 0)   ``scan_en`` to ``u_config_queue.storage[1][12]`` SCE
SRAM pins                     0.374 (476; 0)     0.104 (476; 116)   ``u_search_engine.grid_energy[1]`` to a grid macro's A_DIN[17]
clock gate enables            2.144 (10; 0)      0.733 (10; 0)      ``u_search_engine.dump_enable`` to a dump gate's GATE
asynchronous pins (removal)   2.964 (1,838; 0)   1.180 (1,838; 0)   rst_ncr_n to ``u_plan_read_reset_sync.sync``
from ports                    0.445              0.166              ``scan_in[4]`` to a chain's first flop
to ports                      0.431              0.151              a chain's last flop to ``scan_out[0]``
within one domain             0.336              0.112              chain paths inside the search engine (SCD pins)
============================  =================  =================  =========================================================

The script stops where a class cannot be measured: given the functional SDC, which holds ``scan_en`` low, it ends
with ``capture timing: scan_en has no setup path at fast`` and make fails.

Setup has at least 10 ns everywhere: the scan-enable tree 13.38 ns (slow) to the core reset synchronizer's select
pin, the clock gates' test enables 14.22 ns, crossings 36 ns and more, SRAM pins 34.0 ns. The crossing counts
differ a little between corners because the worst path into some endpoints changes with the corner.

The trees were balanced as one clk_scan tree for shift (skew 0.263 ns at sign-off), so the domain trees lie within
that skew of each other in test mode, and every same-clock crossing has the launching register's clock-to-output
and its wire to spare. The flow's SPEF reads the worst hold 23 ps more pessimistically than sign-off's extraction
at the fast corner (0.112 against 0.089 on chain paths), and both are positive.

Decision
--------

Capture closes on release 1.1's routed database at every corner without a change to the layout. Release 1.2 is
therefore the capture constraints, the configuration and the views on release 1.1's layout, with no timing ECO,
and so no ``[frozen]`` table: the layout files that release 1.2's configuration names are release 1.1's.

What failed on the way
----------------------

- ``hresetn`` with a 20 ns budget: the two output paths above, which no layout change mends.
- The sdc check without a port entry for the timed resets.
- The class report's first form matched no crossing at all: the database escapes the brackets of bus register names
  and the timer does not, so every register with a bus index fell outside its domain. Its second form took each
  two-port SRAM as one domain, while its A port runs on the writing domain's tree and its B port on the reading
  one's. Both are mended in the script.

Not run or not checked
----------------------

- No run simulates a capture cycle: the scan shift check shifts patterns through the chains with ``scan_en`` high,
  and the bench's ``test_mode`` run keeps ``scan_en`` low. Capture is timed, not simulated.
- The tester protocol (``test_mode`` static, ``hresetn`` high, the three other resets and ``scan_en`` switching
  within 20 ns of a clk_scan edge) is the integration notes' statement; no tester program was read against it.
- The bus domain's asynchronous reset pins get no capture timing, since ``hresetn`` is held.
