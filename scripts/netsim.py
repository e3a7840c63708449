"""Simulation of both levels' netlists."""

import glob
import os
import re
import subprocess

MODELS = "platforms/asap7/verilog/stdcell"


def cell_models(out):
    """The kit's RVT models, with LVT and SLVT copies under their own names."""
    folder = os.path.join(out, "cells")
    os.makedirs(folder, exist_ok=True)
    folder_in = os.path.join(os.environ["FLOW_HOME"], MODELS)
    sources = sorted(glob.glob(os.path.join(folder_in, "asap7sc7p5t_*.v"))) + glob.glob(os.path.join(folder_in, "empty.v"))
    if len(sources) < 2:
        raise FileNotFoundError(f"no cell models under $FLOW_HOME/{MODELS}")
    models = []
    for source in sources:
        with open(source) as stream:
            text = stream.read()
        for flavour in ("R", "L", "SL"):
            path = os.path.join(folder, f"{flavour}_{os.path.basename(source)}")
            with open(path, "w") as stream:
                stream.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            models.append(path)
    return models


def simulate(out, top, sources, models, plusargs=(), settings=()):
    """Run the bench through the make target that holds the simulator's command line, with make variables from
    settings, and return its exit code and output."""
    listing = os.path.join(out, f"{top}.f")
    with open(listing, "w") as stream:
        for path in sources:
            stream.write(f"{path}\n")
        for path in models:
            stream.write(f"-v {path}\n")
        for word in plusargs:
            stream.write(f"{word}\n")
    print(f"sim: running {top} on {len(sources)} sources", flush=True)
    command = os.environ.get("ROUTER_MAKE", "make").split()
    result = subprocess.run(command + ["-s", "--no-print-directory", "router-sim", f"SIM_LIST={listing}", f"SIM_TOP={top}",
                                       *settings],
                            capture_output=True, text=True)
    with open(os.path.join(out, f"{top}.log"), "w") as stream:
        stream.write(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr
