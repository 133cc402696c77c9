# Release 4.2: release 4.1 with the carrier loop mended for weak bursts, implemented anew on release 4.0's layout plan
# with release 4.1's per-domain reset trees, at release 2.2's clocks on release 1.2's outline, pins and pin order,
# with release 3.1's spare stage on the routed database, timed in func, shift and capture
include = "signoff/merak_demod.limits.toml"
name = "merak_demod_loops"
design = "build/r42/design.json"

[files]
synth = "build/r42/flow/synth/merak_demod.v"
def = "build/r42/spared/final/merak_demod.def"
gds = "build/r42/spared/final/merak_demod.gds"

# The chip takes this layout in release 2.2's place, so release 1.2's ports, pins, their order and the outline stay.
# The start is release 1.2's final DEF without its six 512x32 ring macros (scripts/frame_def.py), since it is read
# with release 4.0's macro list, which has no LEF for that macro.
[frozen]
start = "build/r40/release_1_2_frame.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 4.0 replaces release 2.2's abstract in place on the chip, whose outline and pins are release 1.2's; the start is release 1.2's final DEF without its six 512x32 ring macros, whose LEF release 4.0's macro list does not hold"

# clk_core's period as sign-off reports it: release 2.2's 117.5 MHz, since the 1024x32's read alone exceeds 7.5 ns
[[goal]]
figure = "period_clk_core_ns"
max = 8.51

# On the workload at the typical corner, as release 4.0: release 2.2's measured 38.87 mW, the larger macros' access
# energy (1.61 mW) and release 3.0's SRAM clock pads (0.41 mW), rounded up (design plan, Release 4.0)
[[goal]]
figure = "power_mw"
max = 41.0

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
