=====================
Hemipode-VDC runs
=====================

Each row is a flow run that decided something, with its own record. Timing is the worst of the
slow (SS, 0.63 V, 100 C) and fast corners in functional mode with placement parasitics, 5%
derate and 33 ps of setup uncertainty, from ORFS's own reports of the stage named, with ideal
clocks up to placement and the built tree after it. r33 is the first run routed to the end
(r25's route was stopped after three iterations with 30,178 violations, r29's after three with
7,123); its routed rows give the sign-off's own figures, with extracted parasitics, and the
router's count of violations. Overflow is the global router's total for the database named. Area is the standard-cell area (macros left out) and the
utilisation over the core less the macros, from the floorplan check or the stage's metrics.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells, area
   * - r01 (``r01_first_placement.rst``)
     - f7dc42e
     - placement, post-place repair
     - -358.1 (-112.5 repaired)
     - -698.0 (-195 repaired)
     - +9.5
     - not run
     - not run
     - 60,286 synthesized; 9,794 um2 placed (55.0%)
   * - r02 (``r02_r03_registered_s1.rst``)
     - 58f68fd
     - placement, post-place repair
     - -227.9 (-93.8 repaired)
     - -1.7 repaired
     - not read
     - not run
     - not run
     - 76,562 synthesized; 8,807 um2 synthesized
   * - r03 (``r02_r03_registered_s1.rst``)
     - 0862abd
     - placement, post-place repair
     - -77.0 (-13.4 repaired)
     - -0.078 repaired
     - not read
     - not run
     - not run
     - 78,432 synthesized; 11,455 um2 placed (60.7%)
   * - `r04`_ (this file)
     - 3db3da5, flow of cb53cf8
     - placement, post-place repair
     - -164.3 (-25.5 repaired)
     - -13.11 (-0.088 repaired)
     - +9.5
     - not run
     - not run
     - 78,303 synthesized; 11,530 um2 placed (52.3%)
   * - r05 (``r05_r07_edge_channels.rst``)
     - 3db3da5
     - placement, post-place repair
     - -142.4 (-12.4 repaired)
     - -13.2 (-0.068 repaired)
     - +9.5
     - not run
     - not run
     - 77,590 synthesized; 11,480 um2 placed (52.1%)
   * - r06 (``r05_r07_edge_channels.rst``)
     - 3db3da5
     - global placement; detailed placement failed (DPL-0036)
     - not read
     - not read
     - not read
     - not run
     - not run
     - 77,590 synthesized
   * - r07 (``r05_r07_edge_channels.rst``)
     - 3db3da5
     - placement, post-place repair
     - -118.5 (-4.5 repaired)
     - -42.1 (-0.059 repaired)
     - +9.6
     - not run
     - not run
     - 77,590 synthesized; 11,412 um2 placed (51.8%)
   * - r08 (``r08_r10_scan_and_clock_tree.rst``)
     - 3db3da5, flow of e8480b0
     - placement with scan chains, post-place repair
     - -123.6 (-14.4 repaired)
     - -14.4 (-0.218 repaired)
     - +9.5
     - not run
     - not run
     - 11,329 um2 placed (51.4%)
   * - r09 (``r08_r10_scan_and_clock_tree.rst``)
     - 3db3da5, flow of e8480b0
     - clock tree on r08; legalisation failed (DPL-0036) after 11,182 hold buffers
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - r10 (``r08_r10_scan_and_clock_tree.rst``)
     - 3db3da5, flow of 14a10c9
     - placement with chains by clock gate; clock tree failed as in r09 (7,858 hold buffers)
     - -122.2 (-6.0 repaired)
     - -14.4 (-0.051 repaired)
     - +9.5
     - not run
     - not run
     - 11,368 um2 placed (51.6%)
   * - r11 (landing check)
     - 3db3da5, flow of 9070460
     - placement with chains, as r10; CI's checks from a clean clone
     - -122.2 (-6.0 repaired)
     - -14.4 (-0.051 repaired)
     - +9.5
     - not run
     - not run
     - 91,667 cells, 11,367 um2 placed (51.6%)
   * - r12 (``r08_r10_scan_and_clock_tree.rst``)
     - 3db3da5, flow of 9070460
     - clock tree on r10, setup and hold repair, legal
     - -47.2
     - -0.478
     - +4.1
     - not run
     - not run
     - 96,224 cells, 12,354 um2 (56.1%)
   * - r13 (``r13_global_route.rst``)
     - 3db3da5, flow of 9070460
     - global route of r12, stopped in extra iteration 10 of 30
     - not read
     - not read
     - not read
     - 29,360 or more (15,867 tiles)
     - not run
     - as r12

r04
===

The RTL after the S1 rework (commit 3db3da5) on a core of 189.1 by 265.1 um, with
the west and east channels widened to 15.5 and 14 um, run from a clean checkout
exactly as CI runs it (``make floorplan-check place-early``, 8 threads). A first
attempt of the same RTL on 11 um channels (commit 0862abd) stopped in detailed
placement::

    [INFO DPL-0035]  u_miss.mem_wb_data\[250\]$_SDFF_PP0_
    [ERROR DPL-0036] Detailed placement failed.

because the write-back data registers next to the east pins had no free site
left. With the wider channels, placement is legal and the stage checks pass::

    [INFO FLW-0932] 24 macros legal
    [INFO PSM-0040] All shapes on net VDD are connected.

Detailed placement read -164.3 ps and the post-placement repair ended at
-25.5 ps in the stage's report (the repair's own last line reads -14.6 ps), against the -55 ps (5% of the period) that this stage allows::

        final |       6 |     593 |       25 |      9 |    40 |    +0.0% |  -14.596 |  -174014.3 |      -14.6 |      1 | u_arbiter.a_blocked\[1\]$_SDFF_PP0_/D
    place repair timing report_wns
    wns max -25.52

The worst path runs from ``u_port0.s3_busy`` to ``u_arbiter.a_blocked[1]``, the
store-buffer candidates' overlap check that the rework made a cycle ahead; it is
the next RTL change if the clock tree eats the margin. Synthesis gave 78,303
cells (8,996 um2 of standard cells), 10,424 flops, all swapped for SDFH.

.. list-table:: Floorplan check of r04
   :header-rows: 1

   * - Region or target
     - Measured
     - Limit
   * - utilisation
     - 52.3% (11,530 of 22,036 um2)
     - 54%
   * - spine
     - 51.7%
     - 65%
   * - west channels
     - 72.1%
     - 65% (open)
   * - east channels
     - 64.5%
     - 65%
   * - interior channels
     - 35.7%
     - 65%
   * - spine with the reserve for the final drop and the S2 fallback flops
     - 58.5%
     - 65%
   * - SLVT share
     - 5.3% of cells
     - 35%

The west channels stay over their limit, because both ports' four-entry queues,
S1 registers and response registers sit next to their pins. Scan chains are not
stitched yet, so the check prints them as skipped. Nothing after placement was
run. The layout picture is ``r04_place.png`` (cells in red, pins at the edges).

Later runs
==========

r05 to r07 kept r04's RTL and outline and changed only how the placer fills the channels next
to the pins (``r05_r07_edge_channels.rst``). r07 caps the edge channels at 70% placement
density during global placement and releases the cap before buffering and detailed placement.
It meets every row of the floorplan check, with the west channels at 55.9% and the spine at
62.6% including the room kept for the final drop, and placed timing of -4.5 ps after repair.
Its layout picture is ``r07_place.png``. The floorplan check's failing cases are recorded in
``check_floorplan_bad_inputs.rst``.

r08 to r12 added the scan chains after global placement and the clock tree stage
(``r08_r10_scan_and_clock_tree.rst``). r12 is the first run with a legal database after the
tree: skew 63 ps at SS and 49 ps at TT, clock pin slew 18 ps at TT, port registers within
29 ps of the mean, 3,563 hold buffers, setup -47.2 ps with placement parasitics. Its picture
is ``r12_cts.png``. The clock report's failing case and its figures are in
``clock_report.rst``. r11 is the landing check of commit 9070460 from a clean clone; its
placement is the same as r10's. Global routing of r12 (r13, ``r13_global_route.rst``) did not
converge: two thirds of the overflow lies over the macros, where M6 is the only horizontal
layer. On the placed database the platform's layer reserve of 0.25 accounts for most of it
(84,958 of overflow against 7,007 with 0.10), and the rest sits on M6 and M4.

.. list-table:: Runs from r14 on, columns as in the first table
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells, area
   * - r14 (``r14_r15_bank_columns.rst``)
     - working tree before 3ec232a (bank columns, port forwarding as before)
     - placement, post-place repair; crossing table
     - -343.9 (-158.9 repaired)
     - -54.4 repaired
     - not read
     - not run
     - not run
     - 56,907 synthesized; 9,746 um2 placed (44.2%)
   * - r15 (``r14_r15_bank_columns.rst``)
     - 3ec232a less its miss-unit command change
     - placement, global route probe, clock tree with repairs
     - -435.5 (-176.2 repaired); -226.5 after the tree
     - -63.9 repaired; -158.3 after the tree
     - +1.4 after the tree
     - 313 (placed database, ten extra iterations)
     - not run
     - 9,727 um2 placed (44.1%), 11,337 um2 after the tree (51.4%)
   * - final revision (``r14_r15_bank_columns.rst``)
     - 3ec232a with eco/final_drop, less the miss-unit command change
     - placement and clock tree (``make final-cts``)
     - -163.9 after the tree
     - -45.9 after the tree
     - +4.0 after the tree
     - not run
     - not run
     - 60,234 synthesized; 11,955 um2 after the tree (54.2%)
   * - r16 (``r14_r15_bank_columns.rst``)
     - b282bf2, clean clone, ``.ci/run``
     - placement, post-place repair, CI's checks
     - -428.1 (-165.4 repaired)
     - -43.2 repaired
     - not read
     - not run
     - not run
     - 55,999 synthesized; 73,169 cells, 9,646 um2 placed (43.8%)
   * - r17 (``r17_r19_routing.rst``)
     - 5e0a094, old outline
     - clock tree with repairs, global route with repairs (stopped)
     - -165.4 placed; -226.4 after the tree; -918.1 at global route, -657.9 when stopped
     - -43.2 placed; -103.0 after the tree
     - +3.6 after the tree
     - 0 after 43 extra iterations (81 minutes)
     - not run
     - 4,207 hold buffers; spine 68.8% after the tree
   * - r18 (``r17_r19_routing.rst``)
     - bae0e4b, outline of 7fd072f
     - clock tree, global route with setup repair, hold repair (stopped)
     - -49.4 placed; -116.2 after the tree; -363.9 at global route, -145.1 repaired
     - -0.34 placed; -8.4 after the tree
     - +3.8 after the tree; -73 at global route when stopped
     - 0 after 20 extra iterations and more (27 minutes)
     - not run
     - 3,921 hold buffers; spine 52.1% placed (57.3% with the range entries)
   * - r19 (``r17_r19_routing.rst``)
     - 8f875b2
     - clock tree with repairs; global route stopped at the session's end
     - -3.2 placed; -18.4 after the tree
     - -0.018 placed; -0.060 after the tree
     - +2.8 after the tree
     - not finished
     - not run
     - 59,473 synthesized; 75,096 cells placed (42.6%); 3,505 hold buffers; spine 63.6% placed (69.1% with the range entries)
   * - r20 (``r20_r24_word_registers.rst``)
     - 416edd2 (r19 built again)
     - global route (stopped)
     - -3.2 placed; -18.4 after the tree
     - -0.018 placed; -0.060 after the tree
     - +2.8 after the tree
     - 433 / 292 / 106 congestion reports after 10 / 20 / 30 extra iterations
     - not run
     - as r19
   * - r21 (``r20_r24_word_registers.rst``)
     - 416edd2 with the word registers moved, working tree, 6 threads
     - placement, post-place repair
     - -12.9 placed
     - -0.026 placed
     - not read
     - not run
     - not run
     - 75,214 cells placed (42.7%); spine 60.7% (66.2% with the range entries)
   * - r22 (``r20_r24_word_registers.rst``)
     - working tree: spine capped at 85%, word registers held
     - placement, post-place repair
     - -535.9 placed
     - not read
     - not read
     - not run
     - not run
     - spine 52.8% after global placement; routability inflation +46%
   * - r23 (``r20_r24_word_registers.rst``)
     - a00728a, 8 threads
     - clock tree with repairs, global route (not converged, stopped)
     - -12.9 placed; -44.2 after the tree
     - -0.026 placed; -0.199 after the tree
     - +4.2 after the tree
     - 268 / 130 / 35 / 61 / 36 congestion reports after 10 to 50 extra iterations
     - not run
     - 59,473 synthesized; 75,214 cells placed (42.7%); 3,844 hold buffers; spine 60.7% (66.2% with the range entries)
   * - r24 (``r20_r24_word_registers.rst``)
     - working tree: word registers held during global placement, 4 threads
     - clock tree with repairs
     - -3.5 placed; -35.6 after the tree
     - -0.012 placed; -0.573 after the tree
     - -6.2 after the tree (RSZ-0064)
     - not run
     - not run
     - 76,147 cells placed (43.2%); spine 57.7% (63.2% with the range entries)
   * - r25 (``r20_r24_word_registers.rst``)
     - r23's tree database, reserve of 423a618 (M4 and M6 at 0.20)
     - global route with repairs; detailed route at 8 threads stopped after three iterations (80,558, 31,513 and 30,178 violations, 4 h 47 min)
     - -70.6 at global route before repair, -28.6 after it, -900.5 after the reroute
     - about -215 at global route, early in its repair
     - not read
     - 0 after 28 extra iterations (31 minutes)
     - 30,178 router violations after its third iteration (no deck run)
     - wirelength 1,488,432 um
   * - r26 (``r26_r29_taller_spine.rst``)
     - 320f6eb's floorplan (spine 77.2 um), 8 threads
     - clock tree with repairs; global route (stopped in its repairs); global route without repairs and detailed route (stopped at 70% of iteration 0, 25,289 violations)
     - -3.3 placed; -334.6 after the tree (scan-out gate's wire)
     - -0.011 placed
     - not read
     - 0 after 3 extra iterations (platform's reserve, M4 and M6 at 0.20); 0 after 12 with the reserve by layer
     - 25,289 at 70% of iteration 0 (r25: 39,900)
     - 75,564 cells placed (38.7%); spine 49.3% (53.8% with the range entries); wirelength 1,419,041 um
   * - r27 (``r26_r29_taller_spine.rst``)
     - spine 90.7 um, 6 threads
     - placement (stopped)
     - -4.9 placed
     - -0.017 placed
     - not read
     - not run
     - not run
     - 76,467 cells placed (35.7%); spine 43.9% (47.7% with the range entries); legalised wirelength 1,134,785 um
   * - r28 (``r26_r29_taller_spine.rst``)
     - r26's global placement with the scan-out gates at their pins (9e8eae2), 6 threads
     - placement; clock tree (stopped in its setup repair)
     - -7.0 placed; -202.7 in the repair after the tree (scan_en)
     - -0.009 placed
     - not read
     - not run
     - not run
     - 75,583 cells placed (38.7%)
   * - r29 (``r26_r29_taller_spine.rst``)
     - r28's placement, flow.sdc of 805146a, reserve by layer of dfb5c74, 6 threads (detailed route 10)
     - clock tree with repairs, global route with repairs, detailed route stopped after three iterations
     - -45.4 after the tree; -57.2 at global route after the repairs
     - -0.200 after the tree; -0.544 at global route
     - +4.3 after the tree (4,221 hold buffers); met at global route (75 more)
     - 0 after 8 extra iterations (22 minutes with the repairs)
     - 37,872, 8,095 and 7,123 router violations after its iterations (no deck run)
     - wirelength 1,450,703 um (global), 1,282,429 um after iteration 0
   * - r30 (``r26_r29_taller_spine.rst``, ``r30_r33_spine_middle.rst``)
     - r29 with one site of padding each side in detailed placement (working tree), 4 threads (global route 6, detailed route 8)
     - placement, clock tree with repairs, global route with repairs, detailed route iteration 0 (stopped in iteration 1)
     - -4.0 placed; -50.3 after the tree; -86.0 at global route after the repairs
     - -0.021 placed; -0.384 after the tree; -4.709 at global route
     - +4.2 after the tree (4,002 hold buffers); -29.7 TNS at global route (173 more)
     - 0 after 11 extra iterations
     - 39,039 router violations after iteration 0 (r29: 37,872)
     - legalised wirelength 1,083,807 um; 1,471,722 um global
   * - r31 (``r30_r33_spine_middle.rst``)
     - r30's tree, more reserve over the spine's middle (M2 0.60, M3 0.50, M4 0.35), 6 threads
     - global route (stopped at its 14th extra iteration)
     - not read
     - not read
     - not read
     - 12,193 after 10 extra iterations, in the region; GRT-0113 underflow with the region at the macro edges
     - not run
     - not read
   * - r32 (``r30_r33_spine_middle.rst``)
     - r29's floorplan with a partial blockage of 80% over the spine from x = 40 to 150 um, padding, wide clock leaves split, 6 threads
     - placement, clock tree with repairs, global route with repairs
     - -19.3 after the tree; -90.0 at global route after the repairs
     - -0.158 after the tree; -2.763 at global route
     - +4.0 after the tree (4,080 hold buffers); met at global route (290 more)
     - 0 after 10 extra iterations (9,901 after 10 with r31's region reserve, stopped)
     - not run
     - legalised wirelength 1,101,108 um; 1,524,132 um global
   * - r33 (``r30_r33_spine_middle.rst``)
     - 8f875b2; flow of 9a3618c with the core 13.5 um taller again (spine 90.72 um) and padding, committed as c381074, 6 threads (detailed route 12)
     - synthesis to global route with repairs; detailed route stopped in iteration 5
     - -4.6 placed; -13.3 after the tree; -26.7 at global route after the repairs
     - -0.034 placed; -0.045 after the tree; -0.138 at global route
     - +4.0 after the tree (3,480 hold buffers); +0.65 at global route (647 more)
     - 0 after 3 extra iterations
     - 33,879, 5,544, 4,514, 267 and 51 router violations after iterations 0 to 4 (no deck run)
     - 76,482 cells placed (35.7%); 1,488,778 um global
   * - r33 routed (``r33_route_signoff.rst``)
     - 8f875b2; r33's global route, route bounded as in fe38ee5, 12 threads, no ECO stage
     - detailed route, fill, GDS; sign-off run s1 (commit 5e52bce)
     - -67.8 at SS, extracted
     - -3.47
     - -4.5 at FF
     - 0
     - 36 router violations after the guide-tiles iteration (3 h 30 min); s1: 24 rule violations, 2 shorts, 1 deck violation
     - 87,159 cells (41.9%); 1,327,403 um routed
   * - r33e (``r33_route_signoff.rst``)
     - 8f875b2; ECO stage of 09fb094 on a copy of r33's detailed route, 12 threads
     - ECO stage
     - -8.7 after the repair, on the stage's own extraction
     - -0.021 after the repair
     - +5.0 after the repair (240 hold buffers)
     - not run
     - its detailed route rerouted the whole block (1,682,011 at 40% of iteration 0) and was stopped
     - 35 repair and 240 hold buffers added, 96 cells resized
   * - ECO guide probe (``r33_route_signoff.rst``)
     - 8f875b2; copy of r33's final database, 20 nets unrouted, guides only on them, 8 threads
     - detailed route, stopped at 30% of iteration 0
     - not read
     - not read
     - not read
     - not run
     - 2,409 router violations at 30% (1,682,011 in r33e with every net's guides), same pace
     - unchanged
   * - final revision, fill capture moved (``r33_route_signoff.rst``)
     - 8f875b2 with eco/final_drop; final-only placement hook, not kept, 3 threads
     - placement and clock tree (``make final-cts``), not taken
     - -86.7 after the tree (-64.2 before the move)
     - -0.885 after the tree
     - +3.2 after the tree
     - not run
     - not run
     - 12,160.7 um2 after the tree
   * - r34e (``r34_eco_grid.rst``)
     - 8f875b2; ECO stage of d007ef5 to c144e95 on a copy of r33's detailed route, 10 threads (6 in the ninth attempt)
     - ECO stage, nine attempts; none gave a routed database to sign off
     - -8.7 after the repair, on estimates; -346.6 after the seventh attempt's route, with delay cells as buffers
     - -0.021 after the repair
     - +5.0 after the repair
     - not run
     - 5 router violations after the route of the touched nets with 77,546 nets held (third and seventh attempts); 40 after iteration 4 in the eighth and ninth, killed for memory in the tile iterations
     - 294 cells added (eighth attempt)
   * - irB to irH (``r34_eco_grid.rst``)
     - 8f875b2; r33's final database with its supply wires drawn again, one grid each
     - sign-off ``power`` and ``ir`` only
     - not read
     - not read
     - not read
     - not run
     - not run
     - VSS drop 3.03% (irB, taken) to 3.61% at 135.5 mW; 1.97% at 83.5 mW (irH)
   * - r35 (``r34_eco_grid.rst``)
     - 8f875b2; flow of e8ff0d0 (M6 every 10.8 um over the macro rows, M9 every 10 um), 4 threads
     - synthesis to global route, which ended in congestion after its repair (GRT-0116); picture ``r35_cts.png``
     - -19.35 after the tree
     - -0.167 after the tree
     - +0.58 after the tree (3,800 hold buffers)
     - 0 after 5 extra iterations before the repair; congestion after it
     - not run
     - 1,499,644 um global
   * - views on r33 (``r34_eco_grid.rst``)
     - 8f875b2; ``make views`` on r33's final database, commit d007ef5
     - hand-off views, ``views-check`` passed
     - not read
     - not read
     - not read
     - not run
     - not run
     - unchanged
   * - r36 (``r36_r37_eco.rst``)
     - 8f875b2; flow of 981332d (committed grid), 8 threads
     - synthesis to global route; the detailed route was not started
     - not read
     - not read
     - not read
     - 0 (as r33)
     - not run
     - 1,488,778 um global, 647 hold buffers (as r33)
   * - r36e (``r36_r37_eco.rst``)
     - 8f875b2; ECO stage of 981332d with the nets over new cells released, on a copy of r33's detailed route, 6 threads
     - ECO route to iteration 3; the machine stopped in iteration 4, and the run was lost
     - not read
     - not read
     - not read
     - not run
     - 14,418, 3,499, 2,711 and 397 after iterations 0 to 3
     - 294 cells added, 5,633 nets routed
   * - r37 (``r36_r37_eco.rst``)
     - 8f875b2; flow of 981332d, 8 threads to global route, 12 for the detailed route
     - detailed route (3 h 36 min)
     - not read
     - not read
     - not read
     - 0 (as r33)
     - 36 after the bounded route, counts equal to r33's
     - 1,488,778 um global, 647 hold buffers (as r33)
   * - r37e (``r36_r37_eco.rst``)
     - 8f875b2; ECO stage of 2f48f99 (skew step, 1 ps hold margin, nets over new cells released) on r37's detailed route, 6 threads; final stage of 981332d
     - ECO stage to its end (first routed ECO result), final stage, clock report and scan shift passing; sign-off run s2
     - -89.3 after the ECO on its own extraction (-67.9 before)
     - -9.563 after the ECO (-3.458 before)
     - -0.4 after the ECO (-4.5 before)
     - not run
     - 62 after the ECO route (9,815, 2,411, 2,063, 259, 71 after iterations 0 to 4); map ``r37e_drt_final_map.txt``
     - 75 cells added (35 repair, 4 skew, 36 hold), 95 resized; 2,947 nets routed
   * - r38e (``r38_r40_eco.rst``)
     - 8f875b2; ECO stage with its extraction in sessions of its own, port buffers, 2 ps hold margin, held nets, on r37's detailed route, 8 threads (a first attempt with the plain route stopped at 27.7 GB)
     - ECO stage and final stage; clock report and scan shift passing; sign-off run s3
     - -92.2 after the ECO (-67.9 before)
     - -8.296 after the ECO
     - +2.1 after the ECO
     - not run
     - 32 after the ECO route; s3: 6 opens, 2 shorts, 88, 271, 25 and 6 corner spacings on M2 to M5, 167 drc markers
     - 108 cells added, 95 resized; 794 nets routed
   * - r39e (``r38_r40_eco.rst``)
     - 8f875b2; as r38e, setup repair by threshold-voltage swaps inside the incremental global route
     - ECO stage; left 300 nets without wires; final stage stopped
     - not taken (open nets)
     - not taken
     - not taken
     - not run
     - 24 after the ECO route
     - 108 cells added, 103 swapped; 408 nets routed
   * - r39p (``r38_r40_eco.rst``)
     - 8f875b2; probe of r39e's stage with the plain route and guides on touched nets only, 6 threads
     - first route iteration to 10% (17.5 GB), stopped; 304 nets lost their wires in the incremental global route
     - not read
     - not read
     - not read
     - not run
     - not read
     - as r39e
   * - r40e (``r38_r40_eco.rst``)
     - 8f875b2; swaps first inside the incremental global route, every net's wires set aside while it runs (a first attempt with swaps before it stopped on signal 11)
     - ECO stage (its log scan failed on ODB-0062 warnings), final stage by hand; sign-off run s4
     - -43.5 after the ECO (8 endpoints)
     - -0.331 after the ECO
     - +2.1 after the ECO
     - not run
     - 29 after the ECO route; s4: no opens, 5 shorts, 45, 116, 8 and 3 corner spacings on M2 to M5
     - 109 cells added, 121 swapped; 400 nets routed
   * - r41e (``r38_r40_eco.rst``)
     - 8f875b2; ECO stage of c4ab99a on r37's detailed route (its clean-up round killed for memory, its last steps by hand), 8 threads
     - ECO and final stage; clock report, scan shift passing; sign-off run s5
     - +0.4 on the stage's extraction; -1.6 in s5 (1 endpoint)
     - 0.000 on the stage's extraction; -0.0016 in s5
     - +2.1
     - not run
     - 29 after the ECO route; s5: 246 routing items, 82 drc markers, 5 shorts, no open
     - 109 cells added, 139 swapped (121 before the route, 18 after); 400 nets routed
   * - r42e (``r38_r40_eco.rst``)
     - 8f875b2; flow of 981332d to the detailed route (r37), ``make eco`` and ``make final`` of 243d501, 8 threads
     - ECO and final stage; clock report, scan shift, floorplan and four-state checks passing; sign-off run s6 (the README's figures)
     - +1.5 on the stage's extraction; -1.6 in s6 (1 endpoint)
     - 0.000 on the stage's extraction; -0.0016 in s6
     - +2.1
     - not run
     - 29 after the ECO route; s6: as s5
     - 109 cells added, 168 swapped (121 before the route, 47 after); 400 nets routed; 87,268 cells, 42.0%
   * - r43p (``r43_eco_rounds.rst``)
     - 8f875b2; probes of the router's single-step mode on r42e's ``5_route.odb``, 12 threads
     - first step only (stopped)
     - not read
     - not read
     - not read
     - not run
     - 4,972 by 30% of the die in the rip-up-all step, 32.7 GB
     - as r42e
   * - r43e (``r43_eco_rounds.rst``)
     - 8f875b2; flow of 981332d to the detailed route (r37), ``make eco`` (two rounds) and ``make final`` of 9abee96, 8 threads
     - ECO and final stage; clock report, scan shift, floorplan and four-state checks passing; sign-off run s7
     - +5.2 on the stage's extraction; +3.3 in s7
     - 0.000
     - +2.1
     - not run
     - 23 and 10 after the ECO's two routes; s7: 227 routing items, 82 drc markers, 2 shorts, no open; 2 slew pins over
     - 115 cells added, 182 swapped (121 and 19 before the routes, 42 after); 87,274 cells, 42.0%
   * - r44e (``r43_eco_rounds.rst``)
     - 8f875b2; flow of 981332d to the detailed route (r37), ``make eco`` (three rounds) and ``make final`` of 08a36e7, 8 threads
     - ECO and final stage; clock report, scan shift, floorplan and four-state checks passing; sign-off run s8 (the README's figures)
     - +5.1 on the stage's extraction; +3.6 in s8
     - 0.000
     - +2.1
     - not run
     - 23, 10 and 31 after the ECO's three routes; s8: 246 routing items, 84 drc markers, 3 shorts, no open; slew passes
     - 116 cells added, 188 swapped (121, 19 and 8 before the routes, 40 after); 87,275 cells, 42.0%
   * - r45 (``r45_scan_en_signoff.rst``)
     - 8f875b2; flow of e94c2be (``scan_en`` bounded at ``pclk`` in ``flow.sdc``), 8 threads, detailed route at 12
     - detailed route, equal to r33 and r37
     - as r37
     - as r37
     - as r37
     - 0 after 3 extra iterations, 1,488,778 um
     - 36 after the guide-tiles iteration
     - 3,480 hold buffers at the tree and 647 at global route, as r37
   * - r45e (``r45_scan_en_signoff.rst``)
     - 8f875b2; ``make eco`` and ``make final`` with e94c2be's flow files, 8 threads; ``make signoff-base`` of 600d121
     - ECO and final stage, equal to r44e round for round; routed checks passing; sign-off run s9 (the README's figures)
     - +3.6 in s9
     - 0.000
     - +2.1
     - not run
     - 23, 10 and 31 after the ECO's three routes; s9: 246 routing items, 84 drc markers, 3 shorts, no open; slew passes
     - 116 cells added, 188 swapped; 87,275 cells, 42.0%
