#!/usr/bin/env python3
"""Four-state start-up simulation of a cayambe_acq netlist in Icarus Verilog."""
import argparse
import os
import re
import shutil
from pathlib import Path

from checklib import fail, finish, guarded, need_file, run_tool, write_port_adapter

NAME = "xcheck"
HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"


def cell_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail(NAME, "PDK_ROOT is not set")
    models = Path(pdk) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    files = [models / "primitives.v", models / "sky130_fd_sc_hd.v"]
    for path in files:
        need_file(NAME, str(path), "cell model")
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--sram-model", default=str(ROOT / "tb/models" / f"{SRAM}.v"))
    parser.add_argument("--work", default=str(ROOT / "build/cayambe_acq/checks/xcheck"))
    parser.add_argument("--cycles", type=int, default=200)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for compile and run each")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            fail(NAME, f"{tool} is not on the path")
    need_file(NAME, args.netlist, "netlist")
    text = open(args.netlist).read()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    adapter = write_port_adapter(text, work / "ports.v")
    sources = [str(HERE / "xcheck_tb.sv"), str(adapter), args.netlist] + [str(path) for path in cell_models()]
    if re.search(rf"^\s*{SRAM}\s", text, re.M):
        need_file(NAME, args.sram_model, "SRAM model")
        sources.append(args.sram_model)

    # compile and simulate
    image = work / "xcheck.vvp"
    run_tool(NAME, ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "xcheck_tb", "-o", str(image)] + sources,
             work / "compile.log", args.timeout, "iverilog")
    output = run_tool(NAME, ["vvp", "-n", str(image), f"+cycles={args.cycles}"], work / "sim.log", args.timeout, "simulation")
    lines = [line.split() for line in output.splitlines() if line.startswith("XCHECK ")]
    done = [fields for fields in lines if fields[1] == "DONE"]
    if len(done) != 1 or len(done[0]) != 4:
        fail(NAME, f"simulation ended without a result, see {work / 'sim.log'}")

    for fields in lines:
        if fields[1] == "UNKNOWN":
            print(f"{NAME}: X or Z at {fields[2]} ps on {fields[3]} edge: {' '.join(fields[4:])}")
        elif fields[1] == "DATA":
            print(f"{NAME}: {fields[2]} had X or Z in {fields[3]} of {fields[4]} samples (reported, not judged)")
    unknown, samples = int(done[0][2]), int(done[0][3])
    finish(NAME, unknown == 0 and samples > 0,
           f"{unknown} of {samples} samples of ahb_hreadyout, ahb_hresp, rpt_valid, scan_out "
           f"with X or Z over {args.cycles} cycles of each clock after reset")


guarded(NAME, main)
