r30 to r33: the spine's middle, and a spine 27 um taller
======================================================

r29's detailed route (``r26_r29_taller_spine.rst``) left 7,336 of its 8,095 violations after
iteration 1 in the spine, gathered in a few 10 um squares of its middle. This record reads why,
tries three remedies on r29's floorplan (padding, reserve over the middle, a density cap over
the middle) and a fourth on a taller spine, judges each at global route, and routes the best.
Every run starts from commit bd3f965 or later with the changes named, in a working tree, each
in its own build folder.

Why the middle
--------------

Three readings of r29's databases:

* ``flow/scripts/density_map.tcl`` on r29's ``4_cts.odb``: the four densest squares of the spine
  hold 81% to 91% of their area in standard cells after the tree, against 65% to 73% after
  global placement (the tree, its 4,221 hold buffers and the repairs add ten to eighteen points).
  The densest squares are not the worst routed: the square at x = 40 um, y = 150 um holds 90%
  and had 22 violations after iteration 1, the one at x = 90 um, y = 140 um holds 81% and had
  415.
* ``flow/scripts/guide_map.py`` on r29's ``route.guide``: the global route's guides take 81% to
  102% of the M4 tracks in the columns x = 80 to 100 um all the way up the spine, and 80% to
  92% of the M2 and M3 tracks there from y = 140 um up; at x = 130 um, y = 160 to 170 um, 83% to
  90% of M3 and M4. These are the squares of the detailed route's violations.
* ``scripts/crossing_table.tcl`` on r29's ``4_cts.odb`` with the flow's reserve: 2,154 signals
  cross the middle cut inside the spine against 3,033 free horizontal tracks (71.0%); 1,861
  and 1,829 cross the cuts at channels 2 and 3 (61.4%, 60.4%).

So the spine's middle carries both the most cells and the most through traffic (port 0's logic
west, port 1's east, every column's buses crossing), and its horizontal layers are full there
before any pin is reached.

r30: one site of padding
------------------------

r30 is r29's resized placement legalised again with ``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1``
(4 threads), its tree and global route built with the same setting (6 threads). Padding moves
cells within their rows only, so the density map of its tree is r29's to within a few points.

.. list-table::
   :header-rows: 1

   * - r30
     - Figure
   * - after the tree
     - -50.3 ps (TNS -384.1 ps), hold +4.2 ps, 4,002 hold buffers
   * - clock report of the tree
     - clk skew 115.3 ps at SS, a port register 60.0 ps from the mean (limit 55.6), pclk pin
       slew 116.0 ps at TT
   * - global route
     - no overflow after 11 extra iterations, 1,471,722 um
   * - after the global route's repairs
     - -86.0 ps (TNS -4,709 ps), hold TNS -29.7 ps, 173 hold buffers: hold repair left
       ``u_port0.g_buffer[0].data[17]`` at -3.98 ps from its 110th iteration on
   * - detailed route, iteration 0 (8 threads, 68 min)
     - 39,039 violations (r29 at 10 threads: 37,872); at 30%, 60% and 80% of the iteration
       10,758, 18,444 and 25,907 (r29: 10,361, 18,130, 24,866)

Padding alone does not help: the first iteration ends 3% worse. r30's detailed route was
stopped early in iteration 1 to give its memory to r33.

r31: more reserve over the middle
---------------------------------

r31 is r30's tree, globally routed with ``set_global_routing_region_adjustment`` over the spine's
middle (x = 60 to 150 um) of 0.60 on M2, 0.50 on M3 and 0.35 on M4, to push through traffic
round the middle. With the region reaching the macro edges (y = 129.24 to 206.47 um) the router
warned 270 times ``GRT-0113 Underflow in reduce: cap, reducedCap: 0, 65534`` and reported M3 and
M4 at -642% and -1,788% of their resources: in global-routing cells whose capacity was already
0 beside the macros, the reduction wrapped round to 65,535 tracks. It was stopped. Kept inside
the spine (y = 131 to 204.5 um) the resources read right (M3 628,271, M4 656,798), but after 10
extra iterations 12,193 tracks of overflow were left, nearly all in the region, and the run was
stopped at the 14th. The middle's demand is its own pins' and cannot be sent round it.

r32: a density cap over the middle
----------------------------------

r32 adds a partial blockage of 80% over the spine from x = 40 to 150 um to r29's floorplan
database before global placement (released, like the others, after it), with r30's padding and
the split of wide clock leaves (below), 6 threads. Global placement raised its target density
from 0.55 to 0.57 (GPL-0302). After the tree the middle's squares read 20% to 73%, but the
cells went to the spine's ends: x = 10 to 30 um now holds 77% to 87%.

.. list-table::
   :header-rows: 1

   * - r32
     - Figure
   * - legalised wire after placement repair
     - 1,101,108 um (r29: 1,070,213 um)
   * - after the tree
     - -19.3 ps (TNS -158.1 ps), hold +4.0 ps, 4,080 hold buffers; clock report passes
       (clk skew 70.2 ps at SS, port registers within 31.3 ps, pclk pin slew 18.1 ps)
   * - global route, flow's reserve
     - no overflow after 10 extra iterations, 1,524,132 um (with r31's region reserve: 9,901
       of overflow after 10, stopped)
   * - after the global route's repairs
     - -90.0 ps (TNS -2,763 ps), hold met
   * - guide peaks, squares of the spine at 80% or more (r30)
     - M2 19 (18), M3 24 (20), M4 34 (23); highest M4 square 94% (100%)

The cap spreads the middle's peaks over more squares and makes new ones at the west end, so it
was not taken on, and r32 was not detail routed.

r33: 27 um more spine
---------------------

r33 raises the core by 100 rows (core 189.054 x 302.94 um, die 191.214 x 305.1 um; spine
90.72 um), with r30's padding and the split of wide clock leaves, built from synthesis at
commit 9a3618c with 6 threads. This is r27's outline, which had been dropped for 5% more
placed wire; here it is judged at global route and in the detailed route.

.. list-table::
   :header-rows: 1

   * - Figure
     - r29 (spine 77.2 um)
     - r33 (spine 90.72 um)
   * - floorplan check
     - pass, utilisation 38.7%, spine 49.3%
     - pass, utilisation 35.7%, spine 43.8% (47.6% with the range entries)
   * - placed, after repair
     - -7.0 ps
     - -4.6 ps (TNS -34.3 ps), 1,129,339 um legalised
   * - after the tree
     - -45.4 ps, hold +4.3 ps, 4,221 hold buffers
     - -13.3 ps (TNS -45.4 ps), hold +4.0 ps, 3,480 hold buffers
   * - global route
     - no overflow after 8 extra iterations, 1,450,703 um
     - no overflow after 3 extra iterations, 1,488,778 um
   * - after the global route's repairs
     - -57.2 ps, hold met
     - -26.7 ps (TNS -137.9 ps), hold +0.65 ps, 647 hold buffers, 1,491,903 um
   * - guide squares at 80% or more on M2, M3, M4 (r30)
     - 18, 20, 23
     - 6, 2, 9; highest M4 square 88%
   * - crossing table after the tree, middle cut in the spine
     - 2,154 signals on 3,033 free tracks (71.0%)
     - 2,185 signals on 3,569 free tracks (61.2%)

r33 is the first floorplan whose global route leaves no square of the spine's M3 above 80%,
and its tree meets the -25 ps target with 11.7 ps to spare. It costs three points of
utilisation (35.7%, target about 52%). It was taken on in commit c381074, whose flow it is
(the floorplan settings' comments aside), and its detailed route at 12 threads is below.

Split of wide clock leaves
--------------------------

r29's clock report had found pclk's clock pin slew at 107 ps (TT) on one leaf net that drove
APB registers spread over 100 um; r30's tree had the same fault (116.0 ps, six registers from
x = 103 to 114 um and y = 32 to 134 um, its buffer at x = 71.5 um). The tree builder clusters
pclk's 59 sinks by count. ``flow/scripts/clock_leaves.tcl`` (commit 5f5a8e9), run in
``post_cts.tcl`` before the repairs, cuts every leaf net whose sinks span more than 40 um at
its widest gap and drives the far group from a copy of the leaf buffer on the same parent net.
On r30's tree it split five leaves (four of pclk, one of clk), and the clock report's pclk pin
slew fell from 116.0 to 19.2 ps at TT, with clk unchanged. A first try with
``repair_clock_nets -max_wire_length 40`` instead buffered 44 clock nets, trunk included, and
raised clk's skew at SS from 115.3 to 158.6 ps; it was not taken. r32's and r33's trees were
built with the split (three and one leaves split).

Final revision on r33's floorplan
---------------------------------

``make final-cts BASE_DB=<r33's 4_cts.odb> FLOW_CORES=3`` with the flow files of commit c381074
(beside r33's detailed route) synthesised the final drop again and placed it and built its tree in r33's die,
rows and pins. The same target on r30's floorplan (the 77.2 um spine, the scripts of commit 5f5a8e9,
with the split of wide clock leaves) is given beside it.

.. list-table::
   :header-rows: 1

   * - Final revision after its tree
     - r30's floorplan
     - r33's floorplan
   * - setup, SS, placement parasitics
     - -73.2 ps (TNS -336.2 ps)
     - -64.2 ps (TNS -1,640.8 ps)
   * - hold
     - +2.7 ps, 4,159 hold buffers
     - +3.7 ps, 4,029 hold buffers
   * - cells, standard-cell area
     - 84,800, 12,163.3 um2
     - 85,001, 12,151.6 um2
   * - utilisation
     - 45.7%
     - 41.6%

On the lower core before (``make final-cts`` on r23's placement) it read -174.8 ps and
12,694 um2. The final revision misses the base's -25 ps after the tree by 39.2 ps. The setup
repair after its tree ended at -62.7 ps with 62 endpoints short, the worst the enable of a
clock gate of the miss unit's fill beats (``u_miss.g_slot[1].g_beat[0].u_cg_beat``, one of its
split copies); the paths themselves were not read further.

r33's detailed route
--------------------

``make route-stage`` at 12 threads (``-drc_report_iter_step 1``), from r33's global route:

.. list-table::
   :header-rows: 1

   * - Iteration
     - r29 (10 threads)
     - r33 (12 threads)
   * - 0
     - 37,872 (45.6 min)
     - 33,879 (41.7 min, peak 34.1 GB)
   * - 1
     - 8,095 (82.6 min)
     - 5,544 (71.1 min, peak 37.6 GB)
   * - 2
     - 7,123 (66.5 min)
     - 4,514 (44.7 min)
   * - 3
     - stopped at its start
     - 267 (24.2 min)
   * - 4
     -
     - 51 (5.6 min)
   * - 5
     -
     - 42 at 70% of the iteration after 26 minutes (stopped)

After iteration 1 (``runs/r33_drt_iteration1_map.txt``), 4,877 of the 5,544 violations lie in
the spine (r29: 7,336 of 8,095); the hottest 10 um square holds 159 (r29: 415), at x = 90 um,
y = 160 um, and the spine's middle columns (x = 80 to 100 um) and x = 130 um still carry most
of them. M2 end-of-line keep-outs (1,530) and M3 spacing (855) lead, as in r29. After
iteration 2 (``runs/r33_drt_iteration2_map.txt``) 4,198 of 4,514 were in the spine, the
hottest square (x = 90 um, y = 160 um) at 193. Iteration 3, which r29 never reached, then
took the count to 267 in 24 minutes, and iteration 4 to 51 in 6.
Iteration 5 then ran mostly on one thread, stood at 70% with 42 violations after 26 minutes,
and the route was stopped to land, 3 h 32 min after it began (its databases stay in the build
cache only).
With 51 violations left, the next run takes this floorplan's detailed route to the end and
reads where the last ones are, before the ECO stage, GDS and the whole sign-off.
