Cayambe-ACQ design review
=========================

The plan was reviewed against the requirements before design work started, and a
second set of cases was raised later against the plan and the requirements. Each
finding below has a failing case, the change that answers it, and the bench run or
flow run that shows it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - At 32 lanes a pass has 63 partial sums of 16 words and one of 15. Without an
       idle cycle, sum 62 is still being written when sum 63 dumps, so lane 15 of
       each group (hypotheses 32p + 15 and 32p + 31) loses block 3, point 14.
     - A pass is 1,024 cycles with one zero word after word 1,022, so every sum dumps
       on the same 16-cycle cadence.
     - ``test=edges``: true phases on the last lane of each group (hypotheses 16p + 7
       and 16p + 15 at 16 lanes), reports equal to the model's. ``test=workload``:
       satellite_cycles at most 4,200 normalised to 32 lanes.
   * - DR-2
     - medium
     - A single scan drops a cell from the second-peak race once a later cell becomes
       the peak (energies 600, 5,200, 5,400, 600 at hypotheses 39 to 42 over a noise
       of 400 give 400, not 600).
     - Two scans of the finished grid: the peak first, then the best cell outside its
       neighbourhood.
     - ``test=edges``: a phase a quarter chip between hypotheses, second peak equal to
       the model's.
   * - DR-3
     - medium
     - A grid sum held in a register belongs to a later satellite by the time a queued
       report is read.
     - No shared state in the report: each word carries tag, PRN, phase, bin, peak,
       second peak and flags.
     - ``test=backpressure``: ``rpt_ready`` low until the report FIFO is full and the
       engine stalls, every report matched to its job.
   * - DR-4
     - high
     - In shift mode one 25 MHz clock reaches the three trees, whose insertion delays
       differ, so every functional crossing becomes a same-clock path with an
       unrepaired hold check at ff.
     - Chains stay inside one domain. The shift constraints put
       ``set_false_path -hold`` on exactly the crossing endpoints, each with its reason
       (``scan_en`` selects the scan input), and keep their setup bounded.
     - Sign-off timing in mode shift at ff and ss, and the scan shift simulation through
       every chain.
   * - DR-5
     - medium
     - A reset of one domain alone leaves a toggle or handshake half done on the other
       side, so the acq side sees a capture that was never written, or a sample reset
       splices two captures under one tag.
     - Either domain's reset, held for the minimum length, clears both sides of every
       crossing between them.
       Captures travel in the job FIFO, and a sample-domain reset aborts a capture and
       leaves the snapshot invalid.
     - ``test=reset_hclk``, ``test=reset_acq``, ``test=reset_smp``: each reset alone
       after an odd and an even number of jobs, in mid-capture, mid-search and
       mid-report.
   * - DR-6
     - medium
     - A reset released through a two-flop synchroniser in its own domain holds the
       AHB registers in reset at the first address phase, which completes with OKAY
       and is lost. ``st_valid`` is dropped the same way.
     - Each reset is released synchronously by the system and drives its own domain
       directly, with recovery and removal timed. It is synchronised only into the
       other domains. A job write in the first hclk cycle after ``hresetn`` takes one
       more wait state, while the flag of ``acq_rst_n`` samples it.
     - The three reset runs: an AHB transfer, an ``st_valid`` load and a sample in the
       first cycle after each reset ends.
   * - DR-7
     - medium
     - ``acq_rst_n`` asserted in the data phase of a job write is seen in hclk two
       cycles later, so the write completes with OKAY while the logic behind it is in
       reset.
     - A job write completes only on the acq domain's acknowledgement (wait states),
       with ERROR if the acq reset flag rises first. The same flag flushes the FIFO's
       write side. After ``hresetn`` the check waits until the flag has sampled
       ``acq_rst_n``, so a refused write never leaves a job.
     - ``test=reset_acq``: ``acq_rst_n`` asserted in each hclk cycle of a job write.
       ``test=reset_all``: a job write in the first hclk cycle after ``hresetn``, with
       ``acq_rst_n`` released in each half acq_clk cycle over the next five.
   * - DR-8
     - high
     - Four macros (2,732.4 um) with 55 to 60 um gaps do not fit a core that is 2,915
       um wide, and the plan's check assumed 40 um gaps.
     - The snapshot macros turn their unused face to the west edge (10 um margin).
       Gaps are sized by their routes, at least 40 um, with 20 um at the east edge, so
       a row needs a core of 2,890 um. A narrower core needs a new floorplan.
     - First synthesis area and the derived outline in the run records. The floorplan
       check in CI (gaps, margins, orientation).
   * - DR-9
     - high
     - The ECO may change 5% of instances, and hold repair with the soon-banned delay
       cells alone could use more than that.
     - The frozen design is closed on the installed kit with its soon-banned instances
       (a2111, o2111, dlymetal6s, clkbuf_1, clkinv_1) under 2% of instances.
     - The banned-cell count in every closure run record, and the ECO's frozen figures.
   * - R2-1
     - high
     - Only ``hresetn`` falls while the job FIFO is empty at pointer 3. An asynchronous
       clear of the acq side changes the empty flag inside the setup window of live
       sequencer flops. A synchronised clear can arrive a cycle after the reset write
       pointer, so a stale job is popped.
     - The other domain's reset enters as a synchronous clear (assertion and release
       synchronised, two stages), and pointers and toggles cross through three stages,
       so the clear always comes first. Until the two stages have sampled the other
       reset after the domain's own reset, STATUS reads the flag as in reset and a job
       write's check waits. The minimum reset length (489 ns and 8 cycles of each
       clock) covers both.
     - ``test=reset_hclk`` and ``test=reset_all``: resets in each cycle of a transfer
       between clocks, with no job appearing that was not written.
   * - R2-2
     - high
     - A capture command written while searches are queued overwrites the snapshot
       under them, or the same job searches two snapshots.
     - Capture is a job in the same FIFO. It starts when every earlier job has
       finished reading the snapshot, and later jobs wait for it. Reports carry the
       snapshot's sequence bit.
     - ``test=ordering``: searches before the capture report on the old snapshot,
       those after it on the new one.
   * - R2-3
     - high
     - The time tag can be read as the instant word 0 leaves the FIFO, 8 half-chips
       after its first raw sample, which shifts every code phase by 4 chips.
     - The tag is system time at the smp_clk edge that samples word 0's first raw
       sample, corrected for the capture's fixed latency, within one count.
     - Every bench capture finds its start offset from the tag, and the reports match
       the model only at that offset.
   * - R2-4
     - medium
     - A satellite midway between bins +7 and -8 appears in both, and a neighbourhood
       that does not wrap returns it again as the second peak.
     - Bin distance is taken modulo 16, and hypothesis distance does not wrap.
     - ``test=edges``: a residual Doppler midway between bins +7 and -8, second peak
       equal to the model's.

Release 1.1
-----------

Release 1.1 keeps one FFT path and one squaring pipeline at 16 lanes (Cayambe-ACQ
specification, sections FFT and energy units, Block schedule at 16 lanes and
Partial-sum order). The cases below were raised against that change. Rows whose figures come from the
release 1.1 runs name the release 1.1 run record.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R11-1
     - high
     - With one port-0 select shared by the two macros of a grid, the write of lane
       8 + *m* also writes G0 at the word of lane *m* and clobbers the cell that lane
       *m* wrote at block 0.
     - One port-0 select for each macro, and one energy port-1 read select for each
       macro, both chosen by the lane's group.
     - ``test=edges`` and ``test=workload`` of the locked bench at RTL and at gate
       level, reports equal to the model's. ``test=edges`` has true phases on lanes 7
       and 15, whose cells share a word in G0 and G1.
   * - R11-2
     - high
     - The release 1.1 synthesis fills the frozen core to 44.75%, more than one point
       under 46%, so the floorplan check in CI and the outline check in ``make
       signoff`` would fail on the correct die. An outline derived again at 46% would
       be 2,884.7 um wide, under the 2,890 um of the macro row, and the chip's
       floorplan holds the release 1.0 outline.
     - The die and core stay at the figures of the ``884cb0a`` freeze (die 2,934.80 x
       1,961.12 um, core 2,923.76 x 1,950.24 um). Both checks compare them and report
       the utilisation.
     - The floorplan check in CI and the outline check in ``make signoff``, each seen
       to fail once on a wrong die (the release 1.1 run record).
   * - R11-3
     - high
     - One saturating adder behind a G0/G1 select puts a select and a wire across the
       channel on the worst path, from the grid read data to the energy write
       register, which had +0.328 ns at ss on release 1.0's frozen level.
     - One adder for each lane group, beside its macros' read capture flops, both fed
       by the one scaled energy. SATURATED takes the clip of the adder that writes.
     - The placed and routed slack of the paths from the grid read data to the energy
       write registers at ss, on both levels (the release 1.1 run record).
   * - R11-4
     - medium
     - A rule per half (block *b* + 2 writes a half only after the read of block *b*
       from it has ended) fires from the second satellite on. Back to back the read
       lags ``blk_valid`` by up to 15 cycles and runs up to 9 cycles into block
       *b* + 2's writes.
     - A rule per word. Each partial-sum word of block *b* is read before block
       *b* + 2 writes it. The tightest word, P1 lane 7 point 0, is read 14 cycles
       ahead.
     - The ``word_order`` assertion in the partial-sum banks, seen to fire on a
       delayed read by ``tests/psum_word_order.py``, and ``test=workload`` of the
       locked bench.
