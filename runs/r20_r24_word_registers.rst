r20 to r25: the word registers in their channels and the global route
=====================================================================

r20 is r19 built again from an empty build folder (commit 416edd2, 8 threads). Placement and
the tree gave exactly r19's figures (-3.2 ps placed, -18.4 ps and +2.8 ps after the tree, 3,505
hold buffers), so the flow repeats at a fixed thread count.

r20: global route of r19's placement
------------------------------------

The global route converged slowly, and each extra iteration took longer than the one before
(about 1.3 minutes at the tenth, 4 minutes at the thirtieth):

.. code-block:: text

   extra iterations         10     20     30
   congestion reports      433    292    106     (overflowed edges, 57 minutes to the 31st)

Its congestion report is mostly horizontal edges in the spine, and among their nets are the
macros' read outputs (``g_data_bank[3].u_data_bank.g_way[2].u_sram.rdata[65]`` and others),
which run from the channels across the spine to the word registers that the placer put there.
The run was stopped at the 31st iteration, since its placement was being replaced.

r21: word registers moved after global placement
------------------------------------------------

After global placement, ``flow/scripts/word_registers.tcl`` puts each of the 2,048 E2 word
registers at the height of its macro's ``rd_out`` pin, 0.6 um from that macro's face of the
channel, and each of the 16 clock gates in the middle of its registers. Detailed placement
legalises them (largest displacement 16.9 um). The script finds the registers by connection
and stops the stage unless every read pin drives exactly one register. A working tree at
6 threads gave:

.. list-table::
   :header-rows: 1

   * - Placed
     - r20 (= r19)
     - r21
   * - setup, TNS
     - -3.2 ps, -18.4 ps
     - -12.9 ps, -25.7 ps
   * - legalised wirelength
     - 1,065,845 um
     - 1,054,575 um
   * - data channels
     - 11 to 17%
     - 25.0 to 27.8%
   * - spine, with the range entries
     - 63.6%, 69.1%
     - 60.7%, 66.2%

The spine still misses 65% with the range entries by 1.2 points.

r22: spine capped during global placement
-----------------------------------------

r22 added a partial blockage at 85% over the spine for global placement, and held the word
registers fixed (FIRM) beside their pins during global placement instead of moving them after
it. The macro placer counts a partial blockage as full (MPL-0065, the movable cells do not fit),
so the cap was moved from the floorplan into the global placement's first hook. The spine then
read 52.8% (58.3% with the range entries) after global placement, but the placement was
unusable:

.. code-block:: text

   [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
   Automatically adjusting to uniform density 0.6500.
   [INFO GPL-1012] Total routability artificial inflation: 4233.11 (+45.99%)

r21 and r20 had been raised to 0.60 the same way, with no routability inflation. With the cap,
the routability mode ran 1,051 iterations and spread single paths over the die: the tag compare
into ``u_miss.vic_tag[28]`` crossed it from x = 185 um to x = 4 um, and placed setup after repair
was -535.9 ps. The cap was dropped.

r21's move was taken into the flow (commit a00728a), and r23 builds that commit at 8 threads
through the tree and the global route.

r23: the flow's run of r21's change
-----------------------------------

r23 builds commit a00728a from an empty build folder at 8 threads. Its placement is exactly
r21's, made at 6 threads (-12.9 ps, TNS -25.7 ps, 75,214 cells, spine 60.7% and 66.2%), so
this flow repeats across thread counts too. After the tree, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - After the tree
     - r20 (= r19)
     - r23
   * - setup, TNS
     - -18.4 ps, -60 ps
     - -44.2 ps, -198.6 ps
   * - hold
     - +2.8 ps
     - +4.2 ps
   * - hold buffers
     - 3,505
     - 3,844

The setup misses are few and inside the miss unit's victim choice (``u_miss.pick``, five
endpoints to -30.6 ps when read again from the written database) and port 1's queue head
(``u_port1.head``, three to -21.5 ps).

r24: word registers held during global placement
------------------------------------------------

r24 is r22 without the spine cap: the word registers are FIRM beside their pins during global
placement and freed after it (working tree, 4 threads). Global placement again kept a large
routability inflation (4,815 um2, +52%), but the placement was sound:

.. list-table::
   :header-rows: 1

   * - Placed
     - r23
     - r24
   * - setup, TNS
     - -12.9 ps, -25.7 ps
     - -3.5 ps, -11.9 ps
   * - legalised wirelength
     - 1,054,575 um
     - 1,163,014 um
   * - spine, with the range entries
     - 60.7%, 66.2%
     - 57.7%, 63.2%
   * - cells
     - 75,214
     - 76,147

The pair multiplexers now follow their registers out of the spine. After the tree, though, its
hold repair stopped early:

.. code-block:: text

   [INFO RSZ-0046] Found 3601 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 25 hold buffers.
   worst slack max -35.55
   worst slack min -6.17

Read again with the flow's constraints and clock wire setting, only four endpoints were short
after the tree, the worst by 6.2 ps (``u_miss.flush_tag[32]/SI``, then ``u_miss.ack_id_q/SI``,
a column word register's scan enable and a fill beat register, each within 1 ps). Many more
stand between zero and the repair's 5 ps margin, where r23 placed 3,844 buffers. Why the
repair gave up has not been read. r24 was stopped at the global route, and r23 went on as the
base; with its better spine density and setup, r24's placement is the next candidate.

r23's global route
------------------

With the platform's reserve of 0.25 on every layer, r23's global route did not converge. Its
overflow fell and rose again, all of it on horizontal edges in the spine (52 of 61 at the
fortieth iteration, the rest in the tier):

.. code-block:: text

   extra iterations         10     20     30     40     50     60
   congestion reports      268    130     35     61     36     not converged

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_miss.g_slot\[0\].g_beat\[1\].gclk_split_10

After the sixtieth iteration the router dropped a clock net's non-default rule and started
another sixty. That run was stopped after 2 hours 10 minutes.

r25: a lower reserve on M4 and M6
---------------------------------

M6 carries the spine's supply straps as well as signals, and the platform's reserve left it
32.4% short of its tracks. r25 is r23's tree database routed again with the reserve of M4 and
M6 at 0.20 (``flow/scripts/pre_global_route.tcl``), set before the global route so that the
placement is unchanged. The router converged by the 28th extra iteration (31 minutes):

.. code-block:: text

   extra iterations         10     20     28
   congestion reports       59      6      0

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              614899        290426           47.23%             0 /  0 /  0
   M3              854405        583974           68.35%             0 /  0 /  0
   M4              665201        292146           43.92%             0 /  0 /  0
   M5              933705        486413           52.09%             0 /  0 /  0
   M6             1052109        326445           31.03%             0 /  0 /  0
   M7              867924        271845           31.32%             0 /  0 /  0
   Total          4988243       2251249           45.13%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1488432 um

On global-route parasitics, after the slew repair, 1,554 endpoints missed setup, the worst by
-70.6 ps at the arbiter (``u_arbiter.a_blocked[0]``); r18 had read -363.9 ps at the same point.
The lower reserve stands only if the detailed route of this floorplan converges with it.

The repairs at global route then brought setup to -28.6 ps over 8 endpoints (TNS -89 ps; the
worst at ``u_miss.pick[0]``). Hold repair stood at -28.3 ps on a scan input
(``u_port0.g_buffer[3].set[7]/SI``) for hundreds of its iterations, as r18's had at -73 ps.
It ended with 31 hold buffers (RSZ-0064) and -8.6 ps on that endpoint. The stage's own report,
made after the incremental global route that follows the repairs, read far worse:

.. code-block:: text

   globalroute__timing__setup__ws   -900.495
   globalroute__timing__hold__ws      -8.56853
   place20418/Y -> place20414/A     slew 1435 ps, wire 479 ps   (u_miss.op_entry[0] to a column's wd_in)
   _061553_/Y  -> place15618/A      slew 1277 ps, wire 372 ps

Two nets of the miss unit's write data to the columns carry most of the 1.8 ns, each with a
wire delay of several hundred picoseconds, which points at long detours in the
rerouted guides rather than at the logic. Detailed routing was started from this database (at
14 threads, r25 continued); the ECO stage repairs on extracted parasitics.

r25's detailed route
--------------------

The first start (14 threads) was ended in its first iteration. The second ran from the same
global-route database at 8 threads with the platform's settings and was stopped at the start
of its fourth iteration, after 4 hours 47 minutes, to land the records. Its counts:

.. code-block:: text

   iteration       0         1         2
   violations  80,558    31,513    30,178
   elapsed     72 min   122 min    92 min      peak memory 35.1 GB

   iteration 2     M2     M3     M4     M5     M6   V3..V6
   Short         2197   1650   1449    224     92      206
   eolKeepOut    5466   2803   4240    933    170        0
   Metal Spac.    706   3269    954    220     43        0
   EOL           1287    870    823    193     33        0
   CutSpcTbl        0      0      0      0      0     1753

The repair passes took 61% off in iteration 1 and only 4% in iteration 2. The violations are
pin access and spacing on M2 to M4, where the global route used 47%, 68% and 44% of its
tracks on average and much more in the spine. At this rate the route would not have ended
within a session, so no routed database, DRC count or ECO run exists. The congestion map of
the same global route (``r25_congestion.png``, from ``flow/scripts/place_route_probe.tcl`` run by the flow's
``run`` target with ``PROBE_STAGE=4_cts`` on r23's tree database, at 2 threads, which reaches
the same 1,488,432 um) shows the
spine band and the tag tier as the hottest part of the die, with the strips and channels
beside the columns cool:

.. image:: r25_congestion.png

The 0.20 reserve on M4 and M6 is therefore not confirmed, and the floorplan's spine needs more
room or less traffic before the next detailed route. The guides also hold 542 nets whose
route leaves their pins' bounding box by more than 20 um (the two worst of the miss unit's
capture tag by 234 and 198 um), read from the database's guides.
