====================================================
r38e to r40e: the ECO stage's extraction and route
====================================================

These runs take the ECO stage (``flow/eco.mk``, ``flow/scripts/eco.tcl``) on r37's detailed
route (``5_3_fillcell.odb`` of commit 981332d's flow, which equals r33's) from sign-off run s2's
thousands of geometry errors towards a routed result. The RTL is that of commit 8f875b2 in all
of them, and each ECO ran at 8 threads in the flow's own folder.

Why s2 found thousands of errors
================================

Sign-off run s2 on r37e counted 27,583 V1.M2.EN.2, 2,010 M3.S.6 and 478 M2.S.6 markers,
thousands of corner spacings on M2 to M5, 17,755 minimum areas on M2 and 6 open nets, spread
over the whole die, where r37e's router had reported 62 violations. Read on r37e's
``5_route.odb`` with the router's own check (``drt::check_drc`` on a box of 12 x 12 um at
x 80 to 92, y 130 to 142 um), the same box held 21,117 markers (8,720 shorts, 7,100 rect-only,
2,877 minimum areas, ...), and none on the ECO's input ``5_3_fillcell.odb``. A held net such as
``net17515`` had the same shapes before and after when its wire is walked with odb's path
iterator (some segments split at vias), but its encoding had changed from the router's (one
path per segment, 1,299 codes) to an ordered tree (572 codes), and the check read segments of
it on another layer: a short to VDD on M2 where the net has M3.

Each ECO up to r37e extracted parasitics in its own session, before its repair and after its
route. ``extract_parasitics`` orders every net's wires again (odb's wire ordering), and the
database written afterwards carries the new order. Probes on ``5_3_fillcell.odb``:

.. list-table::
   :header-rows: 1

   * - Session
     - Markers in the box
   * - read, check
     - 0
   * - read, ``check_antennas``, check
     - 0
   * - read, detach and attach one net's wire, ``repair_antennas``, check
     - 0
   * - read, ``extract_parasitics``, check
     - 19,954 (the probe net's codes: 1,299 to 572)

So the stage now extracts in sessions of its own that write no database
(``flow/scripts/eco_extract.tcl``, run by ``eco-stage`` before and after ``eco.tcl``), and
``eco.tcl`` reads the SPEF that the first wrote. The flow's final stage writes
``6_final.odb`` before it extracts, so it is not affected.

r38e: extraction apart
======================

First attempt: the plain route
------------------------------

With clean wires the held nets' reason could be gone, so the first attempt routed the touched
nets among all others as ordinary nets, as the flow's own incremental route does
(``ECO_HOLD_NETS`` = 0). The router took its first iteration across every net again: 10%
after 5 min 24 s at 19.2 GB, 27.7 GB before 20%, on its way past the machine's 47 GB as r34e's
first attempt had been (44 GB at a quarter). It was stopped; the held route is the default
again.

Second attempt: held nets, port buffers, 2 ps hold margin
---------------------------------------------------------

``make eco FLOW_CORES=8`` with ``ECO_HOLD_NETS`` = 1, the nets with M1 or M2 wires over a new or
changed cell released (margin 0), a buffer between each scan output's gate and its port
(sign-off's port_buffers item in s2), and hold repaired to 2 ps (1 ps left -0.4 ps in s2).
Its log:

- ``[INFO FLW-0980] ECO: 8 scan output ports buffered``
- repair_design: 21 slew and 1 capacitance violations, ``Inserted 35 buffers in 21 nets``
- setup repair: ``Resized 95 instances: 24 up, 0 up match, 0 down, 71 VT``, 29 pin swaps,
  -8.7 ps left at the pick flops
- skew: 4 buffers, before ``u_miss.pick[7]``, ``[9]``, ``[6]`` and ``[4]``
- hold: 55 endpoints, ``Inserted 61 hold buffers``
- ``FLW-0971``: 289 nets over 194 new or changed cells; ``FLW-0961``: 108 cells added,
  794 nets touched; ``FLW-0966``: 77,429 nets held with 1,731,212 shapes
- route: 3,058, 544, 348, 78 and 46 violations after iterations 0 to 4, 32 after the
  guide-tiles iteration (19 min 36 s, peak 30.6 GB); 12 held nets named in what is left

The stage's report (``5_4_eco.rpt``, its own extractions before and after):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Worst setup, SS
     - -67.9 ps
     - -92.2 ps
   * - Setup TNS
     - -3,458.0 ps
     - -8,296.1 ps
   * - Worst hold
     - -4.5 ps
     - +2.1 ps
   * - Pins over 320 ps of slew, SS
     - (the stage's report lists none; repair_design found 21 nets)
     - 61 (worst ``place22045/A``, 435.4 ps)
   * - Router violations
     - 36
     - 32

The worst path runs from ``u_miss.op_entry[0]`` through ``place22047`` and ``net22046`` (63
pins) to ``place22045``, which the setup repair sized from ``BUFx5_ASAP7_75t_SL`` to
``BUFx6f_ASAP7_75t_SL`` and the legaliser moved by 2.7 um; so ``net22046`` was routed again in
full. Its wire went from 41.6 um of M3, 38.2 of M4, 29.2 of M2 and 12.0 of M5 to 64.5 um of M3,
47.4 of M2, 12.5 of M4 and 3.6 of M5, with 299 vias against 236, and the slew at
``place22045/A`` rose to 435 ps: the same net and load as r37e's.

The final stage (00:36 to 00:42), the clock report (pass at SS, TT and FF; at SS ``clk`` skew
98.7 ps, port registers within 54.2 ps of the mean against 55.6) and the scan shift simulation
(``SCAN PASS``, 100 s) passed on its final database.

Sign-off run s3 on r38e
-----------------------

``signoff run signoff/hemipode_vdc.toml -j 12 --out build/signoff/s3`` (signoff 1.6d, 23 min).
Against s2:

.. list-table::
   :header-rows: 1

   * - Check
     - s2 (r37e)
     - s3 (r38e)
   * - drc, rules that stock blocks do not break
     - 8 database shapes missing from the GDS; 27,583 V1.M2.EN.2, 2,010 M3.S.6, 478 M2.S.6,
       28 V1.S.3, 4 M4.S.2, 1 M2.S.2
     - all shapes in the GDS; 119 M3.S.6, 34 M2.S.6, 10 M4.S.2, 4 M5.S.2
   * - routing (sign-off's own rule check)
     - 932, 5,110, 2,408 and 325 corner spacings on M2 to M5, 17,755 minimum areas on M2, 9
       shorts on M2 and more
     - 88, 271, 25 and 6 corner spacings on M2 to M5, 105 end-of-line keep-outs on M2 to M5,
       23 end-of-line spacings, and more (20 of 23 items fail)
   * - opens
     - 6 (``net22878``, ``net17740``, ``_022402_``, ``_022404_``, ``_053128_``, ``net829``)
     - the same 6
   * - lvs shorts
     - 11
     - 2 (``net21528`` to ``net21555``; ``_018521_`` to ``net21550`` to ``net26087``)
   * - setup, SS
     - -89.3 ps (428 endpoints)
     - -92.2 ps (376 endpoints, -8.3 ns)
   * - hold, FF
     - -0.4 ps
     - passes
   * - electrical
     - 94 pins over 320 ps at SS; port_buffers fails
     - 61 pins over 320 ps at SS (worst ``place22045/A`` 431.8 ps); port_buffers passes
   * - ir, VSS
     - 3.03%
     - 3.03% (VDD passes)

So the extraction fixed the bulk of s2's geometry. What is left are rule errors between the
newly routed nets and held ones, which the router with held nets did not count, the six opens,
and slower rerouted nets. r38e is not taken.

r39e: swaps inside the incremental global route
===============================================

The setup repair was limited to threshold-voltage swaps (``ECO_SETUP_SEQUENCE`` = ``vt_swap``),
which keep every pin: a probe on r37's extracted database (outside the flow) took setup from
-67.9 to -11.6 ps (TNS -37.5 ps) with 110 swaps and no cell added, leaving the pick flops to
the skew step. A swapped cell of the same outline and pins was no longer counted as moved, so
its nets kept their wires and their cells stayed locked. In the stage (103 swaps, 4 pin swaps,
408 nets touched) the route left 24 violations, but ``5_route.odb`` held 300 nets with two or
more pins and no wire, among them ``net22046`` and five clock leaf nets. The swaps had run
after ``global_route -start_incremental``, and the incremental global route routes again the
nets on each changed cell and destroys their wires; as those nets were not in the touched set,
the held route cleared their guides, and the router left them alone. The stage's own figures
after it (-32.8 ps setup, -39.0 ps hold) are those of a database with open nets; its final
stage was stopped and no sign-off ran.

Probe r39p: the global route takes wires
========================================

The r39e stage with a plain route and guides only on the touched nets, in a folder of its own
(6 threads). After ``global_route -end_incremental``, 304 nets outside the touched set had no
wire (``_001282_``, ``_001304_``, ``_002490_``, ...). The route's first iteration reached 10%
after 8 min 6 s at 17.5 GB, the growth of r38e's first attempt, and was stopped.

The six opens of s2 and s3 fit this, though the global route's own list was not read in those
runs: they lie within 10 um of ``place17985``, which r37e and r38e's setup repair sized and
moved, and they had neither wires nor guides after the stage; in r39e, with no sizing, they
kept their wires. The stage now counts every net with two or more
pins and no wire after the incremental global route as touched, so it keeps the global route's
guides and is routed (``FLW-0981``), and it makes the setup swaps before the incremental global
route starts, with pin swaps, cloning, buffer removal and last-gasp sizing off, and stops if
the swaps changed anything but a cell's threshold voltage (``FLW-0985``, ``FLW-0986``).

r40e: swaps first, wires set aside
==================================

First attempt: swaps before the incremental global route
--------------------------------------------------------

The threshold-voltage swaps ran before ``global_route -start_incremental``. The session stopped
in the first swap with signal 11 in the global router's callback
(``grt::GRouteDbCbk::instItermsDirty`` from ``odb::dbInst::swapMaster``), 4 minutes in.

Second attempt: wires set aside
-------------------------------

The swaps run first inside the incremental global route, with every signal net's wires
detached from their nets until ``global_route -end_incremental`` has run; then the wires come
back, but those of the touched nets. A check stops the stage if the swaps changed anything but
cells' threshold voltages (``FLW-0985``, ``FLW-0986``). The log:

- ``[INFO FLW-0988] ECO: 78121 nets' wires set aside``
- setup: ``Resized 121 instances: 0 up, 0 up match, 0 down, 121 VT`` (202 failing endpoints),
  ``FLW-0987``: 121 cells swapped
- 8 port buffers; repair_design ``Inserted 33 buffers in 21 nets``; skew: 6 buffers before
  ``u_miss.pick[7]``, ``[9]``, ``[6]``, ``[4]``, ``[5]`` and ``[10]`` (-14.7 to -0.8 ps before);
  hold: 56 endpoints, ``Inserted 62 hold buffers``
- ``FLW-0971``: 181 nets over 109 new or changed cells; ``FLW-0961``: 109 cells added, 400
  nets touched, 291 wires removed; ``FLW-0981``: 0 more nets without wires;
  ``FLW-0966``: 77,830 nets held with 1,766,260 shapes
- route: 1,484, 231, 134, 46 and 29 violations after iterations 0 to 4, 29 after the
  guide-tiles iteration (16 min 1 s, peak 26.5 GB at 8 threads)

Its report, on the stage's own extractions:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Worst setup, SS
     - -67.9 ps
     - -43.5 ps (8 endpoints)
   * - Setup TNS
     - -3,458.0 ps
     - -331.0 ps
   * - Worst hold
     - -4.5 ps
     - +2.1 ps
   * - Pins over 320 ps of slew, SS
     - (none listed)
     - 3 (``place21671/A`` 376.2 ps, ``place21669/A``, ``place21668/A``)
   * - Router violations
     - 36
     - 29

The worst path now runs from ``u_port1.sb_b_use[15]`` to bank 3's write data through two of
repair_design's new buffers (``wire27973``, ``wire27972``). The stage's log scan then failed
on 291 ``[WARNING ODB-0062] This wire has no net``, one for each touched net's wire destroyed
while detached; the stage now attaches such a wire before it destroys it. The final stage ran
by hand (``make final-stage``, 02:14 to 02:19) on the ECO's database.

A probe (outside the flow, 2 threads) ran the swaps once more on r40e's routed result with its
extracted parasitics, the wires set aside as above: 24 failing endpoints, ``Resized 18
instances: 0 up, 0 up match, 0 down, 18 VT``, and then setup +0.4 ps, TNS 0, hold +2.1 ps on
the same parasitics, since no wire changed. Its database was not written (the script was
edited while it ran). This step is now the stage's last (``flow/scripts/eco_vt.tcl``).

A clean-up round (``flow/scripts/eco_clean.tcl``) on a copy of r40e's route found 1,338
violations by the router's own check over the die, on 689 signal nets, and was killed for
memory (31.8 GB) at the start of its route's first iteration, beside r41e's ECO and sign-off
run s4.

r41e: the stage at commit c4ab99a
=================================

``make eco FLOW_CORES=8`` with the wires attached before they are destroyed and two clean-up
rounds. The ECO part repeated r40e count for count (121 swaps, 109 cells added, 400 nets
touched; 1,484, 231, ... 29 router violations) and its log carried no ODB-0062. The first
clean-up round found the same 1,338 violations on 689 nets and was killed for memory (32.4 GB)
as its route's first iteration began, beside sign-off run s4. The clean-up rounds are off
since (``ECO_CLEAN_ROUNDS`` = 0, commit c4ab99a), and the stage's last three steps ran by hand
as the stage runs them with no round (the commands of ``make -n eco-stage``): the extraction
of the result, the swaps on it, the log scan (``scan_logs: 4 logs clean``), then ``make
final-stage``. The swaps on the routed result: 24 failing endpoints, ``Resized 18 instances``
(all threshold voltage), and then, on the same parasitics, setup +0.4 ps, TNS 0, hold +2.1
ps.

On its final database the clock report passed at every corner (at SS ``clk`` 410.9 to 509.5
ps, mean 465.2 ps, skew 98.6 ps, pin slew 29.3 ps, its 3,839 port registers within 54.3 ps of
the mean against 55.6 ps; skew 69.5 ps at TT and 59.5 ps at FF), and the scan shift simulation
passed through all eight chains (``SCAN PASS``).

Sign-off runs s4 and s5
-----------------------

s4 is ``signoff run -j 6 --out build/signoff/s4`` on r40e (before the last swaps), stopped
after its drc and routing checks; s5 is ``signoff run signoff/hemipode_vdc.toml -j 12
--record --out build/signoff/s5`` at commit c4ab99a on r41e (23 min), which wrote
``runs/signoff.csv``. Their geometry is the same (the swaps move no shape); s5's verdict is
``SIGNOFF FAIL`` only because the parasitics check now passes under a pending row, which is
removed.

.. list-table::
   :header-rows: 1

   * - Check
     - s1 (r33, no ECO)
     - s3 (r38e)
     - s5 (r41e)
   * - routing
     - 24 rule violations, 2 shorts
     - 6 opens; 520 and more rule items
     - no open; 246 items: 45, 116, 8 and 3 corner spacings on M2 to M5, 48 end-of-line
       keep-outs and 10 end-of-line spacings on M2 to M5, 11 shorts on M2, M3, M5 and M6,
       4 metal spacings, 3 cut spacings, 1 cut short
   * - drc (judged rules)
     - 1 (V4.S.1-2-3)
     - 167
     - 82: 21 M2.S.6, 57 M3.S.6, 2 M4.S.2, 2 M5.S.2
   * - lvs
     - 2 shorts
     - 2 shorts, 6 opens
     - 5 shorts, no open
   * - parasitics
     - pass
     - 6 nets open
     - pass
   * - setup, SS, func
     - -67.8 ps (203 endpoints, -3.47 ns)
     - -92.2 ps (376 endpoints)
     - -1.6 ps (1 endpoint: ``mem_fill_beat`` to ``u_miss.pick[7]``)
   * - hold
     - -4.5 ps at FF (20 endpoints)
     - pass
     - pass (+2.1 ps at FF)
   * - electrical
     - 105 pins over 320 ps of slew at SS, 1 over capacitance
     - 61 pins over at SS
     - 3 pins over at SS (``place21671/A`` 376.2 ps, ``place21669/A``, ``place21668/A``);
       port_buffers passes
   * - ir
     - VDD 3.32%, VSS 4.54% (r33's grid)
     - VSS 3.03%
     - VSS 3.03% (21.2 mV at the tag macro of port 0, way 0); VDD passes
   * - power
     - 135.5 mW
     - not read
     - 135.6 mW

Every other check passed in s5, as in s1. What the ECO leaves, in order of size: the rule
errors between newly routed nets and held ones (227 of the 246 routing items name a net that
the stage added or routed again, by a comparison of each named net's wires in
``5_3_fillcell.odb`` and s5's database; the other 19 name only held nets, some with brackets
in their names that the comparison may have missed; 63 lie in the 20 um square at x 80 to 100,
y 140 to 160 um, around the square where r33's route left its violations), the 5 shorts, the three slew pins (the
inputs of ``place21671``, ``place21669`` and ``place21668``, up to 376 ps) and the one
setup endpoint, which the swaps' margin (``ECO_VT_SETUP_MARGIN`` = 5 ps, commit 243d501)
answers.

r42e: the committed stage, and sign-off run s6
==============================================

``make eco FLOW_CORES=8`` and ``make final FLOW_CORES=8`` at commit 243d501 (the swaps on the
routed result repair setup to a 5 ps margin) on r37's detailed route, 03:24 to 04:03. The ECO
part repeated r40e and r41e count for count (121 swaps, 109 cells added, 400 nets touched, 29
router violations). The swaps on the routed result: ``Resized 47 instances: 0 up, 0 up match,
0 down, 47 VT``; then setup +1.5 ps, TNS 0 and hold +2.1 ps on the stage's extraction, short of
the 5 ps asked. The stage's log scan passed on its five logs.

On its final database: clock report passing at every corner (at SS ``clk`` skew 98.6 ps, mean
465.2 ps, pin slew 29.3 ps, port registers within 54.3 ps of the mean), ``SCAN PASS`` through
the eight chains, the floorplan check passing (utilisation 42.0%, spine 51.0% and 55.0% with
the range entries' reserve, SLVT 5.9% of 87,268 cells, eight whole chains), and the four-state
check of ``6_final.v`` passing (``XCHECK PASS: no control output unknown over 1727 clk and 189
pclk cycles after reset``).

Sign-off run s6 is ``signoff run signoff/hemipode_vdc.toml -j 12 --record --out
build/signoff/s6`` on it (24 min), which wrote ``runs/signoff.csv``: ``SIGNOFF OPEN hemipode_vdc
(not signed off): 22 passed; open: routing, ir, drc, lvs, slack, electrical``. Its routing report
equals s5's line for line (246 items), and its drc (82 markers), lvs (5 shorts), slack (``fail
setup/func/SS: -0.001619 ns ... mem_fill_beat to u_miss.pick[7]$_SDFF_PP0_/D; 1 of 28843
endpoints miss``; hold +2.1 ps at FF, +6.3 ps at SS), electrical (3 slew pins) and ir (VSS
3.0274%) items equal s5's: the 29 more swaps moved no figure that sign-off reports. Parasitics
passes, and its pending row is removed. Power 135.6 mW.

Records: ``runs/r42e_routed.png`` is the final stage's routing image of r42e
(``final_routing.webp.png``), scaled with ImageMagick (``convert -resize 315x -colors 256``).

By class
========

The base revision's open classes, from s1 (r33, no ECO stage) to s6 (r42e), with each class's
cause and what the stage now does about it:

.. list-table::
   :header-rows: 1

   * - Class
     - s1
     - s6
     - Cause and fix
   * - routing, drc, lvs
     - 24 rule items, 2 shorts; 1 deck marker
     - 246 items, 11 routing shorts; 82 deck markers; 5 lvs shorts; no open
     - The held route's new wires against held ones (open). s2's thousands came from the
       extraction in the stage's session (fixed, ``eco_extract.tcl``); s2 and s3's six opens from
       the incremental global route taking wires (fixed, wires set aside)
   * - slack
     - setup -67.8 ps (203 endpoints), hold -4.5 ps (20)
     - setup -1.6 ps (1), hold passes
     - Sizing moved pins and had long nets routed again and slower (r37e, r38e): setup now by
       threshold-voltage swaps only, before and after the route; hold to 2 ps
   * - electrical
     - 105 slew pins, 1 capacitance; port_buffers (1.6d)
     - 3 slew pins
     - Buffers at the scan outputs (fixed); three pins of placement buffers left
   * - parasitics
     - pass
     - pass
     - s2 and s3's open nets (fixed)
   * - ir
     - VDD 3.32%, VSS 4.54% (r33's grid)
     - VSS 3.03%, VDD passing
     - The committed grid; the limits' macro power counted twice (listed in ``signoff/pending``)
