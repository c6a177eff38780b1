# Cayambe-ACQ

Cayambe-ACQ is the assisted-GPS acquisition engine of a CDMA2000 1x telematics
modem. It captures a 4 ms snapshot of GPS L1 samples, then searches it for one
satellite after another over 128 half-chip code hypotheses and 16 Doppler bins,
and reports the strongest cell of each search with its runner-up. It is one flat
block, `cayambe_acq`, on sky130hd at 78.6432 MHz with eight 512 x 32 SRAMs, driven
over AHB-Lite and reporting on a 64-bit valid/ready port.

<img src="runs/final_eco.png" alt="routed layout, ECO level" width="600">

The ECO level's routed design of release 1.1 (run 15): eight SRAMs in two rows, the lane groups, the FFT
path and the energy logic in the channel between them, and the host logic under the north
pins.

## The main line after release 1.1

The RTL has changed once since release 1.1, at `0f81988`. A JOB_CTRL write whose address
phase is in the first hclk cycle after `hresetn` waits one cycle more, until the hclk flag
of `acq_rst_n` has sampled that reset, so a write refused with ERROR never leaves a job
behind, and STATUS reads ACQ_RESET and SMP_RESET as 1 until their flags have settled
(Cayambe-ACQ interface, sections Transfers and Resets). Before the change, such a write got
ERROR while its job ran, and BUSY stayed 1. The locked bench's `reset_all` runs carry the
case. They failed before the change and pass after it, with coverage and mutants (the same
five survivors as release 1.1). The interface, the integration notes and the design review
now give the reset minimum, the mirror's age and the latencies at every clock ratio that
the interface allows. The hold-cell check (`make check-hold`) now counts the route patch's
`hold_patch` delay cells as well as the `hold<N>` buffers of hold repair.

The layout of this RTL is not signed off. Run 16 (runs/16_reset_flag_layout.rst) built it
from a clean checkout. On the new placement several clock leaves of the energy unit drive
registers hundreds of microns apart, and the route patch and the stage log check changed six
times during the run. At `d8d086d` the frozen level reached GDS and views, and its signoff
run failed `clocks`: 16 register clock pins over 150 ps at tt, up to 272 ps. The patch at
`c31a9a7` finds those leaves and hands their far registers to nearby leaves, but it stops on
40 DRC markers and 1 antenna net, even after routing every signal net again, so `make
signoff` now stops at the route patch. The ECO level was not built on the new frozen
database, and no `--release` run was made. What is open stands in `signoff/pending`.

No ECO script or metal patch is tied to release 1.1's layout. The ECO level is built by
`make eco` from whatever frozen database the run produces, so nothing for the old layout
stays in the tree.

## Release 1.1, the last signed-off release

Release 1.1 is commit `301ec23`, which carries run 15's records (runs/15_release_signoff.rst); its
RTL, flow, constraints and configurations are those of commit `1eaf48f`, at which run 15
ran. At LANES = 16 the block keeps one FFT path and one squaring pipeline where release 1.0
had two of each (LANES/16 of each, two at 32 lanes), the grid banks select each macro by its
lane group, and each lane group keeps its own saturating adder (Cayambe-ACQ specification,
sections FFT and energy units and Block schedule at 16 lanes). Its RTL was frozen at
`9fe66c9`. Function, ports, clocks, modes, macros, pin order and outline are release 1.0's.

Run 15 is one `make signoff SIGNOFF_RECORD=--record` in a fresh clone at `1eaf48f`, with
the locked files beside it and an empty build folder, which took 3 h 14 min and ended with exit
status 0:

- the **frozen level**: **SIGNOFF PASS** (29 checks passed, `lock` judged) and every own
  check passing; then `signoff run --release`: **SIGNOFF PASS** (30);
- the **ECO level** under the revised kit: **SIGNOFF PASS** (30 checks passed, `lock` and
  `frozen` judged) and every own check passing with no banned cell allowed; then `signoff
  run --release`: **SIGNOFF PASS** (31).

Its frozen and ECO databases are byte for byte those of run 14e, the last of the release's
development runs (runs/14_one_fft_path.rst). The chip takes the ECO level's views;
`doc/integration.rst` describes release 1.1's.

## Release 1.0, the previous release

Release 1.0 is commit `e83e046`, which carries run 13's records; its RTL, flow,
constraints and configurations are those of commit `307a033`, at which run 13 ran. Both
levels passed there, the frozen level with `--release` PASS (30) and the ECO level with
`--release` PASS (31), from one `make signoff SIGNOFF_RECORD=--record` in a fresh clone (4 h
16 min; runs/13_release_signoff.rst).

## Targets

Release 1.1's figures are from run 15 at `1eaf48f` (signoff's own report of each level,
the clock and SRAM read reports, `make kit-timing`'s path groups and the project's own
checks), release 1.0's from run 13. The main line's layout is not signed off, and the
figures that run 16 reached are in its record.

| target | limit | 1.1 frozen (run 15) | 1.1 ECO (run 15) | 1.0 frozen / ECO (run 13) |
|---|---|---|---|---|
| setup, every corner, both modes, 5% OCV | WNS >= 0 | +0.759 ns at ss; +15.751 ns in shift | +0.076 ns at ss; +15.827 ns in shift | +0.328 / +0.154 ns at ss |
| hold, every corner, both modes | >= 0 | +0.160 ss, +0.056 tt, +0.018 ff ns | +0.320 ss, +0.126 tt, +0.060 ff ns | +0.071 / +0.042 ns at ff |
| grid read-modify-write path, ss | | +1.985 ns | +1.762 ns | +0.328 / +0.268 ns |
| acq_clk port registers | within 0.5 ns of the mean | 0.439 ns at ss | 0.358 ns at ss | 0.348 / 0.328 ns |
| register clock slew, tt | <= 150 ps | 129.0 ps | 133.0 ps | |
| slew and load | 0.75 ns, Liberty and SDC loads | no miss | no miss | no miss |
| SRAM read outputs | <= 27.56 fF | no miss; worst half-cycle read +3.229 ns | no miss; +3.304 ns | no miss; +3.280 / +3.267 ns |
| DRC, LVS, antennas | clean | clean (KLayout deck, Netgen, router) | clean | clean |
| static IR drop | <= 3% per rail | 0.049% | 0.049% | 0.049% |
| banned cells | frozen: < 2%; ECO: none | 0 of 41,460 | 0 of 41,510 | 0 of 53,308 / 0 of 53,335 |
| hold buffers | < 8% of standard-cell area | 2.64% (1,029) | 2.64% (1,033) | 2.09% / 2.11% |
| changed cells | ECO: <= 5% of the frozen cells | | 366, 0.83% (`make eco-changes`); signoff's goal 0.611% | 409, 0.73% |
| sustained throughput | <= 4,200 cycles a satellite at 32 lanes | 8,196 at 16 lanes = 4,098 | same RTL | 8,193 = 4,096.5 |
| outline | 3:2, long edge north, fixed at the 1.0 freeze | die 2,934.80 x 1,961.12 um | unchanged | same die |
| starting utilisation | reported, die held (Cayambe-ACQ specification, section Floorplan) | 44.75% | 44.75% | 45.97% |
| power (estimate, SRAMs from their typical view) | | 101.9 mW, 19.0 mW without the SRAMs | 102.4 mW, 19.5 mW without the SRAMs | 101.9 / 102.1 mW, 19.0 / 19.2 mW without the SRAMs |
| cell count | about 38,000 placed | 36,074 synthesised, 44,071 placed | 44,217 placed | 47,725 synthesised, 55,944 / 56,034 placed |

## Status

Closed for release 1.1: the RTL and its specification, the locked bench at RTL (all twelve
runs, coverage, mutants) and on both netlists (gatesim 24 of 24 on each level), the trial
(run 14a), and both levels, SIGNOFF PASS and `--release` SIGNOFF PASS in run 15 with every
own check passing. The `[frozen]` table (`signoff/cayambe_acq_eco_frozen.toml`) and
`runs/signoff.csv` are still the ones that run 15 wrote.

Closed on the main line: the reset-flag change at RTL (bench, coverage and mutants, from
`signoff run --only lock,design,bench` and `--only coverage,mutants` on the RTL of
`0f81988`, and gatesim 24 of 24 in run 16's frozen signoff run at `d8d086d`) and the
documents that describe it. Open on the main line: the layout of the reset-flag change
(run 16, above), which leaves both levels unjudged at the current commit. `signoff/pending` lists the clock slew miss and the route
patch stop. CI passes (842 s at `35380fa`).

Not done or not judged: signoff's DRC run notes that it did not check density, and it reads
the SRAMs as black boxes.

Known weaknesses of the main line: the layout is open (above). The bounds in clock cycles
that the interface now gives (mirror age, BUSY after `hresetn`, wait states, the INVALID
report, a capture's start and end) were derived from the RTL, with one cycle of
synchroniser uncertainty per crossing; no bench run measures them. Release 1.1's hold-cell
shares below leave out the five delay cells of run 15's frozen route patch, which the check
has counted since `0f81988`.

Known weaknesses of release 1.1: the workload run reads `FIGURE satellite_cycles 8196` against release
1.0's 8,193. The sequencer still issues a satellite every 8,193 cycles, but the one FFT path
starts a block's read on its 16-cycle frame, and the first of the run's four gaps carries a
15-cycle step from a stopped path (8,208, then 8,192 three times); over 16 satellites the
mean is 8,193. Power did not fall: 101.9 mW against 101.9 mW, since the SRAMs take 82.9 mW
and the second path and pipeline of release 1.0 were clock-gated for the half of each block
in which they were idle, so the one path now does the same switching. Hold at ff is
+0.018 ns on the frozen level. The ECO level's setup at ss (+0.076 ns) is thinner than
release 1.0's (+0.154 ns); the route patch sizes cells up only below +0.05 ns. Five mutants
survive: `read_valid` never reset in the FFT unit (equivalent under the interface's reset
rule), a new one that adds G1 port-1 reads whose data no output uses (power only), and
three outside the changed logic, as in release 1.0; release 1.0's survivor on the FFT's
`pending` branch is now caught. The SRAMs have only a typical view, derated by 10%, so every
SRAM path, in sign-off and in the Liberty views, is an estimate. The route repair and route
fix rounds route every signal net again, since an incremental detailed route after a wide
repair left shorts against the kept wires (runs/08); only the route patch, which touches a
handful of nets, routes incrementally. The router laid some clock nets on met1 and met2
although clock nets are given met3 and met4. Probes on run 14's databases
(runs/14_one_fft_path.rst, runs/probes) place the cause in the global router: it gives the
clock layers only to clock nets that drive no register or macro clock pin, and for some of
those a second `global_route` in one session, or the antenna repair's reroute, leaves them
on met1 and met2 all the same. The flow is not changed for it; the route patch mends the
clock nets that break a slew limit (a clock buffer halfway along a net over 0.75 ns, a leaf
moved beside its flip-flops). The ECO counts placed cells as signoff does, with antenna
diodes in `placed_cells` but not in `cells_added`, so its changed-share goal keeps the ECO's
new diodes in the denominator; `make eco-changes` counts them as added.

The route patch changed twice during release 1.1's runs: a net over the slew limit whose
driver is at its largest size gets a buffer halfway along it (run 14d), and paths under
+0.05 ns at ss get their cells sized up (run 14e). Both changes are in
runs/14_one_fft_path.rst with the stage logs' lines.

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
at `6ee6e30`; it was run on run 13's views and on both levels' views of runs 14d, 14e and 15. The integration notes (`doc/integration.rst`) describe the views.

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
| `tests/` | model self-test, the partial-sum word-order test and the bench's generated cases |
| `flow/` | synthesis, floorplan, power grid, placement, scan, clock-tree, routing, kit update, ECO and view scripts, constraints |
| `signoff/` | sign-off configurations of both levels, locked limits, the ECO's generated `[frozen]` table, own checks |
| `runs/` | run table and records |

## Test command

    make ci

`make ci` runs the model's self-test and case check, the partial-sum word-order test
(`make word-order`: the bench's workload run on the RTL, and again with the FFT's block
read held back 40 cycles, where the per-word assertion must fire), `signoff run --only
lock,design,bench,coverage,mutants`, the flow through placement (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply, and holds the placed design to the floorplan and scan targets), and
`signoff run --early` on the placed database, side by side at four threads each, then
`signoff run --only lock,design` on the ECO configuration, after the revised kit that it
names. CI at `35380fa` took 842 s in a fresh clone with an empty `HOME`. `.ci/run` stops
first if a tool is missing or `PYTHON_EXE` does not name a Python with the klayout module.

`make signoff` rebuilds both levels from a clean checkout and signs them off: it builds the
frozen level to GDS and its views, runs the frozen level's `signoff run` beside the ECO
level's build, then the frozen level's clock and SRAM read reports (`make clock-report
sram-report`) and own checks (`make check-banned check-hold check-outline check-xcheck
check-scan`), then `make eco-signoff`; a failure of any part fails the target.
`make signoff-frozen` does the frozen level alone. `make eco-signoff` builds the ECO level
on the frozen database (`make eco`), checks that the committed `[frozen]` table is the one
that the ECO database gives (`make eco-changes`), and runs the same sign-off, reports and
own checks on the ECO configuration, with no banned cell allowed. Neither runs in CI.
