"""Kit views, corners and tool calls shared by the project's own checks."""

import glob
import os
import re
import shlex
import subprocess
import sys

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


def macros():
    """The release's SRAM masters, from CHECK_MACROS (space-separated), which make sets from the Makefile's MACROS."""
    names = environment("CHECK_MACROS").split()
    if len(set(names)) != len(names):
        raise CannotRun(f"CHECK_MACROS names a master twice: {' '.join(names)}")
    return names


def view(*parts):
    path = os.path.join(*parts)
    if not os.path.isfile(path):
        raise CannotRun(f"missing kit view {path}")
    return path


def libraries(corner):
    views = CORNERS[corner]
    paths = [view(platform(), "lib", f"sg13g2_stdcell_{views['cells']}.lib")]
    return paths + [view(sram(), "lib", f"{macro}_{views['macros']}.lib") for macro in macros()]


def lefs():
    paths = [view(platform(), "lef", "sg13g2_tech.lef"), view(platform(), "lef", "sg13g2_stdcell.lef")]
    return paths + [view(sram(), "lef", f"{macro}.lef") for macro in macros()]


def simulation_models():
    """Each macro's model and the behavioural core that it instantiates, then the standard cells."""
    models = os.path.join(sram(), "verilog")
    cores = {}
    for path in sorted(glob.glob(os.path.join(models, "*_core_*.v"))):
        for module in re.findall(r"^\s*module\s+(\w+)", open(path, errors="replace").read(), re.M):
            cores.setdefault(module, path)
    paths = []
    for macro in macros():
        model = view(models, f"{macro}.v")
        text = open(model, errors="replace").read()
        used = sorted({cores[module] for module in re.findall(r"^\s*(\w+)\s*(?:#\s*\(|\w+\s*\()", text, re.M)
                       if module in cores})
        if not used:
            raise CannotRun(f"{model}: no behavioural core of {models} is instantiated")
        paths += [model] + [path for path in used if path not in paths]
    cells = os.path.join(environment("PDK_ROOT"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    return paths + [view(cells, "sg13g2_stdcell.v"), view(cells, "sg13g2_udp.v")]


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
