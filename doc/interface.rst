Cayambe-ACQ interface
=====================

The engine has three clock domains and five port groups. The host programs it over
AHB-Lite, the modem's searcher keeps its system-time counter, the GPS front end
streams samples into it, and results leave on the peak-report port. This document
gives what is seen at each port and register. The numbers that verification needs
are stated here once.

Ports
-----

Every port is a plain input or output with no tri-state. Inputs are sampled and
outputs launched on the rising edge of the clock in the last column.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``acq_clk``
     - in
     - 1
     -
     - engine clock, 78.6432 MHz
   * - ``acq_rst_n``
     - in
     - 1
     - acq_clk
     - engine reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 52 MHz
   * - ``hresetn``
     - in
     - 1
     - hclk
     - AHB reset, active low
   * - ``smp_clk``
     - in
     - 1
     -
     - front-end sample clock, 16.368 MHz
   * - ``smp_rst_n``
     - in
     - 1
     - smp_clk
     - sample-domain reset, active low
   * - ``ahb_hsel`` ... ``ahb_hready``
     - in
     - 80
     - hclk
     - AHB-Lite subordinate inputs (``haddr[31:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hmastlock``, ``hready``,
       ``hwdata[31:0]``)
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - transfer done
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - 0 OKAY, 1 ERROR
   * - ``st_valid``
     - in
     - 1
     - acq_clk
     - load the system-time counter
   * - ``st_time``
     - in
     - 36
     - acq_clk
     - system time in acq_clk cycles (1/64 chip)
   * - ``rpt_valid``
     - out
     - 1
     - acq_clk
     - a report is offered
   * - ``rpt_ready``
     - in
     - 1
     - acq_clk
     - the report is taken when both are high
   * - ``rpt_data``
     - out
     - 64
     - acq_clk
     - report word
   * - ``fe_i``, ``fe_q``
     - in
     - 2 + 2
     - smp_clk
     - raw samples, sign in bit 1, magnitude in bit 0
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan shift and capture, bypasses the reset synchronisers
   * - ``scan_en``
     - in
     - 1
     - scan clock
     - 1 to shift the chains
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 + 8
     - scan clock
     - chain ends, one chain per index

In functional mode ``test_mode`` and ``scan_en`` are 0. ``hburst``, ``hprot`` and
``hmastlock`` carry no information for this subordinate and are not used. Each beat
of a burst is handled as a single transfer.

Sample coding
-------------

A two-bit sample (raw at the port, or requantised in the snapshot) is sign and
magnitude. Its value is ``(sign ? -1 : +1) * (mag ? 3 : 1)``, so 2'b00 is +1, 2'b01
is +3, 2'b10 is -1 and 2'b11 is -3. A four-bit complex sample holds I in bits [1:0]
and Q in bits [3:2]. A snapshot word holds eight samples, sample 0 in bits [3:0]
and sample 7 in bits [31:28].

Register map
------------

The block decodes ``haddr[11:0]`` and ignores the upper bits, since the fabric
decodes ``ahb_hsel``. Every register is 32 bits wide and lives in the hclk domain.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x00
     - ID
     - R
     - 0xCA7A0110 at 16 lanes, 0xCA7A0120 at 32
     - [31:16] 0xCA7A, [15:8] version 0x01, [7:0] LANES (0x10 at 16 lanes, 0x20 at 32)
   * - 0x04
     - STATUS
     - R
     - see below
     - engine and snapshot status
   * - 0x08
     - JOB_FREQ
     - RW
     - 0
     - carrier frequency word of the next job
   * - 0x0C
     - JOB_CTRL
     - RW
     - 0
     - a write pushes one job (below); a read returns the last value pushed with OKAY
   * - 0x10
     - TAG_LO
     - R
     - 0
     - bits [31:0] of the tag of the last capture that started; it names the snapshot
       while SNAP_VALID is 1
   * - 0x14
     - TAG_HI
     - R
     - 0
     - [3:0] bits [35:32] of the same tag, other bits 0

STATUS bits, all read-only. Fields marked *mirrored* come from the acq domain and
are at most 10 hclk plus 5 acq_clk cycles old (14 hclk cycles at the nominal rates),
as are TAG_LO and TAG_HI. All mirrored fields of one read are one copy, taken in one
acq_clk cycle. The bounds in clock cycles in this document allow one cycle of
synchroniser uncertainty at each crossing.

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - BUSY
     - a job is queued or running, or a report of a pushed job has not yet left the
       report port; exact from the hclk side (see Busy below)
   * - 1
     - SNAP_VALID
     - mirrored: the snapshot holds a complete capture
   * - 2
     - CAPTURING
     - mirrored: a capture is writing the snapshot
   * - 3
     - ACQ_RESET
     - the acq domain is in reset, as seen through the hclk synchroniser (see Resets)
   * - 4
     - SMP_RESET
     - the sample domain is in reset, as seen through the hclk synchroniser (see Resets)
   * - 5
     - FULL
     - the job FIFO holds 8 jobs
   * - 11:8
     - COUNT
     - jobs in the FIFO as seen from the hclk side, 0 to 8
   * - 12
     - SNAP_SEQ
     - mirrored: toggles at each completed capture; reports carry the same bit
   * - 31:13, 7:6
     -
     - 0

Transfers
---------

Only word transfers are supported. A transfer with ``htrans`` NONSEQ or SEQ, ``hsel``
and ``hready`` high is accepted in its address phase. It gets the ERROR response
(two cycles, ``hresp`` high in both, ``hreadyout`` low in the first) when

* ``hsize`` is not 3'b010, or ``haddr[1:0]`` is not 0,
* the offset is not in the map above, or a read-only register is written,
* a job write finds the FIFO full, or the acq domain in reset (STATUS.ACQ_RESET), or
  the acq domain enters reset before it acknowledges the job,
* a search job has a window start above 2045 or a PRN outside 1 to 32.

A failed write changes nothing. Reads of every register, JOB_CTRL included, and writes
of every register but JOB_CTRL take no wait states. A job write holds ``hreadyout`` low
until the acq domain has the job in its FIFO and then completes with OKAY. That takes
at most 6 hclk plus 5 acq_clk cycles of wait states (10 at the nominal rates). A job
write that the check refuses (FIFO full, acq domain in reset, invalid search) gets its
ERROR response after one wait state. One that is waiting when the acq domain enters
reset gets it within the same bound as an OKAY. A job write whose address phase is in
the first hclk cycle after ``hresetn`` rises takes one wait state more, because its
check waits until the hclk side has sampled ``acq_rst_n``. IDLE and BUSY transfers get
a zero-wait OKAY.

Jobs
----

A job is the pair JOB_FREQ, JOB_CTRL and is pushed by the write of JOB_CTRL. The job
FIFO is 8 deep and crosses from hclk to acq_clk. Jobs run strictly in push order.

.. list-table::
   :header-rows: 1

   * - JOB_CTRL bits
     - field
     - search (COMMAND 0)
     - capture (COMMAND 1)
   * - 10:0
     - WINDOW
     - code-phase window start in half-chips, 0 to 2045
     - ignored
   * - 11
     - COMMAND
     - 0
     - 1
   * - 17:12
     - PRN
     - satellite, 1 to 32
     - ignored
   * - 22:18
     - SCALE
     - energy right shift, 0 to 31
     - requantiser threshold, 0 to 31
   * - 23
     - reserved
     - ignored
     - ignored
   * - 31:24
     - TAG
     - returned in the report
     - ignored

A **capture** starts when every earlier job has finished reading the snapshot, and
every later job waits until the capture has completed or aborted. It clears
SNAP_VALID at its start, writes 1,023 words, sets SNAP_VALID and toggles SNAP_SEQ at
its end. It produces no report. If the sample domain is in reset when the capture
is due, it waits until that reset ends. When ``smp_rst_n`` falls between a capture's
job write and word 0's first raw sample, the capture either aborts or waits and
then runs. SNAP_VALID and SNAP_SEQ tell which: an abort leaves SNAP_VALID at 0 and
SNAP_SEQ unchanged.

A capture starts (SNAP_VALID falls in the acq domain) at most 1 acq_clk cycle after
the jobs before it have finished reading the snapshot, or 1 hclk plus 6 acq_clk
cycles after the end of its JOB_CTRL write's address phase if that is later (one
hclk cycle more for the write just after ``hresetn``, as in Transfers). Word
0's first raw sample follows within 1 acq_clk plus 5 smp_clk cycles. SNAP_VALID
rises in the acq domain within 2 smp_clk plus 6 acq_clk cycles after the last raw
sample. STATUS shows both changes once they are mirrored.

A **search** correlates the snapshot against the 128 hypotheses from WINDOW, with
the carrier word JOB_FREQ, and produces exactly one report. A search that starts
while SNAP_VALID is 0 reads nothing and reports with the INVALID bit set and every
other field but TAG, PRN and SNAP_SEQ zero. With no job before it and room in the
report FIFO, that report is offered within 1 hclk plus 9 acq_clk cycles after the
end of its JOB_CTRL write's address phase (one hclk cycle more just after
``hresetn``), often before the write's OKAY.

Report word
-----------

One report leaves for each search job, in job order, on ``rpt_valid``/``rpt_ready``.
``rpt_data`` is stable while ``rpt_valid`` is high and not yet taken. A 4-entry
report FIFO sits in front of the port, and when it is full the engine stalls and
never drops a report.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - content
   * - 15:0
     - PEAK
     - energy of the strongest grid cell
   * - 31:16
     - SECOND
     - energy of the strongest cell outside the peak's neighbourhood
   * - 42:32
     - PHASE
     - code phase of the peak in half-chips, (WINDOW + hypothesis) mod 2046
   * - 46:43
     - BIN
     - Doppler bin of the peak, two's complement, -8 to +7
   * - 47
     - SATURATED
     - some energy or grid-cell sum of this job exceeded 65,535 (and was clipped to it)
   * - 48
     - INVALID
     - the snapshot was not valid when the search started
   * - 49
     - SNAP_SEQ
     - STATUS.SNAP_SEQ of the snapshot that was searched
   * - 55:50
     - PRN
     - the job's PRN
   * - 63:56
     - TAG
     - the job's TAG

The neighbourhood of the peak at hypothesis *hp* and bin *kp* is every cell with
``|h - hp| <= 1`` and a bin distance ``min((k - kp) mod 16, (kp - k) mod 16) <= 1``.
Hypothesis distance does not wrap at the window's edges, while bins +7 and -8 are
neighbours. Among equal energies the cell with the lower key ``16 * h + k`` wins,
where *k* is the FFT index 0 to 15 (bin *k* for k < 8, bin *k* - 16 above).

Busy
----

The hclk side counts accepted job writes. The acq domain counts finished jobs (a
search when its report is taken at the port, a capture when it completes or aborts)
and the count is mirrored into hclk. BUSY is 1 whenever the two differ, so a host
that polls BUSY after its last job write never sees a false idle.

After ``hresetn`` the hclk side counts from zero, and the jobs that the acq domain
had already taken from the job FIFO stay owed until they finish. Until the first
mirror after the release arrives, at most 5 hclk plus 4 acq_clk cycles after
``hresetn`` rises (8 hclk cycles at the nominal rates), BUSY reads 1 and SNAP_VALID,
CAPTURING, SNAP_SEQ, TAG_LO and TAG_HI read 0. A job whose JOB_CTRL write was cut by
``hresetn`` holds BUSY at 1 until it finishes if the acq domain took it before the
reset arrived there, and is otherwise lost with the queued jobs and never sets BUSY.

System time and the time tag
----------------------------

The system-time counter counts acq_clk cycles (36 bits, wrapping). When ``st_valid``
is high at an edge, the counter takes ``st_time`` at that edge and counts on from it,
so one cycle later it reads ``st_time + 1``.

The time tag of a snapshot is the value that the counter takes at the first
acq_clk edge at or after the smp_clk edge that samples the first raw sample of
word 0 (the value it then holds for one cycle). The tag may be
late by at most one count (it lies in [true, true + 1]); this is the tolerance of
the crossing. Word 0's first raw sample is taken at the first smp_clk edge on which
the capture has started.

Capture
-------

The integrator adds eight raw samples (I and Q apart, values -24 to +24), and
requantises the sum *s* to a two-bit sample with sign ``s < 0`` and magnitude
``|s| >= SCALE``. Eight requantised samples form a word. A capture takes 65,472
smp_clk cycles (4 ms at the nominal rate). acq_clk must be at least as fast as
smp_clk / 8, and hclk at least as fast as 5/8 of acq_clk (49.152 MHz at the nominal
acq_clk).

Resets
------

Each reset is asserted asynchronously and must be released synchronously to its own
clock. Every reset must be held low for at least **489 ns and at least 8 cycles of
each of the three clocks**, with all three clocks running, which covers the
three-stage synchronisers of the other domains and their clear. Resets may overlap
in any way.

.. list-table::
   :header-rows: 1

   * - reset alone
     - what it does
   * - ``acq_rst_n``
     - Clears the acq domain: queued and running jobs, the report FIFO
       (``rpt_valid`` falls at once), the snapshot's valid flag, SNAP_SEQ, a running
       capture, the time tag and system time (to 0). In the hclk domain it empties
       the job FIFO's write side and sets STATUS.ACQ_RESET, so job writes get ERROR.
       In the sample domain it stops the integrator. ``st_valid`` is ignored while it
       is low.
   * - ``hresetn``
     - Clears the AHB interface and JOB_FREQ, JOB_CTRL and the job FIFO's write side.
       In the acq domain it empties the job FIFO's read side, so queued jobs are
       lost. The running job goes on and delivers its report.
   * - ``smp_rst_n``
     - Clears the sample domain. A running capture aborts, SNAP_VALID stays 0 and
       the capture counts as finished. STATUS.SMP_RESET is 1. A later capture waits
       until the reset ends (Jobs gives the case of a capture that is starting).
       Searches are not affected.

After each reset ends, the port behind it takes part in the first cycle: an AHB
transfer in the first hclk cycle after ``hresetn`` rises is handled normally, and
``st_valid`` in the first acq_clk cycle after ``acq_rst_n`` rises loads the counter.
A job write whose check finds STATUS.ACQ_RESET still at 1 gets ERROR and can be
retried. The sample port has no handshake and is read from the first smp_clk edge
after ``smp_rst_n`` rises.

STATUS.ACQ_RESET follows ``acq_rst_n`` through two hclk stages. It reads 1 from at
most 3 hclk cycles after ``acq_rst_n`` falls, and 0 from at most 3 hclk cycles after
it rises. SMP_RESET follows ``smp_rst_n`` in the same way. In the first two hclk
cycles after ``hresetn`` rises both read 1, because their synchronisers have not
yet sampled the other resets.

Order where requests meet
-------------------------

* A job write and a reset of the acq domain: the write gets OKAY only if the acq
  domain took the job before the reset reached the hclk side. Otherwise it gets
  ERROR and the job never runs. This holds for a write just after ``hresetn`` too,
  since its check waits until the hclk side has sampled ``acq_rst_n``.
* A capture and searches: they never overlap (Jobs above).
* Energy read-modify-write and peak search use different grids. Port 0 never writes
  the address that port 1 reads in the same cycle, and every simulation asserts it.
* ``st_valid`` during a capture's start: the tag is taken from the counter as it
  stands, loaded or not.
