# Cayambe-ACQ

Cayambe-ACQ is the assisted-GPS acquisition engine of a CDMA2000 1x telematics
modem. It captures a 4 ms snapshot of GPS L1 samples, then searches it for one
satellite after another over 128 half-chip code hypotheses and 16 Doppler bins,
and reports the strongest cell of each search with its runner-up. It is one flat
block, `cayambe_acq`, on sky130hd at 78.6432 MHz with eight 512 x 32 SRAMs, driven
over AHB-Lite and reporting on a 64-bit valid/ready port.

![placed layout](runs/place.png)

The placed design at commit `19d5b35`: eight SRAMs in two rows, the lane
groups and FFT in the channel between them, and the host logic under the north pins.

## Targets

| target | limit | measured | from |
|---|---|---|---|
| setup at ss_100C_1v60, 5% OCV | WNS >= 0 | +0.47 ns after placement, ideal clocks; not yet routed | runs/03_placement.rst |
| hold at ss and ff | >= 0 | not measured yet (no clock tree) | |
| sustained throughput | <= 4,200 cycles a satellite at 32 lanes | 8,193 at 16 lanes = 4,097 normalised | bench run `+test=workload`, commit `26a694f` |
| static IR drop | <= 3% per rail | not run yet | |
| hold buffers | < 8% of standard-cell area | not run yet (no hold repair) | |
| soon-banned cells at freeze | < 2% of instances | 81 of 49,204 (0.16%) after placement | `signoff/scripts/check_banned_cells.py`, runs/03_placement.rst |
| starting utilisation | 46% | 45.97% at the floorplan | runs/03_placement.rst |
| outline | 3:2, long edge north | die 2,934.34 x 1,961.12 um | runs/03_placement.rst |
| cell count | about 38,000 placed | 47,807 synthesised, LANES = 16 | runs/01_first_synthesis.rst |
| ECO (revised kit) | no banned cells, <= 5% changed | not started | |

## Status

Closed: the specification, reference model, full RTL at LANES = 16, the
self-checking bench (12 runs pass on the RTL), coverage and mutants in CI, the flow
through detailed placement on the designed floorplan, and the early sign-off run on
the placed database.

Open: clock trees, routing, GDS and a whole `signoff` run; the RTL is not frozen;
the ECO for the revised kit is not started. Nothing is signed off.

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
