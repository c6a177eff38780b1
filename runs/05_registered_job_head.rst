Registered job head and stored job words
========================================

The first sign-off run (run 04) missed setup by 1.86 ns at ss on 132 endpoints, all
of them one path shape::

    fail setup/func/ss_100C_1v60: -1.8624 ns, job_fifo.read_pointer[1]_reg/Q to backend.desc_window[3]_reg/D

The job FIFO reads show-ahead, so its read pointer selected the head entry through an
eight-way mux, the sequencer decoded the job kind from that entry, and the start
decision then enabled about 70 descriptor and frequency registers through three
levels of buffers. The hclk side had the same shape from ``ahb_hwdata`` through the
job checks into the enable of all 64 storage registers of one FIFO entry (-0.49 ns).

Fix (commit ``44ac50d``): the sequencer decides a start from registered copies of the
head's valid flag and job kind, and waits a second settle cycle after a pop, so the
copy has caught up with the pointer. The AHB side stores the write data in every
JOB_CHECK cycle and pushes only when the checks pass, so the checks on the write data
reach the FIFO pointer alone. A satellite still takes 8,193 cycles at 16 lanes, and
the bench passes 17 of 17 items. The same build ran the committed clock-tree and
routing stages (per-corner wire RC fitted to extraction) for the first time on this
placement, and synthesis left out the a2111 and o2111 cells.

``signoff run`` on the resulting database, every check but coverage, mutants and drc
(they ran separately or not at all)::

    PASS  crossings    8 of 8 items passed
    PASS  rtl          7 of 7 items passed
    FAIL  slack        39 of 46 items passed
        fail hold/shift/ss_100C_1v60: -2.1068 ns, job_fifo.storage[1][11]_reg/Q to search.seq.head_capture_reg/D
        fail taps: 703.8 um (at most 15), from FILLER_597_0 at (5.52, 1629.28) to a tap
        fail port_skew/func/ss_100C_1v60/acq_clk: 1.0429 ns (at most 0.5), search.psum.bank1.port1_read_data[0]_reg/CLK at 6.44, mean 5.397
        fail slew/func/tt_025C_1v80: 263.36 ps (at most 150), capture.snap_wr_data[27]_reg/CLK; 124 of 6539 pins over

.. list-table::
   :header-rows: 1

   * - figure (signoff, extracted)
     - run 04
     - run 05
   * - setup WNS, func ss
     - -1.862 ns
     - +0.434 ns
   * - recovery WNS, func ss
     - -0.699 ns
     - met
   * - hold WNS, func ss / tt / ff
     - -0.029 / -0.112 / -0.091 ns
     - +0.125 / +0.059 / +0.017 ns
   * - hold WNS, shift ss
     - -3.269 ns
     - -2.107 ns (one new crossing endpoint, see below)
   * - acq_clk port skew, ss
     - 0.561 ns
     - 1.043 ns
   * - placed cells / cell area
     - 51,074 / 429,015 um2
     - 54,945 / 467,092 um2
   * - routing violations / overflow
     - 0 / 0
     - 0 / 0

The shift-mode exceptions of review case DR-4 were written against run 04's netlist,
and the new ``search.seq.head_capture_reg`` was not among them. The shift-mode hold
miss is that endpoint alone; the exception list was then redrawn from this run's
crossing table. The acq_clk port skew counts every register with an asynchronous
reset (908), since ``acq_rst_n`` has a port budget, and the SRAM read-data registers
are clocked up to 1 ns after the tree's mean. Slew on ``test_mode`` (3.9 ns), the
taps and supply opens from decap beside the SRAM pin keep-outs, the SRAM's own GDS
and a few SRAM read outputs over 27.6 fF also stay open. The dump shifter's rtl
proof mismatch was a naming fault of memory inference, fixed in the RTL by packed
arrays (commit ``884cb0a``). This database was synthesised before that change, and
the rtl check above already read the packed RTL against it. DRC was not run on this
database.
