#!/usr/bin/env python3
"""Synthesis view of release 2.0's sources, in which clock gating can be inferred (flow/gating/)."""

import argparse
import json
import os
import re
import shutil
import sys

# In the view the soft reset still has a reader, and each domain's raw reset is its port through a placeholder
# buffer, so that synthesis sees the port as the registers' reset. gated_netlist.py turns the placeholders into the
# RTL's AND gates.
RAW_RESETS = {"core_raw_n": "rst_core_n", "fe_raw_n": "rst_fe_n", "ncr_raw_n": "rst_ncr_n"}
VIEW_MODULES = {"clock_mux.sv": "clock_mux_view.sv", "reset_sync.sv": "reset_sync_view.sv"}


# A crossing's reset is the AND of two domains' raw resets, which synthesis takes for neither, so it gates no register
# behind it. With --crossing-resets each AND becomes a placeholder buffer from the raw reset of the side whose
# registers carry the enables (the queues' write sides and the handshakes' sources), and the configuration queue's
# read side takes clk_core's raw reset in place of hresetn. gated_netlist.py puts the RTL's AND gates and wire back.
CROSSING_RESETS = {
    "  assign plan_raw_n = hresetn & ncr_raw_n;\n": ("plan", "hresetn", "plan_raw_n"),
    "  assign start_raw_n = ncr_raw_n & fe_raw_n;\n": ("start", "ncr_raw_n", "start_raw_n"),
    "  assign descriptor_raw_n = fe_raw_n & core_raw_n;\n": ("descriptor", "fe_raw_n", "descriptor_raw_n"),
    "  assign status_raw_n = core_raw_n & hresetn;\n": ("status", "core_raw_n", "status_raw_n"),
    "  assign time_raw_n = ncr_raw_n & hresetn;\n": ("time", "ncr_raw_n", "time_raw_n"),
}
# The handshakes' hclk halves take their reset synchronizer's input from a placeholder of their own, from hresetn.
DEST_RESETS = {"status": "status_raw_n", "time": "time_raw_n"}
CONFIG_RESET = ("  reset_sync u_config_read_reset_sync (\n    .clk       (clk_core_free),\n"
                "    .rst_n_in  (hresetn),\n")


def crossing_resets(text):
    for line, (name, source, net) in CROSSING_RESETS.items():
        if text.count(line) != 1:
            sys.exit(f"gating view: the top does not assign {net} as expected")
        text = text.replace(line, f"  sg13g2_buf_1 u_{name}_pair_view (.A({source}), .X({net}));\n")
    for name, net in DEST_RESETS.items():
        line = f"  reset_sync u_{name}_dest_reset_sync (\n    .clk       (hclk_root),\n    .rst_n_in  ({net}),\n"
        if text.count(line) != 1:
            sys.exit(f"gating view: the top does not reset u_{name}_dest_reset_sync from {net} as expected")
        text = text.replace(line, f"  logic {name}_dest_raw_n;\n"
                            f"  sg13g2_buf_1 u_{name}_dest_pair_view (.A(hresetn), .X({name}_dest_raw_n));\n"
                            + line.replace(f"({net})", f"({name}_dest_raw_n)"))
    if text.count(CONFIG_RESET) != 1:
        sys.exit("gating view: the top does not reset u_config_read_reset_sync from hresetn as expected")
    text = text.replace(CONFIG_RESET, CONFIG_RESET.replace("(hresetn)", "(config_raw_n)"))
    anchor = "  logic cfg_rst_n;\n"
    if text.count(anchor) != 1:
        sys.exit("gating view: the top does not declare cfg_rst_n as expected")
    return text.replace(anchor, anchor + "  logic config_raw_n;\n"
                        "  sg13g2_buf_1 u_config_pair_view (.A(core_raw_n), .X(config_raw_n));\n")


def top_view(text):
    for net, port in RAW_RESETS.items():
        line = f"  assign {net} = {port} & ~soft_reset_applied;\n"
        if text.count(line) != 1:
            sys.exit(f"gating view: the top does not assign {net} as expected")
        unit = net.replace("_raw_n", "")
        text = text.replace(line, f"  sg13g2_buf_1 u_{unit}_raw_view (.A({port}), .X({net}));\n")
    anchor = "  assign soft_reset_applied = soft_reset & ~test_mode;\n"
    if text.count(anchor) != 1:
        sys.exit("gating view: the top does not form soft_reset_applied as expected")
    return text.replace(anchor, anchor + "  logic soft_reset_released;\n"
                        "  sg13g2_inv_1 u_soft_reset_view (.A(soft_reset_applied), .Y(soft_reset_released));\n")


# Reset ports are timed as inputs of their own domain, since synthesis gates no register whose reset lies on a path
# with an exception. Layout and sign-off keep the functional SDC. The reset ports' bound is one core period, so the
# line is matched with whatever period the grade's constraints give it.
RESET_LINES = {
    r"set_max_delay -ignore_clock_latency -from \[get_ports \{rst_core_n rst_fe_n hresetn rst_ncr_n\}\] [0-9.]+":
        "set_input_delay 0 -clock clk_core [get_ports rst_core_n]\n"
        "set_input_delay 0 -clock clk_fe [get_ports rst_fe_n]\n"
        "set_input_delay 0 -clock hclk [get_ports hresetn]\n"
        "set_input_delay 0 -clock clk_ncr [get_ports rst_ncr_n]",
    r"set_false_path -hold -from \[get_ports \{rst_core_n rst_fe_n hresetn rst_ncr_n\}\]": "",
}


def sdc_view(text):
    for pattern, replacement in RESET_LINES.items():
        found = re.findall(f"^{pattern}$", text, flags=re.M)
        if len(found) != 1:
            sys.exit(f"gating view: the SDC has no single line matching '{pattern}'")
        text = text.replace(found[0], replacement)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json of release 1.2's sources")
    parser.add_argument("--views", required=True, help="folder of the committed module views")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--crossing-resets", action="store_true", help="crossing resets as placeholders")
    args = parser.parse_args()

    design = json.load(open(args.design))
    rtl = os.path.join(args.out, "rtl")
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(rtl)
    files = []
    for path in design["files"]:
        name = os.path.basename(path)
        target = os.path.join(rtl, name)
        if name in VIEW_MODULES:
            shutil.copyfile(os.path.join(args.views, VIEW_MODULES[name]), target)
        elif name == design["top"] + ".sv":
            top = top_view(open(path).read())
            open(target, "w").write(crossing_resets(top) if args.crossing_resets else top)
        else:
            shutil.copyfile(path, target)
        files.append(target)
    missing = set(VIEW_MODULES) - {os.path.basename(path) for path in files}
    if missing:
        sys.exit(f"gating view: no source {' '.join(sorted(missing))}")
    open(os.path.join(args.out, "func_synthesis.sdc"), "w").write(sdc_view(open(args.sdc).read()))
    open(os.path.join(args.out, "files.txt"), "w").write(" ".join(files) + "\n")
    print(f"gating view: {len(files)} files in {rtl}")


if __name__ == "__main__":
    main()
