#!/usr/bin/env python3
"""Scan shift simulation through every chain of the final netlist."""
import argparse
import os
import re
import shutil
from pathlib import Path

from checklib import fail, finish, guarded, need_file, run_tool, write_port_adapter

NAME = "scan_shift"
HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
CHAINS = 8
CLOCKS = {"acq_clk", "hclk", "smp_clk"}


def plain(name):
    return name.lstrip("\\").replace("\\", "")


def read_chains(path):
    need_file(NAME, path, "chain report")
    chains, current = {}, None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        header = re.fullmatch(r"chain (\d+) (\S+) (\d+)", line)
        flop = re.fullmatch(r"  (\S+)", line)
        if header:
            index, clock, length = int(header.group(1)), header.group(2), int(header.group(3))
            if index in chains or not 0 <= index < CHAINS or clock not in CLOCKS or length < 1:
                fail(NAME, f"{path}:{number} bad chain header: {line}")
            current = chains[index] = {"clock": clock, "length": length, "flops": []}
        elif flop and current is not None:
            current["flops"].append(plain(flop.group(1)))
        else:
            fail(NAME, f"{path}:{number} can't be parsed: {line[:60]}")
    if sorted(chains) != list(range(CHAINS)):
        fail(NAME, f"{path} has chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            fail(NAME, f"chain {index} lists {len(chain['flops'])} flops for length {chain['length']}")
    return chains


def models(netlist_text, sram_model):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail(NAME, "PDK_ROOT is not set")
    folder = Path(pdk) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    files = [str(folder / "primitives.v"), str(folder / "sky130_fd_sc_hd.v")]
    if re.search(rf"^\s*{SRAM}\s", netlist_text, re.M):
        files.append(sram_model)
    for path in files:
        need_file(NAME, path, "model")
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain report written by the flow")
    # Icarus built and shifted the placed design (50,000 cells, 6,241 flops) in 54 s, Verilator in 66 s
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    parser.add_argument("--sram-model", default=str(ROOT / "tb/models" / f"{SRAM}.v"))
    parser.add_argument("--work", default=str(ROOT / "build/cayambe_acq/checks/scan_shift"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for build and run each")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    need_file(NAME, args.netlist, "netlist")
    text = open(args.netlist).read()
    instances = {plain(name) for name in re.findall(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)}
    listed = [flop for chain in chains.values() for flop in chain["flops"]]
    missing = [flop for flop in listed if flop not in instances]
    if missing:
        fail(NAME, f"{len(missing)} flops of the chain report are not in the netlist, first {missing[0]}")
    if len(set(listed)) != len(listed):
        fail(NAME, "a flop appears twice in the chain report")

    # build
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    adapter = write_port_adapter(text, work / "ports.v")
    sources = [str(HERE / "scan_shift_tb.sv"), str(adapter), args.netlist] + models(text, args.sram_model)
    defines = ["-DFUNCTIONAL", "-DUNIT_DELAY=#1"]
    if args.simulator == "verilator":
        if not shutil.which("verilator"):
            fail(NAME, "verilator is not on the path")
        # C++ at -O0 builds five times faster than the default -Os, and the run still takes seconds
        run_tool(NAME, ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                        "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                        "--top-module", "scan_shift_tb", "-Mdir", str(work / "obj")] + defines + sources,
                 work / "build.log", args.timeout, "verilator")
        simulate = [str(work / "obj/Vscan_shift_tb")]
    else:
        if not shutil.which("iverilog") or not shutil.which("vvp"):
            fail(NAME, "iverilog or vvp is not on the path")
        run_tool(NAME, ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(work / "scan_shift.vvp")] + defines + sources,
                 work / "build.log", args.timeout, "iverilog")
        simulate = ["vvp", "-n", str(work / "scan_shift.vvp")]

    # shift
    lengths = [f"+length{index}={chains[index]['length']}" for index in range(CHAINS)]
    output = run_tool(NAME, simulate + lengths, work / "sim.log", args.timeout, "simulation")
    results = {}
    for line in output.splitlines():
        fields = line.split()
        if line.startswith("SCAN CHAIN") and len(fields) == 7:
            results[int(fields[2])] = [int(value) for value in fields[3:]]
    if "SCAN DONE" not in output or sorted(results) != list(range(CHAINS)):
        fail(NAME, f"simulation ended without a result for every chain, see {work / 'sim.log'}")

    bad = 0
    for index in range(CHAINS):
        length, compared, mismatched, first = results[index]
        expected = chains[index]["length"] + 16
        verdict = "ok" if compared == expected and mismatched == 0 else "FAILED"
        bad += verdict != "ok"
        where = f", first at bit {first}" if mismatched else ""
        print(f"{NAME}: chain {index} {chains[index]['clock']} length {length}: "
              f"{mismatched} of {compared} bits wrong{where} {verdict}")
    finish(NAME, bad == 0, f"{CHAINS - bad} of {CHAINS} chains shift exactly their length, "
                          f"{len(listed)} flops, {args.simulator}")


guarded(NAME, main)
