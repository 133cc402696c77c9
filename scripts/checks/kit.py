"""Kit views, corners and tool calls shared by the project's own checks."""

import os
import shlex
import subprocess
import sys

MACROS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]

# The standard cells come from the platform copies that the layout flow and sign-off read.
CORNERS = {
    "slow": {"cells": "slow_1p08V_125C", "macros": "slow_1p08V_125C"},
    "fast": {"cells": "fast_1p32V_m40C", "macros": "fast_1p32V_m55C"},
}


def environment(name):
    value = os.environ.get(name)
    if not value:
        raise CannotRun(f"{name} is not set")
    return value


def platform():
    return os.path.join(environment("FLOW_HOME"), "platforms", "ihp-sg13g2")


def sram():
    return os.path.join(environment("PDK_ROOT"), "ihp-sg13g2", "libs.ref", "sg13g2_sram")


def libraries(corner):
    views = CORNERS[corner]
    paths = [os.path.join(platform(), "lib", f"sg13g2_stdcell_{views['cells']}.lib")]
    paths += [os.path.join(sram(), "lib", f"{macro}_{views['macros']}.lib") for macro in MACROS]
    return paths


def lefs():
    paths = [os.path.join(platform(), "lef", "sg13g2_tech.lef"), os.path.join(platform(), "lef", "sg13g2_stdcell.lef")]
    return paths + [os.path.join(sram(), "lef", f"{macro}.lef") for macro in MACROS]


def simulation_models():
    kit = os.path.join(environment("PDK_ROOT"), "ihp-sg13g2", "libs.ref")
    return [
        f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
        f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
        f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
        f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
        f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v",
    ]


class CannotRun(Exception):
    pass


def require(*paths):
    for path in paths:
        if not path or not os.path.exists(path):
            raise CannotRun(f"missing input {path}")


def run(command, log, timeout, env=None):
    """Run a tool with its output in log; a time-out or a missing tool means the check cannot run."""
    os.makedirs(os.path.dirname(log) or ".", exist_ok=True)
    settings = dict(os.environ)
    settings.update(env or {})
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=settings, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{command[0]} ran past {timeout} s (log {log})")
    except OSError as error:
        raise CannotRun(f"{command[0]}: {error}")
    return result.returncode


def run_timer(script, log, env, timeout=3600):
    """One timing session of the layout tool, whose command line comes from TIMER (OpenROAD's options)."""
    timer = shlex.split(environment("TIMER"))
    threads = os.environ.get("TIMER_THREADS", "4")
    status = run(timer + ["-exit", "-no_splash", "-threads", threads, script], log, timeout, env)
    if status != 0:
        tail = open(log).read().strip().splitlines()[-3:]
        raise CannotRun(f"timing session failed with exit {status}: {' / '.join(tail)}")


def finish(name, passed, text):
    print(f"{name}: {'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


def cannot_run(name, reason):
    print(f"{name}: FAIL cannot run: {reason}")
    sys.exit(2)
