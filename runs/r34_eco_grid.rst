====================================================
r34e, irB to irH, r35: the ECO stage, and the grid
====================================================

These runs start from r33's detailed route (RTL of 8f875b2, flow of c381074, route bounded as
in fe38ee5), the base that sign-off run s1 judged. r34e runs the ECO stage (``make eco``'s
stage, ``flow/scripts/eco.tcl``) on a copy of it at 10 threads, and then the final stage. irB
to irH draw the supply wires of r33's final database again and run sign-off's ``power`` and
``ir`` checks on each copy, to choose the next grid, and r35 built one of them to global route.

ECO stage: nine attempts
========================

Every attempt read sign-off's figures before its repair (setup -67.8 ps, hold -4.5 ps, on the
stage's own extraction). Attempts 1 to 7 made the same repair, with the delay cells that the
flow bars (attempt 7): 35 repair buffers, 240 hold buffers and 96 resized cells, so 275
cells added and 825 nets whose pins changed or moved, and -8.7 ps of setup on estimates.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Commit
     - What the route did
   * - 1
     - d007ef5
     - Guides only on the 825 touched nets. The router's first iteration found no violation in
       its first fifth, but grew from 6.2 GB to 22.8 GB at 10% and 34.6 GB at 20%, and stood
       at 44 GB with 4 GB of the machine left at a quarter of the die. It was stopped before it
       could run out.
   * - 2
     - efa8b28
     - Every other routed net held as fixed special wires (below). The stage stopped before the
       route on its own check, ``[ERROR FLW-0964] ECO: the route's report names net
       clknet_0_u_miss.g_entry\[3\].gclk_split_2, which is not in the block``: the report
       writes names with escaped brackets, as the database holds them. Fixed in d3a1846.
   * - 3
     - d3a1846
     - 19 nets named by the main route's last violation report joined the touched nets (844),
       and 77,546 nets were held with 1,788,638 shapes. The route ran its eleven iterations in
       24 min 18 s, peak 31.9 GB, from 1,864 violations to 5, and then stopped on signal 11 in
       ``odb::dbITerm::setAccessPoint``, called from ``drt::io::Writer::updateDbAccessPoints``,
       while writing its result back.
   * - 4
     - 76c1da3
     - As attempt 3, with the earlier route's access points removed first (below). The first
       route ended as attempt 3's had (1,864 violations after iteration 0, 5 after the last)
       and wrote its result back. Its report named three held nets, and the second route found
       no net to hold (``[INFO FLW-0966] ECO route: 0 nets held with 0 shapes``) and stopped
       on ``[ERROR DRT-0218] Guide is not connected to design for net _013650_``: the router
       had removed the wires of every held net when it wrote back, because they were special.
   * - 5
     - 1772428
     - Each held net's own wire detached for the route and attached again after it, and the
       three nets routed again with the main global route's guides, kept aside. The first
       route ended as before and the held nets kept their wires. The second route warned
       ``[WARNING DRT-0215] Pin u_miss.q1_rdata\[48\]$_SDFF_PP0_/D not covered by guide.``
       and stopped on ``[ERROR DRT-0218] Guide is not connected to design for net
       _013650_``. The kept guides, cleared and created again, compare equal to the stored
       ones on r33's database, so the guides were not what changed.
   * - 6
     - e20340b
     - The three nets given guides over the box of their pins on M1 to M4 instead. The second
       route gave the same DRT-0215 warnings and went on, and the process was then killed for
       memory: ``Out of memory: Killed process 17348 (openroad.bin) ... anon-rss:47606532kB``.
       A clean-checkout CI run shared the machine at the time, but the route alone held
       47.6 GB, against 31.9 GB for the first route of the same session.
   * - 7
     - 6c11b8d
     - One route. Violations that name held nets are reported (FLW-0969) and left to
       sign-off. The route held 77,546 nets and ended at 5 violations, as in attempt 3,
       ``[WARNING FLW-0969] ECO route: violations remain against 3 held nets (_003128_,
       _013650_, net23728)``, and the stage passed its log scan. Its timing after the route,
       on its own extraction, read -346.6 ps (TNS -13.03 ns), hold +2.3 ps: the repair had
       driven long nets with ``HB1xp67`` delay cells (``wire27971`` and ``load_slew27970``,
       165 and 221 ps on the worst path, from ``u_miss.op_entry[0]`` to bank 3's write
       data), because ``eco.tcl`` never set the flow's dont-use cells, as the flow's own
       repair stages do. Its final stage was stopped.
   * - 8
     - c144e95
     - ``set_dont_use`` before the repair: 35 repair buffers, 259 hold buffers and 95 resized
       cells (294 added, 870 nets touched, 576 wires removed), -8.7 ps of setup on estimates
       (``u_miss.pick[7]``, 4 endpoints) and +5.0 ps of hold. The route held 77,539 nets and
       went from 1,949 violations to 369, 207, 74, 40 and 40 in iterations 0 to 4 (peak
       30.9 GB). In the guide-tiles iteration that follows, its memory rose from 29.8 GB to
       42.3 GB in two and a half minutes, and the process was killed for memory
       (``anon-rss:48859836kB``) with nothing else running. The violations after iteration 4
       were 22 M2 shorts, 3 M2 spacing, 3 M2 and 3 M6 end-of-line keep-outs and 9 others.
   * - 9
     - c144e95
     - The same at 6 threads instead of 10, to bound the tile iterations' memory. Iterations 0
       to 4 gave the same counts as the eighth attempt (1,949, 369, 207, 74, 40), and the
       guide-tiles iteration left 40. The stubborn-tiles iteration that follows grew from
       29.0 GB to 41.2 GB in four minutes and the process was killed for memory
       (``anon-rss:49013660kB``). No ECO result exists.

Holding nets
------------

With the other nets as ordinary routed nets, the router takes every one of them into its
first iteration, whether it has guides or not (attempt 1, and r33e before it). The stage now
copies the wires of every net it does not route into special wires of that net (via shapes
as vias, rectangles as rectangles), detaches the net's own wire, marks the net special,
routes, and then removes the copies, marks the net ordinary again and attaches its wire. The
router reads special wires as fixed shapes, as it reads the supply grid. Without the detach
the router removed the held nets' wires when it wrote its result back (attempt 4). On r33's
database, holding and releasing all 78,121 routed nets took 14 s and 1 GB, and left the count
of routed nets and the sum of their wire lengths as they were, also with a wire written on a
held net in between, which the release replaces by the net's own.

The main route leaves its pin access points in the database (25,658 on r33), and the crash
of attempt 3 came where the router writes its own back. A database that was never routed
has none and no pin access index on its instances, so the stage removes them before each
route (5 s on r33). The router computes its own.

A held net cannot give way. After the route the stage reads the route's violation report and
names any held net in it. Routing such nets again in a second route of the same session did
not work (attempts 4 to 6): after a first route with held nets the router would not reach
``_013650_``'s pin with either set of guides, and its memory grew past the machine's. Routing
beforehand every held net whose M1 or M2 wires pass within 0.1 um of a pin of a touched net
would have taken 561 nets more for the 19 nets of the main route's report alone, and still
left out ``_013650_`` and ``_003128_`` (tried on r33's database with the three touched nets
of the shorts), because the shorts lie along the touched nets' new wires, not at their pins.
In attempt 3 three of the five violations were M2 shorts
between a touched net and a held one (``_007386_`` and ``net23728``, ``_004782_`` and
``_013650_``, ``_002943_`` and ``_003128_``). The other two were M2 spacing between the
supply rails and two of the gated clock nets that the main route had left in violation at
the same places (``clknet_0_u_miss.g_entry\[3\].gclk_split_2`` at 44.83, 176.86 um, and
``u_miss.g_slot\[1\].g_beat\[0\].gclk_split_16`` at 171.94, 207.37 um).

Grid: irB to irH, and r35
=========================

s1 read 3.32% on VDD and 4.54% on VSS at 135.5 mW, the worst VSS point at a data macro on the
west edge. Two causes were read from the configuration and the layout:

- The 12 um M9 pitch put one or two straps under a bump pad, and the VSS bumps, which stand at
  x = 50, 100 and 150 um only, had 18 feed points against 36 for VDD. The west 45 um of the die
  has no VSS bump.
- Over the macro rows M6 came every 16.2 um, so a macro's M4 pins reached M6 over up to 8 um
  of the 0.12 um M5 stripes.

Each trial read r33's final database, ran ``pdngen -ripup`` and then the grid script with the
change, and wrote a copy; the same steps with the unchanged script gave the same supply
wires, via for via (control). Its bump sources came from ``scripts/bump_sources.tcl`` on the
copy. Sign-off then ran ``--only power,ir`` on it with a configuration in build/ that differs
from ``signoff/hemipode_vdc.toml`` only in the database and the sources (irC and irH also
in limits without ``macro_mw``). Each took about 25 minutes at 2 threads. Signal wires were
not touched, so new M6 stripes overlap r33's M6 wires; the drop does not see that.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - Feed points
     - Power
     - VDD
     - VSS, worst point
   * - s1
     - r33 as built
     - 36 + 18
     - 135.5 mW
     - 3.32%
     - 4.54%, data macro (21.94, 261.89)
   * - irB
     - M9 every 10 um, VSS at x = 5 + 10k, VDD at 10 + 10k
     - 48 + 36
     - 135.5 mW
     - 2.83%
     - 3.03%, tag macro (21.94, 108.05)
   * - irD
     - irB and M8 every 10 um
     - 48 + 36
     - 135.5 mW
     - 2.57%
     - 3.61%, data macro (21.94, 43.01)
   * - irE
     - irD with M8 and M9 2.0 um wide
     - 48 + 36
     - 135.5 mW
     - 2.21%
     - 3.06%, tag macro (21.94, 108.05)
   * - irF
     - irB and M6 every 5.4 um over the tag tier
     - 48 + 36
     - 135.5 mW
     - 2.66%
     - 2.95%, data macro (21.94, 261.89)
   * - irG
     - irB and M6 every 10.8 um over both macro rows
     - 48 + 36
     - 135.5 mW
     - 2.61%
     - 2.74%, clock buffer (4.00, 300.24)
   * - irC
     - r33 as built
     - 36 + 18
     - 83.5 mW
     - 2.09%
     - 2.90%, clock buffer (31.83, 291.6)
   * - irH
     - irB
     - 48 + 36
     - 83.5 mW
     - 1.76%
     - 1.97%, tag macro (21.94, 108.05)

irG was taken first (commit e8ff0d0) and tried in a build: r35 is r33's flow with that grid,
synthesis to global route at 4 threads. Its tree met the stage's target (setup -19.35 ps
after the repair, against r33's -13.26; hold +0.58 ps, 3,800 hold buffers), and its first
global route reached no overflow after 5 extra iterations (r33: 3), 1,499,644 um. The repair
that follows (268 setup endpoints, 473 hold buffers, 560 s) and its incremental global route
then ended in congestion::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

M6 is the only horizontal signal layer over the macros, and irG took 5% of it there against
4%. Its placement and tree are in ``r35_cts.png`` (the tree database, cells in red), with the
same arrangement as r33's (``r33_cts.png``); the failed global route wrote no congestion map. M6 went back to 16.2 um (commit 76ef119); the M9 change of irB stays, since M8 and M9 carry
no signals. Why irD's denser M8 raised the VSS drop was not read.

The power behind these figures
------------------------------

Sign-off's 135.5 mW holds 113.6 mW in the macros. Its ``instances.tsv`` gives each macro
2.42 mW of internal power from its clock pin (1.345 pJ at each edge, at 900 MHz) and
0.13 mW of leakage, whatever its enables do, 61.6 mW for the 24; the limits' ``macro_mw``
(2.5 mW a data macro, 1.5 mW a tag macro, 52 mW in all) comes on top, since sign-off adds it
to each instance. The specification plans 52 mW for the macros in all. irC and irH ran with
limits that leave ``macro_mw`` out, at 83.5 mW, the macros still at 61.6 mW: the taken grid
then drops 1.76% and 1.97%, within the 2.5% planned. Those two runs are only readings: the
limits stand, and the ``ir`` row of ``signoff/pending`` says how they meet the specification.

Hand-off views on r33
=====================

``make views VIEWS_RESULTS=<r33's results>`` built every view from r33's final database
(10 minutes), and ``views-check`` passed. The slow and fast SPEF are the same extraction,
since the platform has one extraction corner. This tried the targets on a routed database;
the views of the signed-off database are still to be built.

Where the ECO stage stands
==========================

Holding the untouched nets makes the route local and fast (iteration 0 in about 6 minutes at
10 threads, against about an hour), but it fails in two ways on this block. New and moved
cells that land under held wires cannot be reached: with the flow's own cells the repair adds
259 hold buffers, and 22 M2 shorts remain after iteration 4. And the router's tile
iterations, which take larger regions round the remaining violations, grow by about 2 GB a
thread and more than the machine's 47 GB. Neither a second route in the same session nor
routing in advance the held nets near touched pins served (attempts 4 to 6, and the 0.1 um
trial). What is left to try is a route of the held nets named in the violations in a fresh
session, and fewer threads or fewer iterations for the tile iterations; neither has run.

