=====================================================
r45: scan_en bounded at pclk, and make signoff-base
=====================================================

r45 is the base revision built from committed files on a new machine: synthesis, floorplan and
placement of commit e94c2be (the same inputs as r37), then the clock tree and every later stage
with the ``constraints/flow.sdc`` of that commit, which bounds ``scan_en`` at its ``pclk``
endpoints. The RTL is that of commit 8f875b2. Stages ran at 8 threads, the detailed route at 12.

The scan_en bound
=================

The flow's constraints cut every path from ``scan_en`` to ``pclk``, with the reason that
sign-off times those endpoints in shift mode. Sign-off holds ``scan_en`` constant in both modes,
so chain 7's scan enables, the APB completer's clock gates and chain 7's ``scan_out`` gate had
no bound in any run. ``scripts/scan_enable_timing.tcl`` lists every endpoint in the fanout of
``scan_en`` and fails on one without a setup or a hold path from it. On r45's global placement
(``3_3_place_gp.odb``, SS, placement estimates):

.. list-table::
   :header-rows: 1

   * - ``flow.sdc``
     - Endpoints
     - Without a path
     - Verdict
   * - previous (``set_false_path -from scan_en -to pclk``)
     - 12,625
     - 62, all ``pclk`` (``scan_out[7]``, ``u_apb`` flops' SE, clock gates)
     - FAIL
   * - e94c2be (``set_max_delay 10000`` and ``set_min_delay 0`` to ``pclk``)
     - 12,563 ``clk``, 62 ``pclk``
     - none
     - pass

The ``clk`` endpoints keep their multicycle of nine ``clk`` periods. The new bound had nothing
for the repairs to mend: the clock tree stage inserted 3,480 hold buffers and the global route
stage 647, with 1,488,778 um of global route, as in r33 and r37.

One finding came from a trial of ``make routed-checks`` on the global route database: with
placement estimates and the platform's clock wire resistance the check read -38.0 ps of hold
at FF on 164 ``clk`` endpoints. The flow estimates clock wires on M5 (``cts_setup.tcl``), and
with that setting the same database reads +4.4 ps (commit 600d121). Routed databases are timed
on their SPEF.

Route and ECO
=============

The detailed route repeated r37 count for count (33,879, 5,544, 4,514, 267 and 51 violations
after iterations 0 to 4, 36 after the guide-tiles iteration), in 4 h 4 min at 12 threads with a
landing check and a trial of the routed checks beside it. The ECO stage (r45e, 8 threads, 1 h 4 min) repeated r44e round for
round:

.. list-table::
   :header-rows: 1

   * - Round
     - Cells added
     - Nets touched
     - Router's count
   * - 1
     - 113
     - 405
     - 23
   * - 2
     - 2
     - 24
     - 10
   * - 3
     - 1
     - 16
     - 31
   * - swaps on the routed result
     - 40 swapped
     -
     -

make signoff-base
=================

``make signoff-base`` ran the routed checks beside sign-off run s9 (``SIGNOFF_ARGS='-j 10
--record'``) on r45e's ``6_final.odb``. Every routed check passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - SCAN PASS through all eight chains (1,782 or 1,783 flops on chains 0 to 6, 59 on chain 7)
   * - clock report
     - pass at SS, TT and FF; ``clk`` skew 98.6, 69.5 and 59.6 ps, port registers 54.3 ps from
       the mean at SS against 55.6
   * - floorplan and threshold-voltage check
     - pass; utilisation 42.0%, spine 51.1% (55.0% with the range entries), SLVT 6.0% of 87,275
       cells
   * - ``scan_en`` timing, extracted
     - pass on 13,610 endpoints; see below
   * - four-state check of ``6_final.v``
     - XCHECK PASS

::

  scan_en timing at slow (extracted), 13610 endpoints
  check  clock  endpoints   worst (ps)   negative
  setup  clk        13540       7754.9          0
  setup  pclk          70       8184.3          0
  hold   clk        13540         40.8          0
  hold   pclk          70        348.2          0
  scan_en timing at fast (extracted), 13610 endpoints
  setup  clk        13540       8455.0          0
  setup  pclk          70       8756.5          0
  hold   clk        13540          1.2          0
  hold   pclk          70        199.5          0

The 70 ``pclk`` endpoints are chain 7's 59 flops, ``scan_out[7]`` and the APB completer's clock
gates with the flow's split copies of them. The ``clk`` hold at FF has 1.2 ps to spare; the ECO's
hold repair works to 2 ps with both corners loaded in one session.

Sign-off run s9 gave SIGNOFF OPEN: 24 checks passed and routing, drc, lvs and ir stayed open,
each with the figures of s8 on r44e, as the pending rows state::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  OPEN  lvs          6 of 7 items passed
  OPEN  ir           1 of 2 items passed
  OPEN  routing      4 of 19 items passed
  OPEN  drc          3 of 7 items passed
  SIGNOFF OPEN hemipode_vdc (not signed off): 24 passed; open: routing, ir, drc, lvs

Setup is +3.6 ps at SS (``mem_fill_valid`` to a fill beat's clock gate enable), hold +2.1 ps at
FF and +7.2 ps at SS, slew at most 319.3 ps against 320 (``output1551/A``), power 135.6 mW, and
the VSS drop 3.03% against 3%. s8's verdict was FAIL only because two stale pending rows were
listed; with them removed the same database gives OPEN.

Failing demonstrations
======================

Each step of ``make routed-checks`` was run once on a bad input and failed:

.. list-table::
   :header-rows: 1

   * - Step
     - Bad input
     - Result
   * - the target itself
     - ``CHECKS_WORK`` naming a folder without a routed database
     - every step failed and the target ended with ``routed-checks: missing FAIL: scan-shift
       clock-report floorplan-check scan-enable-timing xcheck``
   * - clock report
     - r45's placed database, which has no clock tree
     - ``clock_report: clk has no clock tree``, FAIL at every corner
   * - floorplan and threshold-voltage check
     - r45's placed database with every LVT and RVT cell swapped to its SLVT twin
       (``swapMaster``, 72,426 cells)
     - ``SLVT share 100.0% of 76482 cells``, MISS
   * - ``scan_en`` timing, cover
     - ``flow.sdc`` with the previous cut to ``pclk`` added (``make ci``'s ``scan-enable-cover``)
     - 62 endpoints without a path, FAIL
   * - ``scan_en`` timing, slack
     - r45's placed database with slack judged, before ``scan_en`` is buffered
     - setup -70,143.5 ps on 12,297 ``clk`` endpoints, FAIL
   * - scan shift, four-state check
     - the existing demonstrations of ``make ci`` (a cut chain, a register without its reset)
     - both fail as expected in every landing check

Not run
=======

The final revision has not been built on a routed base, so ``make signoff-final`` (its flow to
GDS, its routed checks, the outline check and its sign-off run) has not run.
