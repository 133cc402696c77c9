# Release 1.1: the functional ECO of the overrun check on release 1.0's routed database
include = "signoff/merak_demod.limits.toml"
name = "merak_demod_eco"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/merak_demod.v"
def = "build/eco/final/merak_demod.def"
gds = "build/eco/final/merak_demod.gds"


# Release 1.0's routed design is the start. The ECO adds the gates of the new overrun check, which need no
# exception since no start cell moves for them. The netlist update also rewired four test-mode reset muxes to the
# new netlist's form, with the same function, and the buffers that had driven their old pins went dead.
[frozen]
start = "build/flow/final/merak_demod.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["rebuffer14886", "load_slew15678", "load_slew18195", "load_slew18196", "load_slew18197",
          "load_slew18198", "load_slew18199", "load_slew18200", "load_slew18214", "load_slew18267",
          "load_slew19810", "load_slew20164", "load_slew20165", "load_slew20166", "load_slew20167",
          "load_slew20168", "load_slew20235", "load_slew20236", "load_slew20280"]
reason = "rebuffer14886 and the load_slew buffers drove the select and data pins of four test-mode reset muxes; the netlist update rewired those muxes to the new netlist's form of the same function, and the buffers went dead"

# The ECO's own targets, from the patch: one 6-input AND in tracking and one more term in the sequencer's sample
# check take about six gates; the removals allow for replaced gates and for buffers that go dead where the netlist
# update rewires a gate to the new netlist's form.
[[goal]]
figure = "cells_added"
max = 10

[[goal]]
figure = "cells_removed"
max = 25

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[timing.port]]
name = "fe_stop_ack"
modes = ["func"]
output_ns = [0.0, 4.4]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "fe_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "h*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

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
modes = ["shift"]
from = ["rst_core_n", "rst_fe_n", "hresetn", "rst_ncr_n"]
reason = "test mode passes each reset straight through its synchronizer, and the tester holds every reset inactive while shifting"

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
