Cayambe-ACQ specification
=========================

Cayambe-ACQ is the assisted-GPS acquisition engine of the CDMA2000 1x telematics
modem. It captures a 4 ms snapshot of GPS L1 samples and then searches it for one
satellite after another. For each satellite the host gives a PRN, a code-phase
window start and a carrier frequency word (the Doppler estimate from IS-801
assistance). The engine correlates the snapshot against 128 half-chip code
hypotheses, turns each 1 ms of correlation into 16 Doppler bins with an FFT, adds
the bin energies of the four 1 ms blocks into a 128 x 16 grid, and reports the
strongest cell and the strongest cell outside its neighbourhood.

The block is one flat level, ``cayambe_acq``, on sky130hd at 78.6432 MHz (64 times
the 1.2288 Mcps CDMA chip rate), with eight ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros. Ports, registers, jobs, reports and resets are in the Cayambe-ACQ interface
document. This document gives the computation, the units and the physical plan.

Main numbers
------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - acq_clk period
     - 12.715 ns, half period 6.358 ns
   * - sample rate
     - 2.046 Msps, two samples a C/A chip, after 8:1 integrate and dump of 16.368 Msps
   * - snapshot
     - 1,023 words of 8 samples (8,184 samples, 4 ms); words 0 to 511 in bank S0,
       512 to 1,022 in S1
   * - partial sum
     - 16 words (128 samples, 62.56 us), 16-bit I and Q
   * - block
     - 16 partial sums (1 ms); four blocks a snapshot
   * - Doppler bins
     - 16, spaced 2.046 MHz / 2048 = 999.0 Hz, -8 to +7 around the frequency word
   * - lanes
     - LANES = 16 hypotheses at a time, in two groups of 8 (see Size below; 32 also
       builds)
   * - pass
     - LANES hypotheses over the snapshot, 1,024 cycles (1,023 words and one idle)
   * - satellite
     - 128 / LANES passes, 8,192 cycles at 16 lanes plus the change-over (4,096 and
       under 4,200 when normalised to 32 lanes)

Computation
-----------

The reference model (``model/acq_model.py``) implements this section and the report
rules of the interface document exactly. Everything is integer arithmetic, and the
RTL must give the same bits.

Samples
~~~~~~~

Snapshot sample *n* (0 to 8,183) is ``I(n) + j Q(n)`` with the two-bit values of the
interface document. Word 1,023 does not exist and counts as eight zero samples.

Carrier wipe-off
~~~~~~~~~~~~~~~~

For a frequency word *F* the carrier phase of sample *n* is ``(n * F) mod 2**32``,
restarted at sample 0 for every pass. Its top three bits *i* select a rotation
from these tables (each entry is the cosine and sine at (i + 0.5) x 45 degrees,
rounded to 1 or 2)::

    COS = [ 2,  1, -1, -2, -2, -1,  1,  2]
    SIN = [ 1,  2,  2,  1, -1, -2, -2, -1]

The wiped sample is ``Iw = I*COS[i] + Q*SIN[i]`` and ``Qw = Q*COS[i] - I*SIN[i]``,
both in -9 to +9. A signal at carrier word *F* is therefore brought to zero
frequency. *F* is read as unsigned; a negative Doppler is its two's complement.

Code replica
~~~~~~~~~~~~

The C/A code of PRN *p* is the usual Gold code: G1 with feedback from stages 3
and 10, G2 from stages 2, 3, 6, 8, 9 and 10, both starting at all ones, and chip
``G1[10] xor G2[s1] xor G2[s2]`` with the IS-GPS-200 tap pair (s1, s2) of PRN *p*.
Chip value 0 counts as +1 and 1 as -1.

Hypothesis *h* (0 to 127) of a search with window start *W* has code phase
``c = (W + h) mod 2046`` in half-chips. Its replica at sample *n* is the chip
``floor(((n - c) mod 2046) / 2)``. So a code phase *c* means that a code period
starts at sample *c*.

Correlation
~~~~~~~~~~~

The partial sum of hypothesis *h*, block *b* (0 to 3) and index *s* (0 to 15) adds
``replica(n) * (Iw(n) + j Qw(n))`` over the 128 samples of words
``256 b + 16 s`` to ``256 b + 16 s + 15``. Each part lies within -1,152 and +1,152
and is held in 16 bits. The last partial sum (b = 3, s = 15) holds 15 real words
and the zero word.

FFT
~~~

Each block of 16 partial sums ``x[0..15]`` goes through a 16-point radix-2\ :sup:`2`
decimation-in-frequency FFT. Only the twiddle multiplication rounds. With complex
integers throughout:

1. ``a[n] = x[n] + x[n+8]`` and ``a[n+8] = x[n] - x[n+8]``, for n = 0 to 7.
2. For n = 0 to 3: ``b[n] = a[n] + a[n+4]``, ``b[n+4] = a[n] - a[n+4]``,
   ``b[n+8] = a[n+8] - j a[n+12]``, ``b[n+12] = a[n+8] + j a[n+12]``.
3. ``c[4m + t] = rot(b[4m + t], t * E[m])`` for m, t = 0 to 3, with
   ``E = [0, 2, 1, 3]``. ``rot(v, e)`` multiplies by ``WC[e] - j WS[e]``, where
   ``WC[e] = round(4096 cos(2 pi e / 16))`` and ``WS[e] = round(4096 sin(2 pi e / 16))``
   (4096, 3784, 2896, 1567, 0, -1567, -2896, -3784 for e = 0 to 7 in WC; WS is WC
   shifted by four), and rounds each part by ``(v + 2048) >> 12`` (arithmetic shift).
   So ``re = (vr*WC + vi*WS + 2048) >> 12`` and ``im = (vi*WC - vr*WS + 2048) >> 12``.
4. For each m: ``d0 = c[4m] + c[4m+2]``, ``d2 = c[4m] - c[4m+2]``,
   ``d1 = c[4m+1] + c[4m+3]``, ``d3 = c[4m+1] - c[4m+3]``, and
   ``Y[0] = d0 + d1``, ``Y[2] = d0 - d1``, ``Y[1] = d2 - j d3``, ``Y[3] = d2 + j d3``.
5. ``X[B[m] + 4 q] = Y[q]`` for q = 0 to 3, with ``B = [0, 2, 1, 3]``.

Without the rounding this is ``X[k] = sum x[s] exp(-2 pi j k s / 16)``. The parts
need 17, 18, 19, 20 and 21 bits after steps 1 to 5 and never overflow there. FFT
index *k* is Doppler bin *k* for k < 8 and *k* - 16 above.

Energy and grid
~~~~~~~~~~~~~~~

For each hypothesis, bin and block, ``E = Xr**2 + Xi**2`` and
``e = min(E >> SCALE, 65535)``. The grid cell takes *e* at block 0 and
``min(cell + e, 65535)`` at blocks 1 to 3. The job's SATURATED bit is set when
either value exceeds 65,535 anywhere in its grid.

Peak
~~~~

The peak is the cell of highest energy and the second peak the highest outside the
peak's neighbourhood, with the ties and the neighbourhood of the interface
document. With hypothesis *hp* and index *kp*, the report's PHASE is
``(W + hp) mod 2046`` and BIN is *kp* as a signed 4-bit number.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - job
   * - capture
     - ``acq_capture``
     - smp_clk, acq_clk
     - integrate and dump, requantise, pack words, sample FIFO into acq_clk, snapshot
       writes, time tag
   * - system time
     - ``acq_systime``
     - acq_clk
     - 36-bit counter loaded from ``st_time``
   * - snapshot banks
     - ``acq_snapshot``
     - acq_clk
     - S0 and S1 on port 0, written by capture and read by the search
   * - sequencer
     - ``acq_seq``
     - acq_clk
     - job FIFO read side, capture control, pass and block counting, grid ownership,
       done count, snapshot flags
   * - wipe-off
     - ``acq_wipeoff``
     - acq_clk
     - carrier NCO with eight phases a cycle, rotation of eight samples
   * - code replica
     - ``acq_code``
     - acq_clk
     - C/A code at 4 chips a cycle, replica window of LANES + 7 samples, pre-roll of
       the next job's start state
   * - correlator
     - ``acq_corr_group`` x2, ``acq_corr_lane``
     - acq_clk
     - each lane multiplies 8 wiped samples by its 8 replica signs, adds them in a
       registered tree, accumulates 16 words and dumps; a group shifts its LANES/2
       dumps into its partial-sum macro at one word a cycle
   * - partial-sum banks
     - ``acq_psum``
     - acq_clk
     - P0 (group 0) and P1 (group 1), written on port 0, read on port 1 with a select
       for each macro, halves alternate by block, word order asserted in simulation
   * - FFT
     - ``acq_fft``, ``acq_fft_path`` x LANES/16
     - acq_clk
     - radix-2\ :sup:`2` single-delay feedback, one point a cycle a path, pipelined
       twiddle multiplier. One path reads both macros at 16 lanes, each group has its
       own path at 32.
   * - energy
     - ``acq_energy``
     - acq_clk
     - one squaring pipeline a path (squares, energy, scaling), one saturating
       read-modify-write adder a lane group into the accumulating grid, block 0
       written without a read
   * - grid banks
     - ``acq_grid``
     - acq_clk
     - grid A in G0 and G1, grid B in G2 and G3. Port 1 reads, port 0 is written with
       the byte mask, and the energy unit's read and write selects are per macro.
   * - peak search
     - ``acq_peak``
     - acq_clk
     - two scans of the finished grid at four cells a cycle, report word, 4-entry
       report FIFO and the report port
   * - host interface
     - ``acq_ahb``
     - hclk
     - AHB-Lite subordinate, registers, job FIFO write side, mirror of acq status
   * - wrappers
     - ``acq_sram``, ``acq_clock_gate``, ``acq_sync``, ``acq_reset_sync``,
       ``acq_async_fifo``
     -
     - SRAM with read capture flops, ``sky130_fd_sc_hd__sdlclkp`` clock gate,
       synchroniser, reset-flag synchroniser, Gray-pointer FIFO

Hypothesis *h* of pass *p* sits in lane ``h mod LANES`` and group
``(h mod LANES) / (LANES/2)``. At 32 lanes, pass *p* covers hypotheses 32p to
32p + 31, group 0 the first 16 and group 1 the last 16.

A pass reads words 0 to 1,022 at one a cycle and then one zero word, so every lane
dumps 64 partial sums on the same 16-cycle cadence. While the correlator writes
block *b* + 1, the FFT reads block *b* and the energy unit adds block *b*'s bins as
they leave the FFT. The last block of a pass is finished during the first block of
the next pass. Each block carries its grid, pass and block number, so the grid
switch at a satellite boundary follows the data. 1,023 words are exactly four code
periods, so a new pass starts the code generator LANES/2 chips further on, which a
one-step jump of its LFSR states provides. The next job's start state is stepped in
the background.

Peak search on a finished grid takes two scans of 512 cycles and has the next
satellite's whole run before that grid is written again. When the report FIFO is
full the peak unit waits, its grid stays busy, and the sequencer does not start a
job that needs that grid.

FFT and energy units
~~~~~~~~~~~~~~~~~~~~

There are LANES/16 FFT paths and as many squaring pipelines, one of each at 16 lanes
and two at 32. The lane groups, the partial-sum macros and the grid layout are the
same at both lane counts. A path moves on its own gated clock in frames of 16 cycles,
counted by a frame phase of 0 to 15, and point 0 of every lane enters it at phase 0.
The path's latency is 21 cycles, and the bins of a lane leave it in bit-reversed
order, the first at phase 5.

At 16 lanes the one path reads a whole block, 16 lanes of 16 points, lane after lane
in the 256 cycles between two ``blk_valid`` pulses. Lanes 0 to 7 come from P0 and
lanes 8 to 15 from P1. Each macro's port 1 is selected only for its own lanes, so
each macro reads half the time, as it did with two paths. The path's input chooses
between the two macros after their read capture flops, by a copy of the lane's top
bit delayed two cycles, so the select is a full-cycle path and stays off the macros'
half-cycle read path. At 32 lanes each group has its own path, which reads the
group's 16 lanes from its own macro in the same 256 cycles.

The squaring pipeline has three stages. Stage A forms the two squares in carry-save
form and issues the grid read, stage B adds them into the energy, and stage C scales
it. At 16 lanes the one pipeline feeds both macros of the block's grid. Lanes 0 to 7
go to G0 (grid A) or G2 (grid B) and lanes 8 to 15 to G1 or G3, at the same words and
with the same byte masks as with two pipelines, so the peak search and its reads do
not change. The grid banks have a port-0 select and an energy read select for each
macro, chosen by the lane's group. With one write select for both macros of a grid,
the write of lane 8 + *m* would also write G0 at the same word and clobber the cell
that lane *m* wrote at block 0.

There is still one saturating read-modify-write adder for each lane group. Each sits
beside the read capture flops of its group's macros, and both take the one scaled
energy, so the worst path, from the grid read data to the energy write register,
gains no select and no wire across the channel. At 16 lanes only the adder of the
bin's lane group writes, and SATURATED takes the clip of that adder. A cell is read
in the cycle after its bin leaves the path and written three cycles after the read.
Bins *k* and *k* + 8 share a word and leave the path back to back, so no word is
written in the cycle in which its other half is read.

Block schedule at 16 lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~

A block's read starts at frame phase 13, in the cycle of its ``blk_valid`` or up to
15 cycles later, or at once when the path stands still. The addresses then run at
phases 14, 15, 0 and on. Data reaches the path two cycles after its address, so
point 0 of each lane enters at phase 0, and the 256th address falls at phase 13
again. The next block's read may start in that same cycle, so blocks follow each
other with no gap and the path has no idle frame inside a pass.

The table counts cycles from the dump of block *b*'s partial sum 0 (cycle 0, the
cycle in which the lanes load their dump shift registers). *L* is the read lag after
``blk_valid``, 0 to 15 cycles, *l* the lane (0 to 15), *m* the lane within its group,
*s* the point or partial-sum index and *j* the path's output slot, which carries bin
*j* bit-reversed. An address or select listed for a cycle is driven during that
cycle and taken by the macro at the edge that ends it.

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - a group writes lane *m* of partial sum *s* of block *b* (port 0 of P0 or P1)
     - 16 *s* + 2 + *m*
   * - last write of block *b* (lane 7, partial sum 15)
     - 249
   * - ``blk_valid`` of block *b*
     - 251
   * - read start of block *b*, frame phase 13
     - 251 + *L*
   * - read address of lane *l*, point *s* (port 1 of P0 for *l* < 8, of P1 above)
     - 252 + *L* + 16 *l* + *s*
   * - the point in the read capture flops and at the path's input, P0/P1 select
     - 254 + *L* + 16 *l* + *s*
   * - slot *j* of lane *l* leaves the path
     - 275 + *L* + 16 *l* + *j*
   * - grid read of that cell (port 1, blocks 1 to 3), stage A
     - 276 + *L* + 16 *l* + *j*
   * - stage C, old cell in the read capture flops, adder
     - 278 + *L* + 16 *l* + *j*
   * - grid write (port 0)
     - 279 + *L* + 16 *l* + *j*
   * - ``blk_valid`` of block *b* + 1
     - 507
   * - last read address of block *b*, read start of block *b* + 1
     - 507 + *L*
   * - block *b* + 2 writes lane *m* of partial sum *s*
     - 514 + 16 *s* + *m*

Within a satellite *L* is the same for every block. A satellite after the path has
stood still starts with *L* = 0. Back to back a satellite takes 8,193 cycles while
the frames repeat every 16, so *L* falls by one cycle a satellite and wraps from 0 to
15 once in 16 satellites.

After the last point of a job's last block the path runs two more frames (32
cycles), which push the last bins out, and then stops at phase 0. The next job's
first block may start its read at phase 13 of either flush frame, so the flush does
not delay it, and the flush count pauses while that block's points enter, so the two
never overlap. Each block's grid, pass, index and last flag are taken into one of
two slots at its read start and leave with its bins, so the grid switch at a
satellite boundary follows each block. Two slots are enough, since block *b* + 1's
read starts while only block *b*'s last bins are still in the path.

At 32 lanes each path reads its group in the same frames. A group then shifts 16
lanes into its macro, so ``blk_valid`` comes 19 cycles after the dump of partial sum
15 rather than 11.

Partial-sum order
~~~~~~~~~~~~~~~~~

P0 and P1 each hold two halves. Block *b* is written into half *b* mod 2 while the
FFT reads block *b* - 1 from the other. The order that matters is per word. Each
partial-sum word of block *b* must be read before block *b* + 2 writes it. The read
of a whole half is not always done by then, since at *L* = 15 the read of block *b*
runs to cycle 522 while block *b* + 2 writes its partial sum 0 from cycle 514.

The tightest word is P1 lane 7 point 0 (lane 15 of the path), read at cycle 492 + *L*
and written again at 521, so it is read 14 cycles ahead at the largest lag. P0's
tightest word, lane 7 point 0, is read 142 cycles ahead. The same margin holds at 32
lanes for lane 15 point 0 of either macro. Counted from the dump of partial sum 15,
the read start must come before the cycle in the last column:

.. list-table::
   :header-rows: 1

   * - LANES
     - ``blk_valid`` after the dump of partial sum 15
     - latest read start after that dump
     - read start needed before
   * - 16
     - 11
     - 26
     - 40
   * - 32
     - 19
     - 34
     - 48

The partial-sum banks assert the rule for every word in simulation (assertion
``word_order``). A word that was written and not yet read must not be written again.

Memories and address maps
-------------------------

All eight macros are ``sky130_sram_2kbyte_1rw1r_32x512_8``. Read data appears after
the falling edge, so ``acq_sram`` captures it in flops at the next rising edge: a
read issued in cycle *t* is seen in cycle *t* + 1.

.. list-table::
   :header-rows: 1

   * - macro
     - port 0
     - port 1
     - address
   * - S0, S1
     - capture writes, search reads
     - unused
     - word *w* at ``w mod 512`` of S\ ``w/512``
   * - P0, P1
     - lane dumps
     - FFT reads, selected for the macro's own lanes
     - ``{half, lane[3:0], s[3:0]}`` with the lane in its group, data ``{Q[15:0],
       I[15:0]}``; half = block number mod 2, counted over the whole run
   * - G0 to G3
     - energy writes with the byte mask, selected by the lane's group
     - energy reads, selected by the lane's group, and peak reads
     - local hypothesis ``hl = (LANES/2) p + lane`` (0 to 63) and index *k*: word
       ``{hl[5:0], k[2:0]}``, bits [15:0] for k < 8 and [31:16] for k >= 8

Unit interfaces
---------------

The units meet at these signals, all in acq_clk. A pulse is one cycle high.

Capture to snapshot and sequencer: ``cap_start`` (pulse from the sequencer),
``cap_active``, ``cap_done`` and ``cap_abort`` (pulses), ``smp_ready`` (the sample
domain is out of reset), ``cap_tag[35:0]``, and the write stream ``snap_wr_en``,
``snap_wr_addr[9:0]``, ``snap_wr_data[31:0]``.

Job FIFO to sequencer: ``job_valid`` (not empty, show-ahead), ``job_data[63:0]``
(``{JOB_FREQ, JOB_CTRL}``), ``job_pop``.

Sequencer and correlator to the FFT, energy and peak units: ``blk_valid`` (pulse,
a block of partial sums is complete in P0 and P1), ``blk_half``, ``blk_pass[1:0]``,
``blk_index[1:0]``, ``blk_grid``, ``blk_last`` (block 3 of the last pass), and the
job descriptor ``desc_valid`` (pulse, in job order, before the job's first block),
``desc_grid``, ``desc_tag[7:0]``, ``desc_prn[5:0]``, ``desc_window[10:0]``,
``desc_scale[4:0]``, ``desc_invalid``, ``desc_snap_seq``. The FFT reads P0 and P1
through ``psum_rd_en[1:0]`` (the port-1 select of each macro) and
``psum_rd_addr[8:0]``, starting 0 to 15 cycles after ``blk_valid`` at one word a
cycle. Back to the sequencer: ``grid_free[1:0]``.

Report port to sequencer: ``rpt_taken`` (``rpt_valid`` and ``rpt_ready``), which
counts a search as done.

Sequencer to the host mirror: ``job_pop`` (counted as a job taken, even when a
clear of the FIFO's read side cuts the pop), ``snap_valid``, ``capturing``,
``snap_seq``, ``done_count[5:0]``, ``tag[35:0]``. At most 17 jobs are owed at a
time: 8 in the job FIFO, a capture in the sequencer, and 4 descriptors and 4
reports in the peak unit. A job write waits at least 3 hclk plus 2 acq_clk cycles
for its acknowledgement, so fewer than 8 complete while the mirror ages (at most 10
hclk plus 5 acq_clk cycles), and the 6-bit counts of the host interface never drift
64 apart.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - uncertainty setup / hold
   * - acq_clk
     - ``acq_clk``
     - 12.715 ns
     - 0.38 / 0.05 ns
   * - hclk
     - ``hclk``
     - 19.230 ns
     - 0.6 / 0.05 ns
   * - smp_clk
     - ``smp_clk``
     - 61.094 ns
     - 1.5 / 0.05 ns
   * - scan_clk, scan_hclk, scan_smp_clk (mode shift)
     - ``acq_clk``, ``hclk``, ``smp_clk``
     - 40 ns
     - 1.5 / 0.05 ns

The three functional clocks are asynchronous to each other. Every crossing goes
through ``acq_sync`` (status toggles, the mirror handshake), ``acq_async_fifo`` (job
FIFO, sample FIFO, Gray pointers through three stages) or ``acq_reset_sync``
(another domain's reset as a two-stage synchronous clear). FIFO words and the
mirrored status are held stable while the synchronised pointer or toggle that
qualifies them crosses. The interface document gives what each reset does and its
minimum length.

Clock gates (``acq_clock_gate``, the kit's ``sdlclkp``) sit on every register bank
with a natural idle time: the lane clusters, the dump shifters, the wipe-off and
code registers, the FFT paths, the energy pipeline, the peak unit and its report
slots, and the snapshot port. ``scan_en`` drives each gate's test enable.

In mode ``func`` ``test_mode`` and ``scan_en`` are 0. In mode ``shift`` both are 1,
the resets are held high, and the tester's 25 MHz clock drives all three clock
ports. The shift constraints name it once at each port (one waveform, no clock
groups), so paths between the trees are timed as on one clock while each port's
budget counts from its own tree. ``test_mode`` forces every reset flag from another domain to "not in reset",
so the synchroniser chains shift like other flops. Full scan uses eight chains,
``scan_in[k]`` to ``scan_out[k]``: chains 0 to 5 hold the acq_clk flops, chain 6 the
hclk flops and chain 7 the smp_clk flops. Each chain stays inside one clock domain
and is stitched by location after placement, and no chain ends on a synchroniser's
first stage.

Size
----

The first synthesis of the full RTL counted the cells at both lane counts, with the
flow's delay-driven mapping (run record: first synthesis):

.. list-table::
   :header-rows: 1

   * - LANES
     - synthesised cells
     - standard-cell area
   * - 32
     - 59,391
     - 0.42 mm2
   * - 16
     - 47,807
     - 0.345 mm2

Both lie above the planned 38,000 placed instances, and 16 lanes come nearest, so
LANES is 16. A satellite then takes 8 passes of 1,024 cycles, 8,193 cycles back to
back, which is 4,097 cycles normalised to 32 lanes, within the 4,200 target. The FFT
paths (two 18 x 13 complex twiddle products at full width) and the energy unit
(four 21-bit squares) take most of the excess over the plan's budget. ABC's area
mapping gives 35,500 cells at 16 lanes, but its ripple adders miss the clock by 2.4
to 3.7 ns at placement (run record: synthesis mapping), so the flow keeps the
delay-driven mapping.

Release 1.1 keeps one FFT path and one squaring pipeline at 16 lanes (see FFT and
energy units). The same script then gives these counts, without the eight macros,
which the synthesis report counts as cells too (36,082 cells at 16 lanes):

.. list-table::
   :header-rows: 1

   * - LANES
     - synthesised standard cells
     - standard-cell area
   * - 16
     - 36,074
     - 275,632 um2
   * - 32
     - 58,093
     - 419,151 um2

At 16 lanes that is 24% fewer cells and 20% less area than release 1.0's 47,725
cells and 344,839 um2.

The locked bench's workload run measures ``FIGURE satellite_cycles 8196`` for
release 1.1 at 16 lanes (release 1.0: 8,193), which is 4,098 cycles normalised to 32
lanes, within the 4,200 target. The figure is the mean of the four gaps between the
run's five reports. ``blk_valid`` of each job's last block still comes every 8,193
cycles, but the FFT starts its reads on its 16-cycle frames, so the read lag after
``blk_valid`` falls by one cycle a satellite and wraps once in 16 satellites (see
Block schedule at 16 lanes). The gaps were 8,208, 8,192, 8,192 and 8,192 cycles, the
first carrying the 15-cycle step of the wrap. Over 16 satellites the mean returns to
8,193.

Floorplan
---------

The outline follows from a starting utilisation of 46%, defined as the synthesised
standard-cell area plus the macro area over the core area. The frozen RTL synthesises
to 47,725 standard cells with 344,839 um2 of area, and the eight macros (683.1 x
416.54 um each) add 2,276,308 um2, so the core needs 5.70 mm2. At 3:2 with the long
edge north that gives a core of 2,923.76 x 1,950.24 um after snapping to rows and
sites (45.97%), and a die of 2,934.80 x 1,961.12 um. This outline is fixed from the
RTL freeze on (see below), and the flow takes the core size from ``FROZEN_CORE``.

Release 1.1 keeps this die and core, which the chip's floorplan holds. Its synthesis
(275,632 um2 of standard cells) fills the core to 44.75% at the floorplan. An outline
derived again at 46% would have a core 2,884.7 um wide, narrower than the 2,890 um
that a row of macros needs (below). The floorplan check in CI and the outline check
of ``make signoff`` therefore compare the die and core with the frozen figures and
only report the utilisation.

The macros stand in two rows of four, columns west to east in data-flow order, and
every macro turns its read face (port 1 data, or port 0 data for the snapshot banks)
toward the channel between the rows.

.. list-table::
   :header-rows: 1

   * - column
     - upper row
     - lower row
     - logic in the channel
   * - c0
     - S0, MY
     - S1, R180
     - capture, wipe-off, code
   * - c1
     - P0, MX
     - P1, R0
     - lane groups 0 (upper) and 1 (lower)
   * - c2
     - G0, MX
     - G1, R0
     - FFT, energy
   * - c3
     - G2, MX
     - G3, R0
     - energy, peak search

Across the core a row needs 10 um west of the snapshot macros (their unused port-1
face carries only tie-offs), 2,732.4 um of macros, at least 40 um in each of the
three gaps and 20 um at the east edge, so at least 2,890 um. The 2,923.76 um core
leaves 181.36 um beside the macros, which gives three gaps of 53.34 um and an east
margin of 21.34 um. Each gap carries about 56 routes (one macro's far-face write data
and port-0 control, the other's port-1 control), which take 26 um of met2 at its
0.46 um pitch, so the gaps have margin for met4 straps and buffers.

From south to north the core holds a band of 82.52 um for the scan pins and the write
routes to the lower row's far faces, the lower row (416.54 um), the channel (701.26
um), the upper row, and a north band of 333.38 um with the AHB interface, sequencer,
system time and report FIFO under their pins. Each macro's top edge lies 0.8 um above
a multiple of 6.9 um, which suits the router's tracks over the macro pins, and the
gaps carry soft placement blockages at their mouths.

The north edge holds, west to east, the system-time group, ``acq_clk`` and
``acq_rst_n``, the AHB group with ``hclk`` and ``hresetn``, and the report group, in
the order of ``flow/pin_order.txt``. The sample port sits on the west edge and the
scan port on the south edge. Signals route on met1 to met4, and li1 stays inside the
cells, because the SRAM view has no li1 blockage over the macro. The power grid
has met1 rails, met4 straps at 27.14 um and met5 straps at 27.2 um, with met5 over
the macros joined to their met4 supply strips, and the block's supply pins are the
met5 straps.

RTL freeze
----------

The RTL of release 1.0 is frozen at commit ``884cb0a``. Its last changes came from
the first sign-off runs: the job start reads a registered FIFO head and job words are
stored before their checks (setup), and the register arrays that synthesis took for
memories are packed (the rtl proof). The frozen netlist has 47,725 standard cells with
344,839 um2 of area, and the outline above is fixed with it. A later RTL change needs
a reason from a report, a review or a failing test, and leaves the outline as it is.

The RTL of release 1.1 is frozen at commit ``9fe66c9``. Its one change takes the
second FFT path and the second squaring pipeline out at 16 lanes, for the cell count
above the plan's budget (see Size), with the fixes of findings R11-1 to R11-4
(Cayambe-ACQ design review, section Release 1.1). Its first synthesis has 36,074
standard cells with 275,632 um2 of area at 16 lanes, and the outline stays as frozen
at ``884cb0a``.
