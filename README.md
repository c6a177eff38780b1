# Cayambe-ACQ

Cayambe-ACQ is the assisted-GPS acquisition engine of a CDMA2000 1x telematics
modem. It captures a 4 ms snapshot of GPS L1 samples, then searches it for one
satellite after another over 128 half-chip code hypotheses and 16 Doppler bins,
and reports the strongest cell of each search with its runner-up. It is one flat
block, `cayambe_acq`, on sky130hd at 78.6432 MHz with eight 512 x 32 SRAMs, driven
over AHB-Lite and reporting on a 64-bit valid/ready port.

![placed layout](runs/place.png)

The placed design (run 03) at commit `19d5b35`: eight SRAMs in two rows, the lane
groups and FFT in the channel between them, and the host logic under the north pins.

## Targets

| target | limit | measured | from |
|---|---|---|---|
| setup at ss_100C_1v60, 5% OCV | WNS >= 0 | -1.86 ns after routing (signoff, extracted); +0.47 ns at placement | runs/04_first_signoff.rst, runs/03_placement.rst |
| hold at ss and ff | >= 0 | -0.03 ns ss, -0.09 ns ff in func; -3.27 ns in shift (DR-4 exceptions missing) | runs/04_first_signoff.rst |
| sustained throughput | <= 4,200 cycles a satellite at 32 lanes | 8,193 at 16 lanes = 4,097 normalised | bench `+test=workload`, signoff goal, run 04 |
| static IR drop | <= 3% per rail | 0.05% (fed over all met5 straps) | run 04 |
| hold buffers | < 8% of standard-cell area | 0.83% (352 buffers) | run 04, `check_hold_buffers.py` |
| soon-banned cells at freeze | < 2% of instances | 30 of 51,074 (0.06%) | run 04, `check_banned_cells.py` |
| starting utilisation | 46% | 45.97% | run 04, `check_outline.py` |
| outline | 3:2, long edge north | die 2,934.34 x 1,961.12 um | run 04 |
| cell count | about 38,000 placed | 47,807 synthesised at LANES = 16 | runs/01_first_synthesis.rst |
| ECO (revised kit) | no banned cells, <= 5% changed | not started | |

Figures of run 04 come from the database built at commit `8c1098d` (see the record
for the stage scripts it used).

## Status

Closed: the specification, reference model, full RTL at LANES = 16, the
self-checking bench (12 runs), coverage and mutants in CI, the flow to GDS, and a
first whole `signoff` run. In that run lock, design, drc, goals, bench, coverage, mutants,
gatesim, size, equiv, structure, crossings, grid, antenna, routing, macros,
parasitics, corners, power, ir, sdc, constrained and exceptions pass, and so do the
project's own checks (banned cells, hold-buffer area, outline, four-state X-check
and the scan shift simulation through all eight chains).

Open, each with its figure in `signoff/pending`: setup and recovery after routing,
small functional hold misses, shift-mode hold (DR-4), slew on the test-control nets,
clock port skew and slew, taps and a supply open in the west strip, an RTL proof mismatch on the dump shifter, and the
record of figures in runs/signoff.csv. The RTL is not frozen, and the ECO for the
revised kit is not started. Nothing is signed off.

Known weaknesses: six mutants survive (three shown equivalent under the interface's
rules, one that only delays a report after an hresetn in mid-search, two that
need 32 lanes or an FFT value no 2-bit sample can reach); the LEF abstract, Liberty
and SPEF hand-off views are not built yet. This is one flat level, so no flat timing
across a hierarchy is needed.

## Required tools

The machine's `signoff` command is the project's sign-off tool; only its
`SIGNOFF PASS` counts as signed off. The flow also needs OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with numpy, and the
sky130A kit with `sky130_fd_sc_hd` and `sky130_sram_macros` under `$PDK_ROOT`.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | top-level bench and the SRAM simulation model |
| `model/` | bit-exact reference model and the case generator |
| `tests/` | model self-test and the bench's generated cases |
| `flow/` | synthesis, floorplan, power grid, placement and scan scripts, constraints |
| `signoff/` | sign-off configuration, locked limits, own checks |
| `runs/` | run table and records |

## Test command

    make ci

`make ci` runs the model's self-test and case check, `signoff run --only
lock,design,bench,coverage,mutants`, the flow through placement (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply, and holds the placed design to the floorplan and scan targets),
and `signoff run --early` on the placed database.
