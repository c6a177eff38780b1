# Cayambe-ACQ

Cayambe-ACQ is the assisted-GPS acquisition engine of a CDMA2000 1x telematics
modem. It captures a 4 ms snapshot of GPS L1 samples, then searches it for one
satellite after another over 128 half-chip code hypotheses and 16 Doppler bins,
and reports the strongest cell of each search with its runner-up. It is one flat
block, `cayambe_acq`, on sky130hd at 78.6432 MHz with eight 512 x 32 SRAMs, driven
over AHB-Lite and reporting on a 64-bit valid/ready port.

<img src="runs/final_eco.png" alt="routed layout, ECO level" width="600">

The ECO level's routed design of release 1.2 (run 17): eight SRAMs in two rows, the lane groups, the FFT
path and the energy logic in the channel between them, and the host logic under the north
pins.

## Antenna repair after release 1.2 (run 18)

Measured on the GDS with the cells' and SRAMs' own layouts, release 1.2's layout of each
level breaks the kit's antenna rules on 15 nets (ratios of side area to gate area up to
12,706 on met4, against 5,938), which the flow's `check_antennas` and signoff's `antenna`
check passed. The kit's view of `sky130_fd_sc_hd__diode_2` gives the diode's pin a gate
area (0.4347 um2) that its layout lacks, so each diode of the flow's antenna repair lowered
its net's ratio as well as raising its limit.

From `7b293ed` the flow's route antenna stage (`flow/route_antenna.tcl`, between the route
patch and finish) drops that gate area from the database's copy of every antenna cell and
puts a buffer beside the far gates of each net that then breaks a rule, with an incremental
route of the changed nets. Signoff's `antenna` check reads the final database's views, so it
now counts only real gates. The own check `make check-gds-antenna` measures the ratios on
the GDS, and `make gds-antenna-selftest` (part of `make ci`) shows it failing two drawn bad
layouts and passing a good one (runs/18_antenna_gates.rst).

Run 18 is one `make signoff SIGNOFF_RECORD=--record` in this checkout at `7b293ed`, on a new
machine, from synthesis:

- the **frozen level**: the stages up to the route patch gave run 17's figures again (setup
  +0.358 ns at ss, hold +0.051 ns at ff); the route antenna stage found 35 nets over the
  limit, put 36 buffers in over two rounds and left none; signoff: **SIGNOFF PASS** (29 passed; `record` wrote 16 figures to `runs/signoff.csv`; no `--release` run was made); the GDS
  check: 0 nets over the limit on 6 layers, where the same check on the route patch's
  database (release 1.2's frozen layout) gives 19 nets (FAIL); every own check passing;
- the **ECO level**: its build on the new frozen database started at 17:00 and was stopped in
  its route repair round, before any later stage; it is not signed off, and its figures
  below are release 1.2's.

There is no new release: the ECO level at `7b293ed` is not signed off, and release 1.2's
ECO layout keeps its 15 nets over the limit.

## Release 1.2, the last signed-off release

Release 1.2 is commit `705cace`, which carries run 17's records
(runs/17_leaf_mend_signoff.rst). Its GDS of each level breaks the kit's antenna rules on
15 nets, which its sign-off passed (section Antenna repair after release 1.2). The
commits after it up to `bb9fb69` change only this README, the interface and the
integration notes (the lowest hclk rate, and the zero-wait ERROR of writes to read-only
registers, in the Cayambe-ACQ interface, sections Capture and Transfers); `7b293ed` changes
the flow.
Its RTL is that of `0f81988`, its flow that of `2c9c958`, and its `signoff/pending` (empty)
and `[frozen]` table those of `9b8b8c0`; the commits after `9b8b8c0` change only `runs/`
and this README.

What changed since release 1.1:

- RTL (`0f81988`): a JOB_CTRL write whose address phase is in the first hclk cycle after
  `hresetn` waits until the hclk flag of `acq_rst_n` has sampled that reset, so a write
  refused with ERROR never leaves a job behind, and STATUS reads ACQ_RESET and SMP_RESET as
  1 until their flags have settled (Cayambe-ACQ interface, sections Transfers and Resets).
  Before the change such a write got ERROR while its job ran, and BUSY stayed 1. The locked
  bench's `reset_all` runs carry the case; they failed before the change and pass after it.
- Documents: the interface, the integration notes and the design review give the reset
  minimum, the mirror's age and the latencies at every clock ratio that the interface
  allows.
- Own check: the hold-cell check (`make check-hold`) counts the route patch's `hold_patch`
  delay cells as well as the `hold<N>` buffers of hold repair.
- Flow (`2c9c958`): the clock tree stage mends clock leaves whose registers span more than
  250 um, and leaves that lie far from their registers, before routing
  (`flow/clock_leaves.tcl`). Run 16 had laid the new RTL out with the old stage, and several
  leaves of the energy unit drove registers hundreds of microns apart (272 ps of clock slew
  at tt, against 150); mending them in the route patch left DRC markers
  (runs/16_reset_flag_layout.rst).

Run 17 is one `make signoff SIGNOFF_RECORD=--record` in a fresh clone at `2c9c958` (its
build folder seeded with run 16's files up to placement, whose stamps matched), then
`signoff run --release` on both configurations:

- the **frozen level**: the `--record` run failed only on the pending row of the clock slew
  miss, which nothing failed under any more; with the row gone, `--release`: **SIGNOFF
  PASS** (30), and every own check passing;
- the **ECO level** under the revised kit: **SIGNOFF PASS** (30 checks passed, `lock` and
  `frozen` judged) and every own check passing with no banned cell allowed; then `--release`:
  **SIGNOFF PASS** (31).

The chip takes the ECO level's views, which the integration notes (`doc/integration.rst`) describe. The make target's exit status was 2, from the frozen
level's `--record` run above; the run record says so.

No ECO script or metal patch was tied to release 1.1's layout, so none stays in the tree.
The route patch's leaf mending after routing (run 16) stays in the route patch; it did
nothing in run 17.

## Release 1.1, the previous release

Release 1.1 is commit `301ec23`, which carries run 15's records (runs/15_release_signoff.rst);
its RTL, flow, constraints and configurations are those of `1eaf48f`. At LANES = 16 it
keeps one FFT path and one squaring pipeline where release 1.0 had two of each (Cayambe-ACQ
specification, sections FFT and energy units and Block schedule at 16 lanes). Both levels
passed there, SIGNOFF PASS and `--release` SIGNOFF PASS, from one `make signoff
SIGNOFF_RECORD=--record` in a fresh clone (3 h 14 min).

## Release 1.0

Release 1.0 is commit `e83e046`, which carries run 13's records; its RTL, flow,
constraints and configurations are those of commit `307a033`, at which run 13 ran. Both
levels passed there, the frozen level with `--release` PASS (30) and the ECO level with
`--release` PASS (31), from one `make signoff SIGNOFF_RECORD=--record` in a fresh clone (4 h
16 min; runs/13_release_signoff.rst).

## Targets

Run 18's frozen figures are from its run at `7b293ed` (signoff's own report, the clock and
SRAM read reports and the project's own checks; `make kit-timing` was not run), release
1.2's from run 17 at `2c9c958`. Release 1.1's are in runs/15_release_signoff.rst.

| target | limit | run 18 frozen (`7b293ed`) | 1.2 frozen (run 17) | 1.2 ECO (run 17) |
|---|---|---|---|---|
| setup, every corner, both modes, 5% OCV | WNS >= 0 | +0.347 ns at ss; +16.340 ns in shift | +0.358 ns at ss; +16.340 ns in shift | +0.173 ns at ss; +16.317 ns in shift |
| hold, every corner, both modes | >= 0 | +0.305 ss, +0.113 tt, +0.050 ff ns | +0.309 ss, +0.115 tt, +0.051 ff ns | +0.279 ss, +0.106 tt, +0.050 ff ns |
| grid read-modify-write path, ss | | not run | +2.460 ns | +2.288 ns |
| acq_clk port registers | within 0.5 ns of the mean | 0.354 ns at ss | 0.352 ns at ss | 0.311 ns at ss |
| register clock slew, tt | <= 150 ps | 113.6 ps | 113.7 ps | 119.3 ps |
| slew and load | 0.75 ns, Liberty and SDC loads | no miss; worst 0.469 ns at ss | no miss; worst 0.469 ns at ss | no miss; worst 0.499 ns |
| SRAM read outputs | <= 27.56 fF | no miss; worst half-cycle read +3.818 ns | no miss; worst half-cycle read +3.818 ns | no miss; +3.795 ns |
| DRC, LVS | clean | clean (KLayout deck, Netgen) | clean | clean |
| antennas | clean | clean: signoff (real gates), router, GDS check 0 nets | signoff and router clean; 15 nets over on the GDS (run 18's GDS check: 19) | signoff and router clean; 15 nets over on the GDS |
| static IR drop | <= 3% per rail | 0.049% | 0.049% | 0.049% |
| banned cells | frozen: < 2%; ECO: none | 0 of 41,523 | 0 of 41,487 | 0 of 41,518 |
| hold buffers | < 8% of standard-cell area | 2.86% (1,111) | 2.87% (1,111, none from the route patch) | 2.86% (1,111) |
| changed cells | ECO: <= 5% of the frozen cells | | | 394, 0.89% (`make eco-changes`); signoff's goal 0.659% |
| sustained throughput | <= 4,200 cycles a satellite at 32 lanes | 8,196 at 16 lanes = 4,098 | 8,196 at 16 lanes = 4,098 | same RTL |
| outline | 3:2, long edge north, fixed at the 1.0 freeze | die 2,934.80 x 1,961.12 um | die 2,934.80 x 1,961.12 um | unchanged |
| starting utilisation | reported, die held (Cayambe-ACQ specification, section Floorplan) | 44.75% | 44.75% | 44.75% |
| power (estimate, SRAMs from their typical view) | | 102.5 mW, 19.6 mW without the SRAMs | 102.5 mW, 19.6 mW without the SRAMs | 102.9 mW, 20.0 mW without the SRAMs |
| cell count | about 38,000 placed | 35,985 synthesised, 44,237 placed (36 antenna buffers) | 35,985 synthesised, 44,201 placed | 44,334 placed |

## Status

Closed for release 1.2: the RTL and its specification, the locked bench at RTL (all 17
runs, the `reset_all` case of the reset-flag change among them, coverage, mutants) and on
both netlists (gatesim 24 of 24 on each level), and both levels, SIGNOFF PASS and
`--release` SIGNOFF PASS in run 17 with every own check passing. The `[frozen]` table
(`signoff/cayambe_acq_eco_frozen.toml`) is the one that run 17 wrote. `signoff/pending` is
empty.

Closed at `7b293ed` (run 18): the frozen level, SIGNOFF PASS (no `--release` run), every own check passing, the GDS
check at 0 nets. `runs/signoff.csv` is the
one that run 18's frozen `--record` run wrote (its ECO rows are run 17's). CI passed at
`7b293ed` (1,133 s, fresh clone, empty HOME, no lock beside it); the commits after it change only this README, `runs/` and the integration notes (the antenna
faults of release 1.2's views, section Views and levels).

Open:

- The ECO level at `7b293ed`: not built to the end nor signed off (run 18 stopped it in the
  route repair round). Its `[frozen]` table and the integration notes' ECO figures are run
  17's, and the chip's views of release 1.2 carry the 15 antenna faults.
- Release 1.2's GDS of each level breaks the kit's antenna rules on 15 nets, measured on
  the GDS with the cells' and SRAMs' own layouts (run 18's own GDS check on the frozen
  layout of release 1.2: 19 nets, the worst at a ratio of 11,815 against 5,938 on met4);
  its sign-off passed them. No release carries the route antenna stage yet.
- Not done or not judged: signoff's DRC run notes that it did not check density, and it
  reads the SRAMs as black boxes.

Known weaknesses of release 1.2 and of run 18:

- The stages before the route antenna stage read the kit's diode view, so their diode
  repair still counts a gate for each diode, and the route antenna stage mends what they
  leave (35 nets in run 18's frozen level).
- 17 of run 18's 36 antenna buffers stand on SRAM inputs, which the flow's copy of the SRAM
  view gives 0.06 um2 of gate each; the SRAM's layout has about 0.6 um2, and the GDS check
  finds those nets within the limit without the buffers. One of them is a `buf_4` on a
  clock net, between the SRAM clock buffer and `clk0` of `search.snapshot.bank1.macro`: the
  stage picks from signal buffers for every net, where a clock cell is the usual choice on
  a clock net.
- The GDS check judges the metal layers' side-area rules only, not the cuts' area rules
  (signoff's `antenna` check on the database judges those); above the PWL's last point
  (22.5 um2 of diffusion) it lets the limit run on along the last segment, which the rule
  does not say; it takes about 11 minutes a level.
- The bounds in clock cycles that the interface gives (mirror age, BUSY after `hresetn`,
  wait states, the INVALID report, a capture's start and end) and its lowest hclk rate
  were derived from the RTL, with one cycle of synchroniser uncertainty per crossing; no
  bench run measures them, and the bench runs acq_clk and hclk only at their nominal
  rates.
- The frozen level's setup at ss, +0.358 ns, is thinner than release 1.1's (+0.759), from a
  new placement of the changed RTL; the ECO level's +0.173 ns is above release 1.1's
  (+0.076). The output group of
  `make kit-timing` is +0.402 ns frozen and +0.240 ns ECO (release 1.1: +1.532 / +1.362).
- Hold at ff is +0.051 ns frozen and +0.050 ns ECO.
- The route patch's leaf mending after routing, which run 16 added, left 40 DRC markers
  there, and their cause was not found; in run 17 it had nothing to do, since the clock tree
  stage now mends such leaves. One register hangs off a register-tree buffer 483 um from it,
  which the stage leaves, because that buffer drives other clock buffers too.
- `make kit-timing BUILD=build/cayambe_acq_eco` walks the frozen level's stage chain in the
  ECO folder; run it as `make -o build/cayambe_acq_eco/final.odb kit-timing
  BUILD=build/cayambe_acq_eco` (run 17's record says what the first attempt did).
- `make signoff` fails when any part fails, the frozen level's `--record` run included; in
  run 17 that run failed only on a pending row that nothing failed under any more.
- Carried from release 1.1: the workload run reads `FIGURE satellite_cycles 8196` against
  release 1.0's 8,193 (the one FFT path starts a block's read on its 16-cycle frame; over 16
  satellites the mean is 8,193). Power did not fall from release 1.0 (the SRAMs take
  82.9 mW). Five mutants survive: `read_valid` never reset in the FFT unit (equivalent
  under the interface's reset rule), one that adds G1 port-1 reads whose data no output uses
  (power only), and three outside the changed logic. The SRAMs have only a typical view,
  derated by 10%, so every SRAM path, in sign-off and in the Liberty views, is an estimate.
  The route repair and route fix rounds route every signal net again, since an incremental
  detailed route after a wide repair left shorts against the kept wires (runs/08). The
  router laid some clock nets on met1 and met2 although clock nets are given met3 and met4;
  probes on run 14's databases (runs/14_one_fft_path.rst, runs/probes) place the cause in the
  global router, and the flow is not changed for it. The ECO counts placed cells as signoff
  does, with antenna diodes in `placed_cells` but not in `cells_added`; `make eco-changes`
  counts them as added. Release 1.1's hold-cell shares leave out the five delay cells of run
  15's frozen route patch, which the check has counted since `0f81988`.

## Hand-off views

`make views` (part of `make signoff`) writes `build/cayambe_acq/views/`, and `make eco`
writes the ECO level's set in `build/cayambe_acq_eco/views/`: the GDS, the abstract LEF
(signal pins, obstructions on li1 to met4 cut around the pins, the met5 straps as supply
pins), Liberty timing models at ss and ff, each written in a session with only its own
corner loaded and from the functional SDC without its driving cells, the netlist, SPEF at
ss and ff (the ECO's under the revised extraction rules), a stand-alone SDC of each mode
with every value resolved and the reasons of the exceptions kept, and the north-edge pin
order. The flow then reads each SDC in two bare `sta` sessions on the views alone, one at
ss and one at ff, each with its corner's Liberty and SPEF, the LEF in OpenROAD beside the
kit's technology LEF and the GDS in KLayout (`views_read.txt`). The read-back at ff came in
at `6ee6e30`; it was run on run 13's views and on both levels' views of runs 14d, 14e, 15 and 17. The integration notes (`doc/integration.rst`) describe the views.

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
| `tests/` | model self-test, the partial-sum word-order test, the GDS antenna check's self-test and the bench's generated cases |
| `flow/` | synthesis, floorplan, power grid, placement, scan, clock-tree, routing, kit update, ECO and view scripts, constraints |
| `signoff/` | sign-off configurations of both levels, locked limits, the ECO's generated `[frozen]` table, own checks |
| `runs/` | run table and records |

## Test command

    make ci

`make ci` runs the model's self-test and case check, the partial-sum word-order test
(`make word-order`: the bench's workload run on the RTL, and again with the FFT's block
read held back 40 cycles, where the per-word assertion must fire), the GDS antenna check's
self-test (`make gds-antenna-selftest`: three drawn layouts, judged FAIL, PASS and FAIL),
`signoff run --only
lock,design,bench,coverage,mutants`, the flow through placement (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply, and holds the placed design to the floorplan and scan targets), and
`signoff run --early` on the placed database, side by side at four threads each, then
`signoff run --only lock,design` on the ECO configuration, after the revised kit that it
names. CI at `7b293ed` took 1,133 s in a fresh clone with an empty `HOME` and no lock beside it. `.ci/run` stops
first if a tool is missing or `PYTHON_EXE` does not name a Python with the klayout module.

`make signoff` rebuilds both levels from a clean checkout and signs them off: it builds the
frozen level to GDS and its views, runs the frozen level's `signoff run` beside the ECO
level's build, then the frozen level's clock and SRAM read reports (`make clock-report
sram-report`) and own checks (`make check-banned check-hold check-outline check-xcheck
check-scan check-gds-antenna`), then `make eco-signoff`; a failure of any part fails the target.
`make signoff-frozen` does the frozen level alone. `make eco-signoff` builds the ECO level
on the frozen database (`make eco`), checks that the committed `[frozen]` table is the one
that the ECO database gives (`make eco-changes`), and runs the same sign-off, reports and
own checks on the ECO configuration, with no banned cell allowed. Neither runs in CI.
