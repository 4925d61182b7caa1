=========================================================
r36, r36e, r37 and r37e: the build again, and the ECO
=========================================================

These runs build the base revision again with the committed flow and try the ECO stage
(``flow/eco.mk``, ``flow/scripts/eco.tcl``) with fewer and smaller changes. The RTL is that of
commit 8f875b2 in all of them.

r36: synthesis to global route with the committed grid
=======================================================

``make grt FLOW_CORES=8`` at commit 981332d, whose grid (M9 straps on the bump grid, commit
76ef119) differs from r33's above M7 only. Synthesis to global route took 53 minutes. The
global route is r33's: 1,488,778 um of wire and 647 hold buffers after its repair
(``[INFO GRT-0018] Total wirelength: 1488778 um``, ``[INFO RSZ-0032] Inserted 647 hold
buffers.``), so the grid change reaches no signal wire below M8. The detailed route was not
started before the machine stopped.

r36e: held wires over new cells
===============================

The ECO stage on a copy of r33's detailed route, at 6 threads, with one change to
``eco.tcl``: every net with a wire or via on M1 to M3 over a new or changed cell, or within
0.27 um of it, is routed again with the touched nets (``nets_over_cells``). It answers the 22
M2 shorts against held wires that r34e's eighth and ninth attempts left after iteration 4.
The repair was r34e's (35 repair buffers, 259 hold buffers, 379 new or changed cells), and
the rule added 4,764 nets, so 5,633 nets were routed and 72,776 held (1.48 million shapes).
The route counted 14,418 violations after iteration 0 (27 minutes), then 3,499, 2,711 and 397
after iterations 1 to 3, at 29 to 32 GB. The machine stopped in iteration 4, and nothing of
the run was kept: its database, logs and reports were lost with the machine.

r37: the whole build again
==========================

The machine was replaced and its build folder was empty, so ``make grt FLOW_CORES=8`` and
``make route FLOW_CORES=12`` rebuilt the base from commit 981332d. The CI run of the same
commit (``.ci/run`` from a clean clone, 4 flow threads, beside the global route) passed in
33 min 33 s.

Synthesis to global route took 69 minutes beside the CI run, with the same figures as r33 and r36: 1,488,778 um
and 647 hold buffers (947 endpoints below the 5 ps hold margin).

The pick flops
--------------

``u_miss.pick`` is the endpoint that r34e's repair left failing (-8.7 ps on estimates). On
r37's global route database, with its global-route estimates, six pick flops fail at SS
(-26.7 ps at ``u_miss.pick[9]``): ``mem_fill_beat`` arrives at 600 ps of the 1,111 ps period
and reaches their data pins through 18 cells. Their clock reaches them 13 to 17 ps before the
mean arrival of the clock's registers, behind ``clk_group_buffer_72`` and ``_74``. Their own
launch paths have over 400 ps to spare and their data-pin hold 85 to 94 ps (at FF); the hold
at their scan inputs has 7.6 to 40.5 ps.

``flow/scripts/eco_skew.tcl`` puts a buffer before the clock pin of each flop whose setup
fails, while its launch paths and data-pin hold have 40 ps to spare and its clock arrives
before the mean. The port registers that scripts/clock_report.tcl checks are every register
behind a port, the pick flops among them, so the rule keeps each within one buffer's delay
after the mean (the limit is 55.6 ps). Tried on r37's global route database (its own probe,
outside the flow): 7 buffers in the first round and 4 in the second, each worth 14 to 17 ps
at SS, took the worst setup from -26.7 ps (TNS -138.7 ps) to -5.9 ps (TNS -13.4 ps), at the
clock gates of the second fill slot, which the skew rule leaves to the repair, and left one
hold miss of -1.9 ps at ``u_miss.pick[7]``'s scan input, for the hold repair. Before the
check of the mean, the same probe on placement estimates put 101 buffers in the first round
and 164 in all, most before port 0's and port 1's response-data registers, which are port
registers.

The stage runs the skew step after its setup repair, so that it buffers only what sizing did
not mend. The same order on r37's global route database (repair_design, repair_timing -setup,
skew, repair_timing -hold at the ECO's 1 ps margin; global-route estimates): the repair
inserted 4 slew buffers and 1 timing buffer, and changed 2 cells' threshold voltage, and left
-26.3 ps (11 endpoints); the skew step put 10 buffers before six pick flops (two rounds), which
left -5.9 ps (TNS -13.1 ps) at the clock gates of the second fill slot
(``u_miss.g_slot[1].g_beat[0].u_cg_beat``), and the hold repair found 3 endpoints below 1 ps
and inserted 3 buffers (+4.1 ps after it). At the flow's 5 ps the global route stage had
inserted 647 for 947 endpoints.
