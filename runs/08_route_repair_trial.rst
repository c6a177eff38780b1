Route repair on run 07's routed database, trial
===============================================

Run 07 left the acq_clk port registers 0.546 ns from the mean at ss, 65 slew misses and four
SRAM read outputs over their load limit. All three are wrong only after routing, so commit
``8e348af`` added a stage between routing and finish that works on extracted parasitics:
extraction in a session of its own, then the port-register clock balance, repair of slew,
load and hold, and an incremental route. Before building a new placement through it, the
stage ran at ``0719051`` on a copy of run 07's ``route.odb`` (four threads).

The first lines of the stage read the same slack as signoff's run 07 (setup +0.271 ns at ss,
hold +0.040 ns at ff), so the extraction and the constraints agree with sign-off.

Diagnosis of the port skew
--------------------------

Per leaf buffer, the arrivals of the clock-tree stage (placement estimates) were set against
the extracted ones. The gated subtrees came out about 0.19 ns earlier relative to the mean,
and the leaves of the register tree up to 0.44 ns later. The latest leaves all hung on the
level-3 nets of the register tree (fanout about 20, 1,150 um across), and each had
received two or three balance buffers, since on estimates they had been early. An estimate
after global routing cut the error from 0.18 to 0.13 ns (standard deviation), which is still
a quarter of the limit, so the balance is now corrected on extracted parasitics.

What the round did
------------------

- 37 balance buffers taken out of late port-register groups, none put in;
- repair_design: 158 slew, 5 load and 2 fanout misses, 146 cells resized and 9 buffers;
- 3 hold buffers at ff;
- 72 decap cells beside and2_0 or conb_1 swapped for plain filler.

The incremental detailed route stopped once with DRT-1231 on
``backend.u_fft.valid_line[8]_reg/RESET_B``, a net that the round had not touched. The stage
took that net's wire out and routed again. The router then began with 5,479 violations and
ended after 64 iterations (1,188 s) with 1,642 violations, 1,352 of them met1 shorts between
new nets and the wires that had been kept (clock leaf nets among them).

Fix
---

Commit ``5426c9f`` routes every signal net again on its guides after the round, as a
detailed route with the guides of the first global route and the new nets' incremental
guides. The trial was not repeated on run 07's database, and the new flow is judged by the
next whole run.
