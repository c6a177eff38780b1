# Cayambe-ACQ

Cayambe-ACQ is the assisted-GPS acquisition engine of a CDMA2000 1x telematics
modem. It captures a 4 ms snapshot of GPS L1 samples, then searches it for one
satellite after another over 128 half-chip code hypotheses and 16 Doppler bins,
and reports the strongest cell of each search with its runner-up. It is one flat
block, `cayambe_acq`, on sky130hd at 78.6432 MHz with eight 512 x 32 SRAMs, driven
over AHB-Lite and reporting on a 64-bit valid/ready port.

<img src="runs/final_eco.png" alt="routed layout, ECO level" width="600">

The ECO level's routed design (run 13): eight SRAMs in two rows, the lane groups, FFT and
energy logic in the channel between them, and the host logic under the north pins.

## Release 1.0

Release 1.0 is the commit that carries this README and run 13's records. Its RTL, flow,
constraints and configurations are those of commit `307a033`, at which run 13 ran; the
commits after it change only `runs/`, `doc/integration.rst` and this README, and of those
the flow reads only `runs/signoff.csv`, whose rows run 13 itself wrote. It holds two levels
of one RTL (frozen at `884cb0a`) and one outline:

- the **frozen level**: **SIGNOFF PASS** (29 checks passed, `lock` judged), every own check
  passing, and `signoff run --release` PASS (30 checks, `record` among them);
- the **ECO level**, the frozen database repaired under the revised kit (banned cells,
  wire capacitance +10% on met1 and met2, +6% on met3 to met5): **SIGNOFF PASS** (30 checks
  passed, `lock` and `frozen` judged), every own check passing with no banned cell allowed,
  and `signoff run --release` PASS (31 checks, `record` among them).

Both come from run 13, one `make signoff SIGNOFF_RECORD=--record` at `307a033` in a fresh
clone with the locked files beside it and an empty build folder (4 h 16 min, exit 0;
runs/13_release_signoff.rst). The kit update needs no RTL or test change, so the ECO applies
no patch to the RTL or the bench and the project has no `eco/` folder. The chip takes the
ECO level's views (`doc/integration.rst`).

## Targets

Every figure is from run 13 at `307a033`: signoff's own report of each level, the clock and
SRAM read reports and the project's own checks. The frozen database is byte for byte run
11's (same MD5).

| target | limit | frozen level | ECO level (revised kit) |
|---|---|---|---|
| setup, every corner, both modes, 5% OCV | WNS >= 0 | +0.328 ns at ss; +15.802 ns in shift | +0.154 ns at ss; +15.789 ns in shift |
| hold, every corner, both modes | >= 0 | +0.401 ss, +0.150 tt, +0.071 ff ns | +0.341 ss, +0.112 tt, +0.042 ff ns |
| acq_clk port registers | within 0.5 ns of the mean | 0.348 ns at ss | 0.328 ns at ss |
| slew and load | 0.75 ns, Liberty and SDC loads | worst 0.438 ns, no miss | worst 0.441 ns, no miss |
| SRAM read outputs | <= 27.56 fF | no miss; worst half-cycle read +3.280 ns | no miss; worst half-cycle read +3.267 ns |
| DRC, LVS, antennas | clean | clean (KLayout deck, Netgen, router) | clean |
| static IR drop | <= 3% per rail | 0.049% (fed over all met5 straps) | 0.049% |
| banned cells | frozen: < 2%; ECO: none | 0 of 53,308 | 0 of 53,335 |
| hold buffers | < 8% of standard-cell area | 2.09% (982) | 2.11% (992) |
| changed cells | ECO: <= 5% of the frozen cells | | 409, 0.73% (`make eco-changes`); signoff's goal 0.618% |
| sustained throughput | <= 4,200 cycles a satellite at 32 lanes | 8,193 at 16 lanes = 4,096.5 | same RTL, 4,096.5 |
| outline | 3:2, long edge north, fixed at freeze | die 2,934.80 x 1,961.12 um | unchanged (`frozen`) |
| starting utilisation | 46% | 45.97% | 45.97% |
| power (estimate, SRAMs from their typical view) | | 101.9 mW | 102.1 mW |
| cell count | about 38,000 placed | 47,725 synthesised, 55,944 placed at LANES = 16 | 56,034 placed |

## Status

Signed off: both levels, in one `make signoff` from a clean checkout (run 13). Nothing is
pending: `signoff/pending` is empty. CI passes (696 s at `307a033`).

Not done or not judged: signoff's DRC run notes that it did not check density, and it reads
the SRAMs as black boxes; the views' read-back leaves out the SPEF at ff.

Known weaknesses: six mutants survive (three shown equivalent under the interface's
rules, one that only delays a report after an hresetn in mid-search, two that need 32
lanes or an FFT value no 2-bit sample can reach). The SRAMs have only a typical view,
derated by 10%, so every SRAM path, in sign-off and in the Liberty views, is an estimate.
The post-route rounds (`flow/route_repair.tcl`, `flow/route_fix.tcl`,
`flow/route_patch.tcl`) share their placement and routing steps as copied code. The route
repair and route fix rounds route every signal net again, since an incremental detailed
route after a wide repair left shorts against the kept wires (runs/08); only the route
patch, which touches a handful of nets, routes incrementally. The ECO counts placed cells
as signoff does, with antenna diodes in `placed_cells` but not in `cells_added`, so its
changed-share goal keeps the ECO's new diodes in the denominator; `make eco-changes`
counts them as added. When the route patch finds no slow net it copies its input, and the
copy keeps the input's older time, so each later make that walks the frozen level's stages
(`make eco`, `make eco-changes`) runs the frozen route patch again, about 1.5 minutes with the
same output (run 13).

## Hand-off views

`make views` (part of `make signoff`) writes `build/cayambe_acq/views/`, and `make eco`
writes the ECO level's set in `build/cayambe_acq_eco/views/`: the GDS, the abstract LEF
(signal pins, obstructions on li1 to met4 cut around the pins, the met5 straps as supply
pins), Liberty timing models at ss and ff, each written in a session with only its own
corner loaded and from the functional SDC without its driving cells, the netlist, SPEF at
ss and ff (the ECO's under the revised extraction rules), a stand-alone SDC of each mode
with every value resolved and the reasons of the exceptions kept, and the north-edge pin
order. The flow then reads each SDC in a bare `sta` session on the views alone, the LEF
in OpenROAD beside the kit's technology LEF and the GDS in KLayout (`views_read.txt`);
run 13 built and read both sets; the SPEF at ff was not read back. The integration notes (`doc/integration.rst`)
describe them.

## Required tools

The machine's `signoff` command is the project's sign-off tool; only its
`SIGNOFF PASS` counts as signed off. The flow also needs OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with numpy, and the
sky130A kit with `sky130_fd_sc_hd` and `sky130_sram_macros` under `$PDK_ROOT`.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | top-level bench and the SRAM simulation model |
| `model/` | bit-exact reference model and the case generator |
| `tests/` | model self-test and the bench's generated cases |
| `flow/` | synthesis, floorplan, power grid, placement, scan, clock-tree, routing, kit update, ECO and view scripts, constraints |
| `signoff/` | sign-off configurations of both levels, locked limits, the ECO's generated `[frozen]` table, own checks |
| `runs/` | run table and records |

## Test command

    make ci

`make ci` runs the model's self-test and case check, `signoff run --only
lock,design,bench,coverage,mutants`, the flow through placement (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply, and holds the placed design to the floorplan and scan targets), and
`signoff run --early` on the placed database, side by side at four threads each, then
`signoff run --only lock,design` on the ECO configuration, after the revised kit that it
names. CI at `307a033` took 696 s in a fresh clone with an empty `HOME`, beside a running
`make signoff`.

`make signoff` rebuilds both levels from a clean checkout and signs them off: it builds the
frozen level to GDS and its views, runs the frozen level's `signoff run` beside the ECO
level's build, then the frozen level's clock and SRAM read reports (`make clock-report
sram-report`) and own checks (`make check-banned check-hold check-outline check-xcheck
check-scan`), then `make eco-signoff`; a failure of any part fails the target.
`make signoff-frozen` does the frozen level alone. `make eco-signoff` builds the ECO level
on the frozen database (`make eco`), checks that the committed `[frozen]` table is the one
that the ECO database gives (`make eco-changes`), and runs the same sign-off, reports and
own checks on the ECO configuration, with no banned cell allowed. Neither runs in CI.
