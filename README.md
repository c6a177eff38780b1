# Cayambe-ACQ

Cayambe-ACQ is the assisted-GPS acquisition engine of a CDMA2000 1x telematics
modem. It captures a 4 ms snapshot of GPS L1 samples, then searches it for one
satellite after another over 128 half-chip code hypotheses and 16 Doppler bins,
and reports the strongest cell of each search with its runner-up. It is one flat
block, `cayambe_acq`, on sky130hd at 78.6432 MHz with eight 512 x 32 SRAMs, driven
over AHB-Lite and reporting on a 64-bit valid/ready port.

<img src="runs/final_eco.png" alt="routed layout, ECO level" width="600">

The ECO level's routed design of release 1.3 (run 19): eight SRAMs in two rows, the lane
groups, the FFT path and the energy logic in the channel between them, and the host logic
under the north pins.

## Release 1.3, the last signed-off release

Release 1.3 is commit `1477a73`, which carries run 19's records
(runs/19_release_antenna.rst); the commits after it change only this README. Its flow is that of `ccaf366`, its RTL that of `0f81988`
(release 1.2's), and its `[frozen]` table that of `4d9bf48`; `signoff/pending` is empty.

Release 1.2's GDS of each level breaks the kit's antenna rules on 15 nets, measured with
the cells' and SRAMs' own layouts (the worst at a ratio of 12,706 against 5,938 on met4),
though its sign-off passed them. Release 1.3's GDS of each level has no net over the limit.

What changed since release 1.2:

- Flow (`7b293ed`, `ccaf366`): the route antenna stage (`flow/route_antenna.tcl`, between
  the route patch and finish) gives the database's copy of every antenna cell no gate
  area, as its layout has none (the kit's view of `sky130_fd_sc_hd__diode_2` gives the pin
  0.4347 um2), so that it, finish, the ECO level and signoff's `antenna` check count only
  real gates. Each net that then breaks a rule gets a buffer beside its far gates (`buf_4`
  to `buf_16`, or `clkbuf_4` to `clkbuf_16` on a clock net), and the changed nets are routed
  again, for up to three rounds; a net left over the limit stops the stage. The route patch
  leaves antenna nets to it.
- Own check: `make check-gds-antenna` measures the ratios on each level's GDS with KLayout,
  with the cells' and SRAMs' own layouts; `make gds-antenna-selftest` (part of `make ci`)
  shows it failing two drawn bad layouts and passing a good one.
- Documents: the integration notes (views, what the ECO changed, clock insertion).

Run 19 built both levels at `ccaf366` on run 18's build folder, whose stamps matched up
to the route patch, and signed them off:

- the **frozen level**: the route antenna stage found 35 nets over the limit and left none
  after 36 buffers (one of them a `clkbuf_4` on the clock net to `clk0` of
  `search.snapshot.bank1.macro`); `--record`: **SIGNOFF PASS** (29), then `--release`:
  **SIGNOFF PASS** (30); every own check passing, the GDS check at 0 nets;
- the **ECO level** under the revised kit: the route repair round's diode repair, on real
  gates, put 314 diodes in, the route fix 45, and the route antenna stage found no net over
  the limit; `make eco-changes`: 670 changes, 1.51% of the frozen cells; `--record`:
  **SIGNOFF PASS** (29; `lock` not applicable in the clone it ran in), then `--release` (after the new rows of `runs/signoff.csv` were committed at `933b536`; a first `--release` run, against run 17's rows, failed on `record` alone): **SIGNOFF PASS** (31); every own check passing with no banned cell
  allowed, the GDS check at 0 nets.

The chip takes the ECO level's views, which the integration notes (`doc/integration.rst`)
describe. The steps of run 19 were those of `make signoff`, each run as a command of its
own (the run record lists them); the ECO level's `--record` run was made in a second clone
of the same commit beside the `--release` run in this checkout, on the same build folder.

## Earlier releases

Release 1.2 is commit `705cace`, with run 17's records (runs/17_leaf_mend_signoff.rst): the
reset-flag change of the JOB_CTRL write in the first hclk cycle after `hresetn` (RTL
`0f81988`) and the clock tree stage's leaf mending (flow `2c9c958`); both levels SIGNOFF
PASS and `--release` SIGNOFF PASS. Its views break the antenna rules as above and are
replaced by release 1.3's.

Release 1.1 is commit `301ec23`, which carries run 15's records (runs/15_release_signoff.rst);
its RTL, flow, constraints and configurations are those of `1eaf48f`. At LANES = 16 it
keeps one FFT path and one squaring pipeline where release 1.0 had two of each (Cayambe-ACQ
specification, sections FFT and energy units and Block schedule at 16 lanes). Both levels
passed there, SIGNOFF PASS and `--release` SIGNOFF PASS, from one `make signoff
SIGNOFF_RECORD=--record` in a fresh clone (3 h 14 min).

Release 1.0 is commit `e83e046`, which carries run 13's records; its RTL, flow,
constraints and configurations are those of commit `307a033`, at which run 13 ran. Both
levels passed there, the frozen level with `--release` PASS (30) and the ECO level with
`--release` PASS (31), from one `make signoff SIGNOFF_RECORD=--record` in a fresh clone (4 h
16 min; runs/13_release_signoff.rst).

## Targets

Release 1.3's figures are from run 19 at `ccaf366` to `933b536` (signoff's own report, the
clock and SRAM read reports, `make kit-timing` and the project's own checks), release
1.2's from run 17 at `2c9c958`. Release 1.1's are in runs/15_release_signoff.rst.

| target | limit | 1.3 frozen (run 19) | 1.3 ECO (run 19) | 1.2 ECO (run 17) |
|---|---|---|---|---|
| setup, every corner, both modes, 5% OCV | WNS >= 0 | +0.347 ns at ss; +16.340 ns in shift | +0.159 ns at ss; +16.335 ns in shift | +0.173 ns at ss; +16.317 ns in shift |
| hold, every corner, both modes | >= 0 | +0.305 ss, +0.113 tt, +0.050 ff ns | +0.268 ss, +0.100 tt, +0.048 ff ns | +0.279 ss, +0.106 tt, +0.050 ff ns |
| grid read-modify-write path, ss | | +2.440 ns | +2.250 ns (revised rules) | +2.288 ns |
| acq_clk port registers | within 0.5 ns of the mean | 0.354 ns at ss | 0.299 ns at ss | 0.311 ns at ss |
| register clock slew, tt | <= 150 ps | 113.6 ps | 118.7 ps | 119.3 ps |
| slew and load | 0.75 ns, Liberty and SDC loads | no miss; worst 0.469 ns at ss | no miss; worst 0.457 ns at ss | no miss; worst 0.499 ns |
| SRAM read outputs | <= 27.56 fF | no miss; worst half-cycle read +3.818 ns | no miss; +3.812 ns | no miss; +3.795 ns |
| DRC, LVS | clean | clean (KLayout deck, Netgen) | clean | clean |
| antennas | clean | clean: signoff (real gates), router, GDS check 0 nets | clean: signoff (real gates), router, GDS check 0 nets | signoff and router clean; 15 nets over on the GDS |
| static IR drop | <= 3% per rail | 0.049% | 0.049% | 0.049% |
| banned cells | frozen: < 2%; ECO: none | 0 of 41,523 | 0 of 41,561 | 0 of 41,518 |
| hold buffers | < 8% of standard-cell area | 2.86% (1,111) | 2.86% (1,111) | 2.86% (1,111) |
| changed cells | ECO: <= 5% of the frozen cells | | 670, 1.51% (`make eco-changes`); signoff's goal 0.697% | 394, 0.89%; signoff's goal 0.659% |
| sustained throughput | <= 4,200 cycles a satellite at 32 lanes | 8,196 at 16 lanes = 4,098 | same RTL | same RTL |
| outline | 3:2, long edge north, fixed at the 1.0 freeze | die 2,934.80 x 1,961.12 um | unchanged | unchanged |
| starting utilisation | reported, die held (Cayambe-ACQ specification, section Floorplan) | 44.75% | 44.75% | 44.75% |
| power (estimate, SRAMs from their typical view) | | 102.5 mW, 19.6 mW without the SRAMs | 102.9 mW, 20.0 mW without the SRAMs | 102.9 mW, 20.0 mW without the SRAMs |
| cell count | about 38,000 placed | 35,985 synthesised, 44,237 placed (36 antenna buffers) | 44,634 placed (359 ECO diodes) | 44,334 placed |

## Status

Closed for release 1.3: the RTL and its specification (release 1.2's), the locked bench at
RTL (all 17 runs, coverage, mutants) and on both netlists (gatesim 24 of 24 on each level),
and both levels: the frozen level SIGNOFF PASS and `--release` SIGNOFF PASS, the ECO level
SIGNOFF PASS and `--release` SIGNOFF PASS, in run 19, with every own check passing, the GDS
antenna check at 0 nets on each level among them. The `[frozen]` table
(`signoff/cayambe_acq_eco_frozen.toml`) is the one that run 19's ECO database gives
(`4d9bf48`); `runs/signoff.csv` is the one that run 19's two `--record` runs wrote.
`signoff/pending` is empty. CI passed at `933b536` (1,220 s, fresh clone, empty HOME, no
lock beside it); the commits after it change only this README, `runs/` and the
integration notes.

Open:

- Release 1.2's views (`705cace`) break the kit's antenna rules on 15 nets a level; a chip
  that took them should take release 1.3's.
- Not done or not judged: signoff's DRC run notes that it did not check density, and it
  reads the SRAMs as black boxes.

Known weaknesses of release 1.3:

- The stages before the route antenna stage read the kit's diode view, so their diode
  repair counts a gate for each diode, and the route antenna stage mends what they leave
  (35 nets in the frozen level). The ECO level starts from the corrected database, so its
  repair rounds count real gates; they put in 359 diodes, against release 1.2's 102.
- 17 of the frozen level's 36 antenna buffers stand on SRAM inputs, which the flow's copy of
  the SRAM view gives 0.06 um2 of gate each; the SRAM's layout has about 0.6 um2, and the GDS
  check finds those nets within the limit without the buffers.
- The GDS check judges the metal layers' side-area rules only, not the cuts' area rules
  (signoff's `antenna` check on the database judges those); above the PWL's last point
  (22.5 um2 of diffusion) it lets the limit run on along the last segment, which the rule
  does not say; it takes about 15 minutes a level.
- The bounds in clock cycles that the interface gives (mirror age, BUSY after `hresetn`,
  wait states, the INVALID report, a capture's start and end) and its lowest hclk rate
  were derived from the RTL, with one cycle of synchroniser uncertainty per crossing; no
  bench run measures them, and the bench runs acq_clk and hclk only at their nominal
  rates.
- The frozen level's setup at ss, +0.347 ns, is thinner than release 1.1's (+0.759), from a
  new placement of the changed RTL; the ECO level's +0.159 ns is below release 1.2's
  (+0.173) and above release 1.1's (+0.076), and the flow's own extraction gives it
  +0.092 ns. The output group of `make kit-timing` is +0.400 ns frozen and +0.092 ns ECO
  (release 1.2: +0.402 / +0.240).
- Hold at ff is +0.050 ns frozen and +0.048 ns ECO.
- The route patch's leaf mending after routing, which run 16 added, left 40 DRC markers
  there, and their cause was not found; since run 17 it has had nothing to do, since the
  clock tree stage mends such leaves. One register hangs off a register-tree buffer 483 um
  from it, which the stage leaves, because that buffer drives other clock buffers too.
- `make kit-timing BUILD=build/cayambe_acq_eco` walks the frozen level's stage chain in the
  ECO folder; run it as `make -o build/cayambe_acq_eco/final.odb kit-timing
  BUILD=build/cayambe_acq_eco` (run 17's record says what the first attempt did).
- `make signoff` fails when any part fails, a `--record` run included. A `--release` run
  compares its figures with `runs/signoff.csv`, so a release needs a `--record` run first
  (run 19's first ECO `--release` run failed on run 17's rows alone).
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
at `6ee6e30`; it was run on run 13's views and on both levels' views of runs 14d, 14e, 15, 17 and 19. The integration notes (`doc/integration.rst`) describe the views.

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
names. CI at `933b536` took 1,220 s in a fresh clone with an empty `HOME` and no lock beside it. `.ci/run` stops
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
