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

r37's detailed route
--------------------

No new layout picture was made: r37's placement, tree and route equal r33's, whose picture
(``r33_routed.png``) stands for it; r37e changed 75 cells and was not taken.

``make route FLOW_CORES=12`` ran from 18:22 to 21:58 (3 h 36 min) and repeated r33's route
count for count: 33,879, 5,544, 4,514, 267 and 51 violations after iterations 0 to 4, and 36
after the guide-tiles iteration, at 28 to 36 GB. The stage passed its log scan.

r37e: the ECO stage on r37's route
==================================

``make eco FLOW_CORES=6`` at commit 2f48f99, on r37's route, in the flow's own folder. Before
its repair it read the extracted parasitics as r34e did. Its log (``5_4_eco.log``):

- repair_design: ``[INFO RSZ-0038] Inserted 35 buffers in 21 nets.`` (21 slew and 1
  capacitance violations)
- repair_timing -setup: 190 failing endpoints, 95 cells resized (24 up, 71 threshold
  voltage), 29 pin swaps, -8.719 ps left at ``u_miss.pick[7]`` (4 endpoints), as in r34e
- skew: ``[INFO FLW-0977] ECO: 4 clock buffers for useful skew``, before ``u_miss.pick[7]``,
  ``[9]``, ``[6]`` and ``[4]`` (setup -8.7, -6.3, -5.5 and -0.3 ps before; clocks 15.3 to 17.6 ps
  before the mean; launch slack over 420 ps, data-pin hold over 83 ps)
- repair_timing -hold at 1 ps: 33 endpoints, ``[INFO RSZ-0032] Inserted 36 hold buffers.``
  (259 at 5 ps in r34e)
- ``[INFO FLW-0971] ECO: 2506 nets with wires over 161 new or changed cells are routed again``,
  ``[INFO FLW-0965] ECO: 18 nets left in violation by the main route are routed again``,
  ``[INFO FLW-0961] ECO: 75 cells added, 2947 nets touched, 2872 wires removed``, and
  ``[INFO FLW-0966] ECO route: 75243 nets held with 1599701 shapes``

The route held 75,243 nets and counted 9,815, 2,411, 2,063, 259 and 71 violations after
iterations 0 to 4 and 62 after the guide-tiles iteration (40 min 26 s, peak 32.1 GB at 6
threads); ``[WARNING FLW-0969]`` named 19 held nets in the remaining violations. Antenna
repair found nothing (``[INFO ANT-0002] Found 0 net violations.``). It is the first ECO
stage that ran to its end and wrote a routed database (22:46), and its log scan passed.

Its report (``5_4_eco.rpt``), on the stage's own extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After the ECO
   * - Worst setup, SS
     - -67.9 ps
     - -89.3 ps
   * - Setup TNS
     - -3,458.0 ps
     - -9,563.3 ps
   * - Worst hold
     - -4.5 ps
     - -0.4 ps
   * - Worst slew
     - 446.8 ps (``place14805/A``)
     - 415.5 ps (``place22045/A``)
   * - Router violations
     - 36
     - 62

Hold improved and setup got worse. The worst path after the ECO runs from
``u_miss.op_entry[0]`` to bank 0's write data (-89.3 ps); the same path read +8.2 ps before
the ECO (``clk_5_4_eco_before`` and ``clk_5_4_eco_after``, timing of the two databases with
the stage's two SPEF files). Its cells and their sizes are unchanged, and the wires of its
nets differ by less than 6 um (``net22046``, 63 pins: 121.0 um before, 126.9 um after), but
the arc to ``place22041`` on ``net22046`` grew from 125.6 ps to 217.0 ps with the same load
and input slew: the net was routed again, with the nets over new cells, and its new route
to that load is slower. The clock root's net read 30.5 fF against 27.4 fF, which moved both
launch and capture by about 14 ps. Releasing the nets over new cells (2,506 of the 2,947
nets routed) thus cost both violations and timing, so ``ECO_RELEASE_NEIGHBOURS`` is off
from commit d2df33f. The ECO with the skew step and the 1 ps hold margin but without that
release has not run yet.

On r37e's final database (``make final`` after the ECO, 22:46 to 22:51), the clock report
(``make clock-report`` with the final SPEF) passed at every corner: at SS ``clk`` reaches
12,476 registers from 423.4 to 522.5 ps (mean 478.2 ps, skew 99.1 ps, pin slew 29.5 ps),
and its 3,839 port registers lie within 54.8 ps of the mean against 55.6 ps; 34.4 ps at TT
and 29.0 ps at FF. The scan shift simulation of the final netlist passed through all eight
chains (``SCAN PASS``).

Sign-off run s2 on r37e
-----------------------

``signoff run signoff/hemipode_vdc.toml -j 12 --record --out build/signoff/s2`` (signoff
1.6d) on r37e's final database. The checks that s1 passed pass again, with these changes
and misses (the tool's own lines, shortened):

- routing: ``fail opens: 6 of 78373 signal nets open: net22878 (_102091_/A on M1 at 181.089
  182.655 um does not reach place22879/Y), net17740 ...``, and the rule counts grew from s1's
  24 to thousands: 932 corner spacings on M2, 5,110 on M3, 2,408 on M4 and 325 on M5, most of
  them around x = 136 to 142 um, y = 158 to 168 um and against held nets and the rails.
- parasitics: ``fail SS: 6 of 78196 loaded nets have no or partial parasitics (unrouted or
  open?): net17740, _022402_, _022404_, _053128_, net829 and 1 more``, at each corner: the
  same open nets. Not on s1's pending list, so the verdict is FAIL.
- drc: ``fail gds/wires: 8 wires, vias or pins of the database are missing from the GDS``,
  and rules that stock blocks do not break: 27,583 of V1.M2.EN.2, 2,010 of M3.S.6, 478 of
  M2.S.6, 28 of V1.S.3, 4 of M4.S.2 and 1 of M2.S.2.
- lvs: 11 shorts and the 6 opens.
- slack: ``fail setup/func/SS: -0.089347 ns ... u_miss.op_entry[0]$_DFF_P_/QN to
  g_data_bank[0].u_data_bank.g_way[2].u_sram.u_macro/wd_in[11]; 428 of 28843 endpoints
  miss, by 9.588 ns in all``; hold -0.4 ps at FF in func and shift (1 endpoint), against -4.5
  ps (20) in s1.
- electrical: slew over 320 ps on 94 pins at SS (worst ``place22045/A`` 415 ps), 70 at TT and
  89 at FF; and ``fail port_buffers: 8 ports meet logic with no buffer or pad between:
  scan_out[0], scan_out[1], ...``, an item that s1's pending row does not name.
- ir: ``fail drop/VSS: 3.0276 % (at most 3), 21.2 mV at
  g_tag_port[0].g_tag_way[0].u_tag_way.u_sram.u_macro``; VDD passes. This is the committed
  grid's first reading on a routed database of its own, and it equals irB's 3.03% on r33's
  database redrawn.
- antenna: N/A, ``the kit has no antenna rules`` (signoff 1.6d).

The ECO route with held nets thus leaves geometry that the router did not count: its 62
violations against sign-off's thousands of corner-spacing and enclosure errors, and open
nets. The held nets are special wires during the route, and the errors lie against them and
against the rails, so the router's checks of new wires against special wires are weaker than
sign-off's. This was not read further in this run: r37e is not taken, and the stage's held-net
route is the next thing to settle.
