clk_core insertion delay
========================

The layout of commit 061d6ee missed the 2.7 ns insertion target on clk_core: its latest register saw the clock
3.20 ns after the port at the slow corner (own clock-tree check, on the final stage's extracted wires). The clock
tree record put that down to the dump registers, which sit behind the root gate and a dump gate in series. This
record breaks the insertion down stage by stage, finds a different cause, and gives the one attempt that was
taken to routed, extracted timing.

Breakdown at commit 061d6ee
---------------------------

``make clock-breakdown`` lists each gated branch of clk_core and walks the clock from the port to the latest sink
of each branch, cell by cell, at the slow corner on the final stage's SPEF. The branches:

===========================  =======  =========  ========  ==============================
branch                       sinks    first ns   last ns   sinks' box (um)
===========================  =======  =========  ========  ==============================
behind the root gate         4,571    2.834      3.122     18,121 to 2394,1720
dump gate, bin 0             288      2.937      3.170     657,195 to 965,558
dump gate, bin 1             288      2.901      3.142     473,391 to 863,750
dump gate, bin 2             288      3.007      3.053     969,202 to 1269,542
dump gate, bin 3             288      3.007      3.200     904,531 to 1269,879
free-running                 241      2.918      3.022     928,195 to 2391,920
===========================  =======  =========  ========  ==============================

The path to the latest register (bin 3, ``dump_reg_i[16]`` of correlator 4, at 1064,546 um):

==========================================  ========  ===============  ========
stage                                       ns        place (um)       fanout
==========================================  ========  ===============  ========
port to the port buffer                     0.076     1399,202
port buffer (``buf_16``)                    0.169     1399,202         1
scan mux (``mux2_2``)                       0.218     1415,497         1
tree level 6 (``buf_16``)                   0.164     1411,516         2
root gate (``slgcp_1``)                     0.220     1302,561         1
tree level 5 (``buf_16``)                   0.191     1291,561         5
six pad buffers (``buf_4``)                 0.845     about 1300,600   1 each
dump gate (``slgcp_1``)                     0.393     1140,645         1
dump tree level 2 (``buf_16``)              0.281     1324,588         8
pad buffer                                  0.187     1292,569         1
dump tree level 1 (``buf_16``)              0.138     1294,565         8
dump tree leaf (``buf_8``)                  0.138     1301,539         4
pad buffer added at global route            0.179     1280,546         1
==========================================  ========  ===============  ========

The tree cells did not stand where the tree builder put them. Each buffer is placed at the middle of its loads,
yet the dump tree's top buffer of bin 1 stood at 1283,497 with its loads between x = 428 and 802, one of its
leaf buffers at 886,915 with its six registers around 835,575, and the dump gates themselves 150 to 440 um from
the top buffer that they drive. The clock stage's legalization logged a largest move of 779 um and then 855 um.
The unit areas made in the floorplan (the search engine's south-west area, the north-west area, the south edge,
the corner and the SRAM capture bands) are regions, and the legalizer keeps every cell that belongs to no region
out of all of them. Tree buffers, pads and repair buffers belong to none, so each went to the nearest free site
outside the area it was built in: the leaf buffer above sat 3.8 um north of the south-west area's top edge at
y = 911 um. The long wires that followed slowed every level, and the balancing then padded the rest of the tree
up to the slowest branch. Even the clk_core port buffer stood 202 um from its pin, just north of the south-edge
area.

The attempt
-----------

The areas only serve global placement, which keeps each unit in its part of the L. The detailed placement stage
now destroys the groups and regions before repair, so the cells added from there on (repair buffers, reset and
clock trees, pads) are legalized next to where they are built. Nothing else changed: the same netlist, the same
tree builder and the same balancing.

The largest move in the clock stage's two legalizations fell from 779 and 855 um to 130 and 18 um. At the final
stage, on extracted wires:

===================================  ===================  ===================
figure (slow corner)                 061d6ee              53085ea
===================================  ===================  ===================
clk_core insertion, ns               3.200                2.490
clk_core skew, ns                    0.366                0.194
clk_fe, hclk, clk_ncr insertion, ns  1.454, 1.816, 1.471  1.364, 1.466, 1.194
clk_scan insertion in shift, ns      3.294                2.622
setup slack, func, ns                0.215                0.875
hold slack, fast corner, ns          0.056                0.109
recovery slack, func, ns             not recorded         2.455
reset release spread, own check, ns  0.54                 0.51
global-route overflow                5                    2
router DRC after the ECO             0                    0
cell area, um2                       2,086,591            2,059,308
===================================  ===================  ===================

Every branch of clk_core now comes within 0.2 ns of the others:

===========================  =========  ========
branch                       first ns   last ns
===========================  =========  ========
behind the root gate         2.296      2.490
dump gates, bins 0 to 3      2.390      2.447
free-running                 2.323      2.473
===========================  =========  ========

The latest register is now ``u_burst_sequencer.marker_count[5]`` at 1885,648 um, behind the root gate, and its
path holds four pad buffers (0.59 ns). Without them the path takes 1.90 ns, so the balancing target, not the
tree, now sets the insertion.

The review of this change (the design review document, section Clock insertion review) found that dropping
the capture bands too let 542 hold buffers into the SRAM pin channels, which the plan keeps for capture
registers (finding C1). Sign-off's whole run on this layout passed every check but record, whose figures had
moved (29 passed, run ``signoff_53085ea`` in the table).

The kept layout
---------------

Commit 0ba5368 destroys only the four unit areas and keeps the eight capture bands; a tree cell built in a band
joins it. The same commit mends the scan clock's padding. The branch from the clk_scan port to each domain's mux
was padded by rounding up against a target that each round raised, so clk_core's branch, already the latest,
got two pads, and clk_scan reached its last register 2.85 ns after its port in shift. The target now stays that
of the first round and each round pads short of it. The own clock-tree check now also judges clk_scan in shift.

====================================  ============  ============  ============
figure (slow corner)                  061d6ee       53085ea       0ba5368
====================================  ============  ============  ============
clk_core insertion, ns                3.200         2.490         2.422
clk_core skew, ns                     0.366         0.194         0.175
clk_scan insertion in shift, ns       3.294         2.622         2.524
clk_scan skew in shift, ns            0.366         0.194         0.291
setup slack, func, ns                 0.215         0.875         0.397
recovery slack, func, ns              not recorded  2.455         1.013
hold slack, fast corner, ns           0.056         0.109         0.104
hold buffers in the capture bands     10            542           6
SRAM input hold, slow and fast, ns    0.304, 0.056  0.361, 0.117  0.374, 0.104
====================================  ============  ============  ============

The worst setup path of 0ba5368 is the ring's read data into ``u_sample_ring.rd_data[24]`` (+0.397 ns), and
the worst recovery path is still the soft reset into the core reset synchronizer (+1.013 ns, against +0.244 ns
at 061d6ee). That path runs from ``u_ahb_regs.soft_reset`` on the south edge east to the gates that combine it
with the reset pins, which placement puts near x = 2,140 um among the other domains' synchronizers, and back
west to ``u_core_reset_sync`` at 912,801 um, through about 60 buffers. It gained slack in every run here, so its
placement was left as it is.

What was not tried
------------------

The other two approaches that the breakdown suggested were not needed once the tree stood in place, and were
not run: moving the clk_core port and the scan mux towards the sinks' centroid (851,700 um; the port is at
1401,0 and the mux 480 um north of it), and a dump gate cloned down to the leaf groups. Either could take a few
tenths of a nanosecond more off clk_core. The balancing still pads every clk_core sink, so the latest path
carries pads that a lower target would not need.
