#!/usr/bin/env python3
"""Partial-sum word order assertion, on the RTL and on a copy whose FFT reads each block late."""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAM_MODEL = ROOT / "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
BENCH_TOP = "cayambe_acq_tb"
TEST = "workload"
PERIOD_NS = "12.715"

DELAY_LINE = """\
  // block bundle to the FFT held back BLOCK_DELAY cycles
  localparam int BLOCK_DELAY = {delay};
  logic [PASS_BITS+5:0] block_line [BLOCK_DELAY+1];
  logic                 late_valid;
  logic                 late_half;
  logic [PASS_BITS-1:0] late_pass;
  logic [1:0]           late_index;
  logic                 late_grid;
  logic                 late_last;

  assign block_line[0] = {{blk_valid, blk_half, blk_pass, blk_index, blk_grid, blk_last}};
  assign {{late_valid, late_half, late_pass, late_index, late_grid, late_last}} = block_line[BLOCK_DELAY];

  for (genvar stage = 1; stage <= BLOCK_DELAY; stage++) begin : block_delay
    always_ff @(posedge acq_clk or negedge acq_rst_n) begin
      if (!acq_rst_n) block_line[stage] <= '0;
      else block_line[stage] <= block_line[stage - 1];
    end
  end

"""
BUNDLE = ["valid", "half", "pass", "index", "grid", "last"]

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
ASSERTION = re.compile(r"\[(\d+(?:\.\d+)?)\] %Error: (\S+):\d+: Assertion failed in %?(\S+): 'assert' failed\.")


def fail(reason):
    print(f"word order: FAIL {reason}")
    sys.exit(1)


def need_file(path, what):
    if not Path(path).is_file():
        fail(f"{what} {path} is missing")


def run_tool(command, log, timeout, what, cwd=None):
    started = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        fail(f"{what} took over {timeout} s")
    log.write_text(result.stdout + result.stderr)
    return result, time.monotonic() - started


def delay_fft_read(text, delay):
    anchor = "  acq_fft #(\n"
    if text.count(anchor) != 1:
        fail("acq_backend.sv has no single u_fft instance to patch")
    text = text.replace(anchor, DELAY_LINE.format(delay=delay) + anchor)
    for name in BUNDLE:
        port = re.compile(rf"^(\s*\.blk_{name}\s*)\(blk_{name}\)", re.M)
        text, count = port.subn(rf"\1(late_{name})", text)
        if count != 1:
            fail(f"acq_backend.sv connects blk_{name} to the FFT {count} times, expected once")
    return text


def build(rtl, files, sources, work, models, timeout):
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "4",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1",
               "--top-module", BENCH_TOP, "-Mdir", str(work / "obj"), "-DFUNCTIONAL", "-DUNIT_DELAY="]
    command += [str(ROOT / path) for path in sources] + [str(rtl / Path(path).name) for path in files]
    command += [str(SRAM_MODEL)] + models
    result, seconds = run_tool(command, work / "build.log", timeout, f"build of {work.name}")
    binary = work / "obj" / f"V{BENCH_TOP}"
    if result.returncode != 0 or not binary.is_file():
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "%Error" in line]
        fail(f"build of {work.name} failed: {(errors or ['exit ' + str(result.returncode)])[0][:160]}")
    return binary, seconds


def simulate(binary, work, timeout, precision_ns):
    command = [str(binary), f"+test={TEST}", f"+period_ns={PERIOD_NS}", f"+cases={ROOT / 'tests/cases'}"]
    result, seconds = run_tool(command, work / "sim.log", timeout, f"simulation of {work.name}", cwd=work)
    bench, assertions, errors = [], [], []
    for line in (result.stdout + result.stderr).splitlines():
        if "Assertion failed" in line:
            match = ASSERTION.search(line)
            if not match:
                fail(f"{work / 'sim.log'}: can't parse {line[:100]}")
            stamp, source, scope = match.groups()
            assertions.append((float(stamp) * precision_ns, source, scope))
        elif line.startswith("BENCH"):
            if line != "BENCH PASS" and not line.startswith("BENCH FAIL "):
                fail(f"{work / 'sim.log'}: can't parse {line[:100]}")
            bench.append(line)
        elif "%Error" in line:
            errors.append(line.strip())
    return result.returncode, bench, assertions, errors, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    # The FFT starts a read only on a frame boundary, so a delay moves the read by whole 16-cycle
    # frames. 40 cycles moves it by at least two, well past the 14 spare cycles of the tightest word.
    parser.add_argument("--delay", type=int, default=40, help="cycles the FFT's block read is held back in run B")
    parser.add_argument("--work", default=str(ROOT / "build/word_order"))
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each build and run")
    args = parser.parse_args()
    if args.delay < 0:
        fail("the delay can't be negative")

    # tools and files
    if not shutil.which("verilator"):
        fail("verilator is not on the path")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    kit = Path(pdk) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    models = [str(kit / "primitives.v"), str(kit / "sky130_fd_sc_hd.v")]
    for path in models:
        need_file(path, "kit model")
    if "module sky130_fd_sc_hd__sdlclkp_2 " not in Path(models[1]).read_text():
        fail(f"{models[1]} has no model of sky130_fd_sc_hd__sdlclkp_2")
    need_file(SRAM_MODEL, "SRAM model")
    design = json.loads((ROOT / "design.json").read_text())
    files = design["files"]
    sources = design["bench"]["files"]
    for path in files + sources:
        need_file(ROOT / path, "source")
    if not list((ROOT / "tests/cases" / TEST).glob("*.hex")):
        fail(f"tests/cases/{TEST} holds no case files")
    if design["bench"]["top"] != BENCH_TOP:
        fail(f"design.json names bench top {design['bench']['top']}, expected {BENCH_TOP}")

    # Verilator prints assertion times in the bench's time precision
    timescale = re.search(r"`timescale\s+\S+?\s*/\s*(\d+)\s*(s|ms|us|ns|ps|fs)\b", (ROOT / sources[0]).read_text())
    if not timescale:
        fail(f"{sources[0]} has no timescale")
    precision_ns = int(timescale.group(1)) * UNITS[timescale.group(2)]

    # RTL copies, the second with the FFT's read held back
    work = Path(args.work)
    runs = {"a": "RTL as it is", "b": f"FFT block read {args.delay} cycles late"}
    for name in runs:
        rtl = work / name / "rtl"
        shutil.rmtree(work / name, ignore_errors=True)
        rtl.mkdir(parents=True)
        for path in files:
            shutil.copy(ROOT / path, rtl)
    backend = work / "b/rtl/acq_backend.sv"
    if args.delay:
        backend.write_text(delay_fft_read(backend.read_text(), args.delay))

    # build and run
    passed = True
    for name, title in runs.items():
        binary, build_seconds = build(work / name / "rtl", files, sources, work / name, models, args.timeout)
        code, bench, assertions, errors, run_seconds = simulate(binary, work / name, args.timeout, precision_ns)
        order = [(time_ns, scope) for time_ns, source, scope in assertions
                 if source.endswith("acq_psum.sv") and scope.endswith(".word_order")]
        if name == "a":
            ok = code == 0 and bench == ["BENCH PASS"] and not assertions and not errors
            outcome = bench[0] if bench else f"no bench verdict, exit {code}"
            if assertions:
                outcome += f", {len(assertions)} failed assertions, first {assertions[0][2]}"
            elif errors:
                outcome += f", {errors[0][:100]}"
        else:
            ok = bool(order)
            if order:
                outcome = f"word_order failed in {order[0][1]} at {order[0][0]:.1f} ns"
            elif assertions:
                outcome = f"no word_order failure, another assertion failed in {assertions[0][2]}"
            else:
                outcome = f"no assertion failed, {bench[0] if bench else 'exit ' + str(code)}"
        print(f"run {name.upper()}: {title}, {TEST}: {outcome} "
              f"(build {build_seconds:.0f} s, run {run_seconds:.1f} s) {'ok' if ok else 'FAILED'}")
        passed = passed and ok

    print(f"word order: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
