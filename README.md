# Cayambe-ACQ

Cayambe-ACQ is the assisted-GPS acquisition engine of a CDMA2000 1x telematics
modem. It captures a 4 ms snapshot of GPS L1 samples, then searches it for one
satellite after another over 128 half-chip code hypotheses and 16 Doppler bins,
and reports the strongest cell of each search with its runner-up. It is one flat
block, `cayambe_acq`, on sky130hd at 78.6432 MHz with eight 512 x 32 SRAMs, driven
over AHB-Lite and reporting on a 64-bit valid/ready port.

![routed layout](runs/final.png)

The routed design of run 06 (commit `5fd307f`): eight SRAMs in two rows, the lane
groups, FFT and energy logic in the channel between them, and the host logic under
the north pins.

## Targets

Figures are from run 06, `make signoff` from a clean checkout of commit `5fd307f`
(RTL frozen at `884cb0a`), read from signoff's own report and the project's checks.

| target | limit | measured | from |
|---|---|---|---|
| setup at ss_100C_1v60, 5% OCV | WNS >= 0 | +0.253 ns (extracted) | runs/06_frozen_signoff.rst |
| hold at ss and ff | >= 0 | +0.160 ns ss; -0.025 ns ff on 6 scan-path endpoints | run 06 |
| sustained throughput | <= 4,200 cycles a satellite at 32 lanes | 8,193 at 16 lanes = 4,097 normalised | bench `+test=workload`, signoff goal, run 06 |
| static IR drop | <= 3% per rail | 0.05% (fed over all met5 straps) | run 06 |
| hold buffers | < 8% of standard-cell area | 1.22% (564 buffers) | run 06, `check_hold_buffers.py` |
| soon-banned cells at freeze | < 2% of instances | 0 of 52,496 | run 06, `check_banned_cells.py` |
| starting utilisation | 46% | 45.97% | run 06, `check_outline.py` |
| outline | 3:2, long edge north, fixed at freeze | die 2,934.80 x 1,961.12 um, core 2,923.76 x 1,950.24 um | run 06, `check_outline.py` |
| cell count | about 38,000 placed | 47,725 synthesised, 54,975 placed at LANES = 16 | run 06, runs/01_first_synthesis.rst |
| ECO (revised kit) | no banned cells, <= 5% changed | not started | |

## Status

The RTL is frozen at commit `884cb0a`: 47,725 standard cells with 344,839 um2 of
area, and the outline above, which the floorplan now takes from `FROZEN_CORE`. A
later RTL change needs a reason from a report, a review or a failing test.

Closed: the specification, reference model, full RTL at LANES = 16, the
self-checking bench (12 runs), coverage (in CI) and mutants, the flow from
synthesis to GDS and hand-off views, and one `make signoff` from a clean checkout
(run 06). In that run design, size, structure, bench, equiv, crossings, antenna,
coverage, parasitics, corners, grid, constrained, exceptions, sdc, macros, gatesim,
routing, power, ir, rtl, mutants, lvs and goals pass, setup and recovery are met at
every corner in both modes, and so do the project's own checks (banned cells,
hold-buffer area, outline with the frozen die, four-state X-check and the scan shift
simulation through all eight chains).

Open, each with its figure in `signoff/pending`: hold at ff on six scan-path
endpoints (-0.025 ns), acq_clk port-register skew at ss (0.621 ns against 0.5),
slew on 61 pins (up to 0.93 ns) and two SRAM read outputs over their capacitance
limit, seven tie cells 27.6 um from a tap beside the upper snapshot bank, and two
npc.2 DRC markers at and2_0 cells. After run 06 the clock-tree stage got a
balancing step for the port skew, hold repair a 0.15 ns margin, and and2_0 the
placement padding of conb_1 (commits `c6cfad9` and `6be09c1`). Run 07 ran those
stages from run 06's placed database: hold then passes at every corner in both
modes (+0.040 ns at ff) and the port skew falls to 0.546 ns, still over its limit,
while slew, the SRAM read outputs and the two npc.2 markers (decap filler beside
and2_0, which the padding does not prevent) stay open. `make signoff` has not yet run at
those commits. The ECO for the revised kit is not started. Nothing is signed off.

Known weaknesses: six mutants survive (three shown equivalent under the interface's
rules, one that only delays a report after an hresetn in mid-search, two that
need 32 lanes or an FFT value no 2-bit sample can reach). The Liberty views rest on
the SRAM's typical-only view, derated by 10%, so their SRAM paths are estimates.
Pin order and sides are checked on the placed database (`flow/check_floorplan.py`,
in CI and in `make signoff` ahead of the clock trees); the pins never move after the
floorplan. This is one flat level, so no flat timing across a hierarchy is needed.

## Hand-off views

`make views` (also part of `make signoff`) writes `build/cayambe_acq/views/`: the
GDS, the abstract LEF, Liberty timing models at ss and ff, each written in a session
with only its own corner loaded, the netlist, SPEF at ss and ff, the SDC of each mode
and the north-edge pin order. The integration notes describe them.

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
| `flow/` | synthesis, floorplan, power grid, placement, scan, clock-tree, routing and view scripts, constraints |
| `signoff/` | sign-off configuration, locked limits, own checks |
| `runs/` | run table and records |

## Test command

    make ci

`make ci` runs the model's self-test and case check, `signoff run --only
lock,design,bench,coverage,mutants`, the flow through placement (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply, and holds the placed design to the floorplan and scan targets),
and `signoff run --early` on the placed database.

`make signoff` rebuilds every result from a clean checkout to GDS and the views,
then runs `signoff run signoff/cayambe_acq.toml` and the project's own checks
(`make check-banned check-hold check-outline check-xcheck check-scan`). It takes
about two hours on 8 threads and runs outside CI.
