First synthesis and the choice of CORRELATORS
=============================================

The first synthesis of the whole RTL ran at the RTL's ``CORRELATORS`` of 12 (commit 45bae56), at the slow corner
(1.08 V, 125 C) with the functional SDC, registers kept as written, and the units kept in place for a count by
unit::

    make cell-count synth

The layout netlist is synthesized flat, so its total differs a little from the sum by unit. The row
``merak_demod`` is the top level's own logic: the clock muxes and gate, the reset synchronizers, the crossing
queues and handshakes, and the core's copy of the configuration (1,840 of its registers).

Cells by unit at 12 correlators
-------------------------------

Areas are of standard cells only; the eight SRAMs add 1,063,341 um2.

==================  =====  ========  =========  =======================  ========
unit                cells  area um2  registers  cells without buf, tie   area um2
==================  =====  ========  =========  =======================  ========
decoder_link          803     13419        152                      679     12528
fe_ingest             845     16865        234                      606     15357
search_grid           203      5658         98                      146      5304
sample_ring           424     13231        230                      385     12882
search_engine       19689    366524       4345                    17270    349666
tracking             7094     98140        781                     5730     89061
peak_picker          1292     21077        241                     1031     19484
burst_sequencer      4120     75958        973                     2906     67768
ncr_timer            1085     17149        186                      836     15618
core_clock_control    181      7044        133                      177      7020
ahb_regs             3164     54754        668                     2296     48857
merak_demod          7400    139016       1840                     4896    122305
total               46300    828834       9881                    36958    765851
==================  =====  ========  =========  =======================  ========

The flat layout netlist has 46,489 cells and 9,879 registers (830,308 um2 of cells). The synthesis estimate missed
clk_core by 0.78 ns on the path from ``u_burst_sequencer.track_kf`` to ``u_tracking.u_carrier_loop.freq``; after
placement and repair that clock has 1.0 ns to spare, so no RTL change is asked for.

Placed cells
------------

The placed count adds what layout puts in: a tie cell for each tied pin (the SRAMs' unused and BIST inputs, and the
reset pins of registers without a reset, about 2,540), port buffers, the scan enable's buffer tree (1,248 buffers
at 8 correlators) and repair. Each value was taken through placement with the same flow; the clock tree is
estimated at one buffer for eight registers and a tenth more for its upper levels.

============  =============  ==================  =====================  ======================
CORRELATORS   search_engine  synthesized (flat)  placed, no clock tree  with clock tree (est.)
============  =============  ==================  =====================  ======================
8                    14,868              41,208                 46,698                  47,900
12                   19,857              46,114                 52,188                  53,550
16                   24,530              51,008                 57,632                  59,150
============  =============  ==================  =====================  ======================

(These runs use the platform's cell views that sign-off reads, which the flow took up after the first run; counts
differ from the first run's by under 1%.) The search engine costs about 1,200 cells a correlator on top of some
5,200 of its own, and the rest of the design is about 26,300 cells, so even the smallest allowed value stays far
above 30,000. By the plan's rule ``CORRELATORS`` takes the allowed value nearest 30,000 placed cells, which is 8;
it was set so in commit 3005bf2. A search then takes 2 x 16 x 512 = 16,384 cycles, and a burst about
16,384 + 540 + 4,096 = 21,020 core cycles, against the 24,064 of a slot.

Cells by unit at 8 correlators
------------------------------

==================  =====  ========  =========  =======================  ========
unit                cells  area um2  registers  cells without buf, tie   area um2
==================  =====  ========  =========  =======================  ========
decoder_link          812     13483        152                      681     12545
fe_ingest             839     16903        234                      609     15451
search_grid           203      5658         98                      146      5304
sample_ring           424     13272        230                      383     12870
search_engine       14868    271855       3176                    12982    258845
tracking             7126     98841        781                     5766     89529
peak_picker          1310     21312        241                     1029     19594
burst_sequencer      4125     76198        973                     2901     67889
ncr_timer            1083     17143        186                      812     15477
core_clock_control    179      7047        133                      177      7034
ahb_regs             3182     54854        668                     2269     48712
merak_demod          7399    138627       1840                     4785    121408
total               41550    735193       8712                    32540    674661
==================  =====  ========  =========  =======================  ========

The flat netlist at 8 has 41,208 cells and 8,710 registers (733,007 um2 of cells). From commit 2b49e0d on, the
layout netlist keeps the units in place as this count does, so that each unit's cells can be given an area of the
floorplan; it then has 41,590 cells (735,571 um2).

What is open
------------

The 30,000 placed cells of the plan is out of reach at any allowed value: the units other than the search engine
(about 26,300 cells), the tie cells and the scan enable's tree come to more than that alone. The figure, or the
allowed range, is for the specification to revisit. The clock tree figure above is an estimate until the first
clock tree run.
