# Cayambe-ACQ

Cayambe-ACQ is the assisted-GPS acquisition engine of a CDMA2000 1x telematics
modem. It captures a 4 ms snapshot of GPS L1 samples, then searches it for one
satellite after another over 128 half-chip code hypotheses and 16 Doppler bins,
and reports the strongest cell of each search with its runner-up. It is one flat
block, `cayambe_acq`, on sky130hd at 78.6432 MHz with eight 512 x 32 SRAMs, driven
over AHB-Lite and reporting on a 64-bit valid/ready port.

![routed layout](runs/final.png)

The routed design of run 10 (commit `bb9947a`): eight SRAMs in two rows, the lane
groups, FFT and energy logic in the channel between them, and the host logic under
the north pins.

## Targets

Figures are from run 10, `make signoff-frozen SIGNOFF_RECORD=--record` at commit
`bb9947a` in a clone made at `0719051` with the locked files beside it (RTL frozen at
`884cb0a`), read from signoff's own report and the project's checks. The clone was
updated by pulls at the post-route stages, and no earlier stage's inputs changed
(runs/09_closure_signoff.rst, runs/10_route_fix_signoff.rst).

| target | limit | measured | from |
|---|---|---|---|
| setup at every corner, both modes, 5% OCV | WNS >= 0 | +0.347 ns at ss (extracted), +15.8 ns in shift | run 10 |
| hold at every corner, both modes | >= 0 | +0.400 ns ss, +0.149 ns tt, +0.071 ns ff | run 10 |
| acq_clk port registers | within 0.5 ns of the mean | 0.343 ns at ss | run 10, signoff clocks |
| slew and load | 0.75 ns, Liberty loads | 2 SRAM address pins at 0.88 and 0.85 ns (open) | run 10, signoff electrical |
| SRAM read outputs | <= 27.56 fF | largest 8.2 fF; worst half-cycle read slack +3.295 ns | run 10, `make sram-report` |
| DRC, LVS, antennas | clean | clean (KLayout deck, Netgen, router) | run 10 |
| sustained throughput | <= 4,200 cycles a satellite at 32 lanes | 8,193 at 16 lanes = 4,097 normalised | bench `+test=workload`, signoff goal, run 10 |
| static IR drop | <= 3% per rail | 0.05% (fed over all met5 straps) | run 10 |
| hold buffers | < 8% of standard-cell area | 2.09% (982 buffers) | run 10, `check_hold_buffers.py` |
| soon-banned cells | < 2% of instances | 0 of 53,278 | run 10, `check_banned_cells.py` |
| starting utilisation | 46% | 45.97% | run 10, `check_outline.py` |
| outline | 3:2, long edge north, fixed at freeze | die 2,934.80 x 1,961.12 um, core 2,923.76 x 1,950.24 um | run 10, `check_outline.py`, signoff goals |
| cell count | about 38,000 placed | 47,725 synthesised, 55,906 placed at LANES = 16 | run 10, runs/01_first_synthesis.rst |
| ECO (revised kit) | every limit, no banned cell, <= 5% changed | flow written, not yet run to the end | runs/09_closure_signoff.rst |

## Status

The frozen design is not signed off. Its last sign-off (run 10) is SIGNOFF OPEN: 28
checks pass, and only electrical stays open, on two address inputs of
`backend.u_grid.macro[0]` whose slew is 0.88 and 0.85 ns at ss against 0.75 ns. One
`buf_16` drives each of those address nets across the 700 um between two grid SRAMs, with
antenna diodes at both ends, so the slew is set by the wire and repair cannot resize it
away. A buffer beside each SRAM's address pins, put in before antenna repair, is the
next step.

The RTL is frozen at commit `884cb0a`: 47,725 standard cells with 344,839 um2 of
area, and the outline above, which the floorplan takes from `FROZEN_CORE`.

Closed in runs 09 and 10: hold at every corner in both modes, the acq_clk port-register
skew (a balance step on extracted parasitics after routing), the taps beside the SRAM
keep-outs, the npc.2 markers (decap beside and2_0 or conb_1 is now plain filler), the SRAM
read outputs (a buffer beside each), slew and load everywhere else (two post-route repair
rounds, overloaded clock drivers twinned), DRC, LVS, antennas and `lock`, with every own
check passing. Timed under the revised kit's extraction rules, run 09's routed design
keeps +0.149 ns of setup at ss (runs/09_closure_signoff.rst).

Open: the two SRAM address pins (in `signoff/pending`), and the revised-kit ECO. The ECO
level (`make eco`, `signoff/cayambe_acq_eco.toml` with its `[frozen]` table) is written
and its first round ran on a copy of run 09's database before it was stopped for time;
no ECO database, sign-off or release has been made. Its `[frozen]` table has no `except`
list yet and its changed-instance goal is not written, since neither can be set before an
ECO run shows which cells move.

Known weaknesses: six mutants survive (three shown equivalent under the interface's
rules, one that only delays a report after an hresetn in mid-search, two that
need 32 lanes or an FFT value no 2-bit sample can reach). The Liberty views rest on
the SRAM's typical-only view, derated by 10%, so their SRAM paths are estimates. The two
post-route rounds share their placement and routing steps as copied code in
`flow/route_repair.tcl` and `flow/route_fix.tcl`. Each round routes every signal net
again, since an incremental detailed route left shorts against the kept wires
(runs/08_route_repair_trial.rst).

## Hand-off views

`make views` (also part of `make signoff`) writes `build/cayambe_acq/views/`: the
GDS, the abstract LEF (signal pins, obstructions on li1 to met4 cut around the pins, the
met5 straps as supply pins), Liberty timing models at ss and ff, each written in a
session with only its own corner loaded, the netlist, SPEF at ss and ff, a stand-alone
SDC of each mode with every value resolved and the reasons of the exceptions kept, and
the north-edge pin order. It then reads each SDC in a bare `sta` session on the views
alone, and the LEF in OpenROAD and the GDS in KLayout (`views_read.txt`). Run 10 built
and read them. The integration notes describe them.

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

`make signoff-frozen` rebuilds every result of the frozen level from a clean checkout
to GDS and the views, then runs `signoff run signoff/cayambe_acq.toml`, the clock and
SRAM read reports (`make clock-report sram-report`) and the project's own checks (`make
check-banned check-hold check-outline check-xcheck check-scan`). It takes about three
hours on 8 threads. `make signoff` runs it and then the same for the revised-kit ECO
level (`make eco-signoff`); both run outside CI. CI (`.ci/run`) passed from a fresh clone
with an empty HOME at `0aca762` in 779 s.
