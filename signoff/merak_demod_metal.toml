# Release 3.2: the fix of design review O2 (a start event held behind a full descriptor queue leaves as lost) as a
# metal-only change on release 3.1's routed database. The patched sources and testbench are release 3.2's copy, and
# the layout uses only release 3.1's spares, metal and vias.
include = "signoff/merak_demod.limits.toml"
name = "merak_demod_metal"
design = "build/r32/design.json"

[files]
synth = "build/r32/flow/synth/merak_demod.v"
def = "build/r32/flow/final/merak_demod.def"
gds = "build/r32/flow/final/merak_demod.gds"

# Against release 3.1's final layout: the same cells in the same places, fill too, so only metal and vias differ.
[frozen]
start = "build/r31/flow/final/merak_demod.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "release 3.2 is a metal-only change of release 3.1, whose outline and pins are release 1.2's"

# clk_core's period as sign-off reports it: the grade's 133.3 MHz
[[goal]]
figure = "period_clk_core_ns"
max = 7.5

# On the workload at the typical corner, run at 7.5 ns: release 2.2's per-burst power and other domains as they are,
# and the part that clk_core's running clock sets scaled by 8.51 / 7.5, with 1.1 mW for closure (design plan, Clocks
# and modes, Release 3.0)
[[goal]]
figure = "power_mw"
max = 42.5

[[mode]]
name = "func"
sdc = ["constraints/func_133.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture_resets.sdc"]

# The locked limits give clk_scan for shift; capture runs on the same tester clock with the same bars.
[[timing.clock]]
name = "clk_scan"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "fe_stop_ack"
modes = ["func"]
output_ns = [0.0, 4.4]

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "fe_*"
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "h*"
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "dec_*"
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# In capture the tester may switch every reset with the other inputs (hresetn through h* above).
[[timing.port]]
name = "rst_*"
modes = ["capture"]
input_ns = [0.0, 20.0]

[[crossing]]
scheme = "synchroniser"
from = ["u_plan_queue.wr_ptr_gray", "u_plan_queue.rd_ptr_gray", "u_config_queue.wr_ptr_gray", "u_config_queue.rd_ptr_gray", "u_start_queue.wr_ptr_gray", "u_start_queue.rd_ptr_gray", "u_descriptor_queue.wr_ptr_gray", "u_descriptor_queue.rd_ptr_gray"]
reason = "Gray pointers of the dual-clock queues, one bit changes per push or pop"

[[crossing]]
scheme = "synchroniser"
from = ["u_fe_ingest.write_count_gray"]
reason = "free-running 16-bit Gray count of ring words, one bit changes per word"

[[crossing]]
scheme = "synchroniser"
from = ["u_ncr_timer.window_level", "u_ncr_timer.wake_level", "u_ncr_timer.plan_idle"]
reason = "levels from the network-clock timer that hold for many destination cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_handshake.request", "u_status_handshake.acknowledge", "u_time_handshake.request", "u_time_handshake.acknowledge"]
reason = "four-phase request and acknowledge levels"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.sync", "u_fe_reset_sync.sync", "u_ncr_reset_sync.sync"]
reason = "released reset state of each domain, read in hclk to refuse writes to a domain in reset"

[[crossing]]
scheme = "qualified"
from = ["u_plan_queue.storage", "u_config_queue.storage", "u_start_queue.storage", "u_descriptor_queue.storage"]
reason = "queue words, read only at entries that the synchronized write pointer has passed"

[[crossing]]
scheme = "qualified"
from = ["u_status_handshake.held", "u_time_handshake.held"]
reason = "held word, taken only while the synchronized request is high and not yet acknowledged"

[[crossing]]
scheme = "static"
from = ["u_ahb_regs.window_lead", "u_ahb_regs.wake_lead"]
to = ["u_ncr_timer.window_mark", "u_ncr_timer.wake_mark"]
reason = "software changes TP_LEADS only while the time plan is idle, and ncr_timer reads the leads only when it pops an entry"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_fe_n", "hresetn", "rst_ncr_n", "u_ahb_regs.soft_reset"]
reason = "raw resets and the soft reset reach only reset synchronizers"

[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["rst_core_n", "rst_fe_n", "hresetn", "rst_ncr_n"]
reason = "test mode passes each reset straight through its synchronizer: the tester holds every reset inactive while shifting, and in capture a reset is a tester input timed on clk_scan"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave treats BUSY as IDLE, so htrans[1] alone tells a NONSEQ or SEQ transfer"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
