"""Run-time copies of the kit's cell models for gate-level simulation of both levels."""

import os
import subprocess
import re
from pathlib import Path

STDCELL_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]
# The kit ships RVT models only. The LVT and SLVT cells have the same
# function, so they get copies under their own names.
VT_SUFFIXES = ["R", "L", "SL"]
SRAM_MODEL = Path("sim/fakeregfile_32x46.sv")


def write_models(folder):
    """Writes the copies into folder and returns their paths.

    With zero delays everywhere, a flop on a short branch of a clock tree
    changes its output before a flop on a deeper branch has seen the same
    edge, and the deeper flop then takes the new value. The flops' and
    latches' outputs are delayed by 10 ps here, so that every flop samples
    the values from before the edge.
    """
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    written = []
    for name in MODEL_FILES:
        source = STDCELL_DIR / name
        if not source.is_file():
            raise FileNotFoundError(f"cell models {source} are missing")
        text = source.read_text()
        if "_SEQ_" in name:
            text, count = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #(0.01) (\2, \3);", text, flags=re.M)
            if count == 0:
                raise ValueError(f"{source}: no flop or latch output found to delay")
        for suffix in VT_SUFFIXES:
            target = folder / name.replace("_RVT_", f"_{suffix}VT_")
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
            written.append(target)
    if not SRAM_MODEL.is_file():
        raise FileNotFoundError(f"SRAM model {SRAM_MODEL} is missing")
    written.append(SRAM_MODEL.resolve())
    return written


SIMULATE = Path(__file__).resolve().parent.parent / "tools/checks_simulate.sh"


def simulate(out, netlists, bench, top, threads, seed, timeout, log_name, include_dir=None):
    """Runs a bench on the netlists with the cell models, four-state; returns the exit status and the log's text.

    Raises TimeoutError past the time-out and FileNotFoundError for a missing input.
    """
    out = Path(out)
    for path in netlists:
        if not Path(path).is_file():
            raise FileNotFoundError(f"netlist {path} is missing")
    files = [str(path) for path in write_models(out / "cells")]
    files += [str(Path(path).resolve()) for path in netlists]
    files.append(str(Path(bench).resolve()))
    (out / f"{log_name}.f").write_text("\n".join(files) + "\n")
    command = [str(SIMULATE), "-f", str(out / f"{log_name}.f"), "--top", top, "--timescale", "1ns/10ps", "-nospecify",
               "--threads", str(threads), "--seed", str(seed), f"+seed={seed}"]
    if include_dir is not None:
        command.append("+incdir+" + str(Path(include_dir).resolve()))
    log = out / f"{log_name}.log"
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise TimeoutError(f"the simulation ran past {timeout} s (log {log})")
    return result.returncode, log.read_text()
