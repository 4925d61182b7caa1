r08 to r10: scan chains and the clock tree
==========================================

These runs kept the RTL of r07 (3db3da5, PLB_ENTRIES = 16) and its floorplan, and added the
scan chains after global placement and the clock tree stage. Each was made from a clean clone
of the commit named, in the same build folder, with 8 threads.

r08: chains stitched by location
--------------------------------

``flow/scripts/scan_stitch.tcl`` runs after global placement. It finds each scan flop's clock
port through the clock gates, orders the flops of each domain along horizontal bands of 10.8 um
in alternate directions, puts every synchroniser's second stage behind its first, and cuts the
``clk`` order into seven chains of equal length. The tie cell on each ``scan_out`` gives way to
an AND of the last flop's QN with ``scan_en``.

The first landing attempt with chains failed sign-off's early checks, because the functional
SDC gave the scan ports a zero delay, which no port budget of the specification allows:

.. code-block:: text

   fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns
   fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 5 more: no [[timing.port]] gives output_ns

Without the delays, the flow's own constraint check stopped on ``scan_in`` (``There are 8 input
ports missing set_input_delay``). The functional SDC now holds ``scan_in`` low by case analysis,
and the AND keeps ``scan_out`` low, so neither port carries a path in functional mode. The early
checks then passed (run on commit b6c63d7, ``make place-early``).

r09: first clock tree
---------------------

The stock tree builder was tried first in diagnostic sessions on r07's placed database (not flow
runs), with the clock report of ``scripts/clock_report.tcl`` at each corner:

.. list-table::
   :header-rows: 1

   * - Tree
     - Skew, SS
     - Skew, TT
     - Worst clock pin slew, TT
     - Worst port register off the mean, SS
   * - stock, BUFx12, M5 wire model
     - 163 ps
     - not read
     - 267 ps (SS)
     - 72 ps
   * - clusters of 12 within 30 um
     - 180 ps
     - 138 ps
     - 174 ps
     - 53 ps
   * - clock gates split into local groups
     - 73 ps
     - 54 ps
     - 18 ps
     - 35 ps

The limits are 60 ps of clock pin slew at TT and 55 ps (5% of the period) between a port
register and the mean arrival. The stock tree left long leaf wires in two places: under the
clock gates whose flops spread over half the core (a level-2 buffer of ``u_port0.s3_gclk``
drove 10 flops over 82 x 61 um), and in the free-running flops thinly spread along the edge
channels. Cluster settings and ``repair_clock_nets`` did not reach those wires. Splitting each
gate's flops into groups of at most 24 flops and 40 um, each behind its own ICGx4, and the
free-running flops behind BUFx4 group buffers (``flow/scripts/clock_gate_split.tcl``) gave the
last row. The SRAM macros are taken off the clock for the tree and joined afterwards through a
BUFx4 of their own beside the nearest clock gate.

r09 ran this stage on r08's placement. The tree and the setup repair went through, but hold
repair inserted 11,182 buffers (2.0% of the area) and detailed placement then failed:

.. code-block:: text

   [INFO RSZ-0032] Inserted 11182 hold buffers.
   [INFO DPL-0034] Detailed placement failed on the following 181 instances:
   [INFO DPL-0035]  u_port0.g_entry\[3\].addr\[23\]$_DFF_P_

Nearly all the hold misses were on the shift paths (QN to SI), which the flow's repair sees
because ``constraints/flow.sdc`` leaves ``scan_en`` free. Neighbours on a chain ordered by
location alone sit under different clock gates, so the skew between them is up to 40 ps at the
fast corner, while the path is a bare wire. A diagnostic session on r07's unstitched placement,
where each SI was still tied to its own QN, needed 44 hold buffers.

r10: chains ordered by clock gate
---------------------------------

The stitch now orders each domain by clock gate (gates in band order of their centres), and
the flops of one gate in band order, so that neighbours on a chain mostly share one of the
gate's later groups and its leaf net.

.. list-table:: Placement, before and after the chains (floorplan check and the stage's report)
   :header-rows: 1

   * - Run
     - WNS placed
     - WNS repaired
     - TNS repaired
     - Spine
     - West
     - East
     - Interior
     - Spine with reserve
     - Utilisation
   * - r07 (no chains)
     - -118.5 ps
     - -4.5 ps
     - -59 ps
     - 55.8%
     - 55.9%
     - 48.4%
     - 39.5%
     - 62.6%
     - 51.8%
   * - r08 (chains by location)
     - -123.6 ps
     - -14.4 ps
     - -218 ps
     - 55.8%
     - 53.5%
     - 47.4%
     - 39.6%
     - 62.6%
     - 51.4%
   * - r10 (chains by clock gate)
     - -122.2 ps
     - -6.0 ps
     - -51 ps
     - 56.0%
     - 53.6%
     - 47.5%
     - 39.6%
     - 62.8%
     - 51.6%

The chain order cost nothing in placement. On r10's placement the clock tree stage, still
with a hold margin of 15 ps, found 6,398 hold misses (worst -58.1 ps) and inserted 7,858
buffers, and legalisation failed again, on 88 cells among the PLB refill registers, port 1's
input queue and their input buffers:

.. code-block:: text

   [INFO RSZ-0032] Inserted 7858 hold buffers.
   [INFO DPL-0034] Detailed placement failed on the following 88 instances:
   [INFO DPL-0035]  u_plb.fill_vpn_q\[45\]$_DFF_P_

The margin sat on top of sign-off's own hold uncertainty (8 ps) and derates, and turned nearly
every shift path into a miss. Besides the shift paths, the input ports need about 40 ps of
hold at their first registers, because their minimum external delay is 0 at the mean clock
arrival.

r12: hold margin of 5 ps
------------------------

The clock tree stage of commit 9070460 (hold margin 5 ps) was run by hand (``do-cts`` of
OpenROAD-flow-scripts, 5 threads) on r10's placed database in the same clone. It found 3,644
hold misses and inserted 3,563 buffers, and legalisation went through:

.. code-block:: text

   [INFO FLW-0956] 66 clock gates set to ICGx4_ASAP7_75t_L, 795 copies added
   [INFO FLW-0957] 582 free-running clk flops put behind 72 group buffers
   [INFO RSZ-0032] Inserted 3563 hold buffers.
   worst slack max -47.22
   worst slack min 4.09
   tns max -477.80

The worst setup paths end at the data macros' inputs (``ce_in``, ``wd_in``) and at port 0's S3
data registers, 40 to 50 ps short with placement parasitics. The tree added 4.5 points of
utilisation (51.6% to 56.1%), mostly clock gate copies, hold buffers and the ``scan_en``
buffer tree, which placement had left alone because ``scan_en`` is a constant in the
functional SDC. Global routing of r12 was started after this record was written; its result is
in the runs table when it exists.
