r26 to r29: a taller spine, the scan-out gates at their pins, and scan_en over nine periods
===========================================================================================

r25's detailed route of the 63.7 um spine stopped at 30,178 violations after three iterations
(``r20_r24_word_registers.rst``), with the spine band the hottest part of its global route. r26
and r27 give the spine more rows; r28 and r29 mend two faults of the flow that r26 showed after
its tree. All four start from commit 0c7c9b1 (RTL of 8f875b2) with the changes named, in
working trees, each built in its own folder.

r26 and r27: 13.5 and 27 um more spine
--------------------------------------

The core grows in height only (``flow/config.mk``); the floorplan script places the north row
against the core's top edge, so every added row goes to the spine. r26 adds 50 rows (core
189.054 x 289.44 um, spine 77.2 um) at 8 threads, r27 100 rows (spine 90.7 um) at 6 threads.
From the floorplan check and the stage reports of the placed databases:

.. list-table::
   :header-rows: 1

   * - Placed
     - r23 (spine 63.7 um)
     - r26 (77.2 um)
     - r27 (90.7 um)
   * - spine, with the range entries
     - 60.7%, 66.2%
     - 49.3%, 53.8%
     - 43.9%, 47.7%
   * - cells in the spine
     - 6,050 um2
     - 5,997 um2
     - 6,290 um2
   * - utilisation
     - 42.7%
     - 38.7%
     - 35.7%
   * - legalised wirelength
     - 1,054,575 um
     - 1,079,566 um
     - 1,134,785 um
   * - setup after repair, TNS
     - -12.9 ps, -25.7 ps
     - -3.3 ps, -10.5 ps
     - -4.9 ps, -16.7 ps
   * - cells
     - 75,214
     - 75,564
     - 76,467

With more free area, global placement no longer raises its target density (GPL-0302 in r20 to
r23) and runs its routability mode instead (inflation +41% in r26, +43% in r27). r27 spreads
the spine's logic over the extra rows and pays 5% of wire for it; r26 was taken on, and r27
was stopped after its placement. r26 meets the spine's 65% with the range entries, so that
pending row is closed.

r26's global route of its tree database, with the reserve of the time (0.25, with M4 and M6 at
0.20), converged after 3 extra iterations (r25: 28):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              685498        277725           40.51%             0 /  0 /  0
   M3              946718        602170           63.61%             0 /  0 /  0
   M4              734672        290134           39.49%             0 /  0 /  0
   M5             1001890        477776           47.69%             0 /  0 /  0
   M6             1099047        301933           27.47%             0 /  0 /  0
   M7              910828        247184           27.14%             0 /  0 /  0
   Total          5378653       2196922           40.85%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1419041 um

r26 after its tree: the scan-out gate's wire
--------------------------------------------

Setup repair after r26's tree stopped at -334.6 ps with 1,715 endpoints short (r23: -42.7 ps,
12 endpoints), after about 2,000 iterations on one endpoint:

.. code-block:: text

      final |      40 |     157 |       25 |     39 |     1 |    -0.0% | -334.568 |  -217721.7 |  -104283.9 |   1715 | scan_out[6]
   [WARNING RSZ-0062] Unable to repair all setup violations.

   load_slew22288/Y (BUFx24_ASAP7_75t_SL)      1444.4 v
   scan_out_gate_6/Y (AND2x6_ASAP7_75t_SL)     1513.0 v   cap 79.5 fF
   scan_out[6] (out)          slew 1317.5   436.6   1949.6 v

The scan stitch put each chain's AND gate with ``scan_en`` at the chain's last flop. Chain 6
ends at (12.3, 289.4) um, in the north-west corner, and its pin is on the south edge at x =
124.5 um: the gate drove 290 um of an output port's net, which the repairs did not buffer.
``flow/scripts/scan_stitch.tcl`` now places each gate at its pin's x on the core's first row;
legalisation put the eight gates into the channel beside the pins, within 19 um. The long
wire is then the last flop's own net, which repair_design buffers.

r28 is r26's global placement with the gates so moved (the stitch runs in the global
placement's own hook, after the placer, so this is the database that the changed script
gives), then the flow's remaining placement steps at 6 threads: -7.0 ps and TNS -8.6 ps
placed, 1,079,512 um of legalised wire.

r28 after its tree: scan_en
---------------------------

Setup repair after r28's tree then stood at -202.7 ps on a clock gate's SE pin, for hundreds
of iterations, with 6,280 endpoints short, most of them scan enables:

.. code-block:: text

      1700* |      70 |      92 |       52 |     75 |     0 |    -0.0% | -202.732 |  -218977.3 |   -45904.7 |   6280 | u_port1.g_entry\[1\].u_cg_entry.u_icg_split_12/SE

flow.sdc timed scan_en at one clk period, to size its tree. The repairs build that tree after
the tree of the clock, as a string of load buffers (20 in series on the path to chain 6's gate
in r26), and on the taller die its far end reaches the clock gates late. The tester changes
scan_en only between shift and capture at the 100 MHz shift rate, so it has a shift period to
settle; sign-off holds it constant in both modes and checks none of its paths. flow.sdc now
checks its setup over nine clk periods (9.999 ns) and its hold at the launch edge, with that
reason written beside it, and the integration notes state the 10 ns settling time and that the
block has no at-speed launch from scan_en. r28 was stopped in that repair.

r29: r28's placement, tree and global route
-------------------------------------------

r29 builds r28's placed database through the tree with the new flow.sdc at 6 threads. Setup
repair started from 500 endpoints short (-184.7 ps) rather than 5,739, and ended at
-44.2 ps over 10 endpoints (TNS -188.5 ps), at the miss unit's victim choice
(``u_miss.pick[10]``), as r23 did.
After the hold repair (4,221 hold buffers; r23: 3,844) and legalisation, the tree's database read
-45.4 ps of setup (TNS -199.9 ps) and +4.3 ps of hold.

Its global route used the reserve by layer now in ``flow/scripts/pre_global_route.tcl``: 0.50 on
M2 and 0.40 on M3, to keep room for pin access where r25's detailed route failed, and 0.20 on
M4 and M5 and 0.15 on M6 and M7, where r25's global route left a third or more of the tracks
unused. On r26's tree database the same reserve had converged after 12 extra iterations with
216,338 um on M2 and 485,941 um on M3, against 277,725 and 602,170 um with the platform's, for
2.7% more wire. r29's global route converged after 8 extra iterations, and the whole stage,
repairs included, took 21 minutes 45 seconds (r25: 96 minutes):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              454495        214792           47.26%             0 /  0 /  0
   M3              726558        484121           66.63%             0 /  0 /  0
   M4              734672        319311           43.46%             0 /  0 /  0
   M5             1017245        528331           51.94%             0 /  0 /  0
   M6             1101335        344250           31.26%             0 /  0 /  0
   M7             1045229        339877           32.52%             0 /  0 /  0
   Total          5079534       2230682           43.92%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1450703 um

   final |      10 |     188 |       13 |      1 |    15 |    +0.0% |  -57.163 |  -212351.1 |     -340.1 |     10 | u_miss.pick\[9\]$_SDFF_PP0_/D
   [INFO RSZ-0032] Inserted 75 hold buffers.
   globalroute__timing__setup__ws   -57.18   (TNS -544.45 ps, after the incremental reroute)

The repairs at global route left setup at -57.2 ps, again at the victim choice, and hold met
with its 5 ps margin. Unlike r25 (-900.5 ps), the incremental reroute after the repairs
detoured no net.

Detailed routes of the taller spine
-----------------------------------

r26's tree database was routed globally once more without the repairs (its tree had the
unbuffered scan-out wire) and with the platform's reserve, and detailed routing was started
from it at 8 threads, to compare its first iteration with r25's at the same points. The router
reports its count as each tenth of the workers finishes:

.. code-block:: text

   iteration 0, workers done     30%      50%      60%      70%     elapsed at 70%
   r25 (63.7 um spine)        21,428   21,428   39,900   39,900     35 min
   r26 (77.2 um spine)        14,084   14,084   25,289   25,289     34 min

r26's route was stopped at 70% of its first iteration, so that r29's could have the memory
(26 GB at 8 threads).

r29's detailed route, at 10 threads from its global route with the reserve by layer:

.. code-block:: text

   iteration 0, workers done     30%      60%      90%     end
   r29                        10,361   18,130   24,866   37,872   (45.6 min)

   iteration        0          1          2
   violations   37,872      8,095     7,123
   elapsed     45.6 min   82.6 min   66.5 min     peak memory 35.7 GB

   iteration 1     M2     M3     M4     M5     M6   V3..V6
   eolKeepOut    1860    454    928    150     18        0
   Metal Spac.    158   1240    326     79     15        0
   EOL            416    128    199     34      4        0
   Short          342    306    258     26     12       10
   CutSpcTbl        0      0      0      0      0      528

Against r25 (80,558 and 31,513), iteration 0 left 53% fewer violations and iteration 1 74%
fewer. Iteration 2 took only 12% off (1,800 end-of-line keep-outs remain on M2), and the route
was stopped at the start of iteration 3, after 3 hours 22 minutes, to land: no routed database,
deck run or ECO run exists. The router's report after iteration 1, read by ``flow/scripts/drc_map.py``
(``r29_drt_iteration1_map.txt``), puts 7,336 of the 8,095 in the spine, 236 in the tag tier
and 268 and 255 in the two data rows (a third of the 759 outside the spine lie in the west
strip). Inside the spine they gather
in a few 10 um squares: 415 and 271 at x = 90 to 100 um, y = 140 and 190 um (the middle of the
die, between columns 1 and 2), and 289 at x = 130 um, y = 170 um; 111 of the spine's 152
squares read under 50. The spine's average density (49.3%) is therefore not what binds; its middle
is locally denser, and the next change is to spread it there (padding as in r30, or a density
cap over the middle third of the spine), judged by the same map.

r30: padding in detailed placement
----------------------------------

r29's iteration 0 below left most of its violations as end-of-line keep-outs, shorts and
spacing on M2, between the pins of neighbouring cells. r30 is r29's resized placement
legalised again with one site of padding on each side of every cell
(``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1``, working tree, 4 threads): -4.0 ps placed (TNS
-20.9 ps), 1,083,807 um of legalised wire (+0.4%), largest displacement 19.2 um. It was
stopped in the setup repair of its global route (then at about -31 ps), after its tree had
been built, so that r29's detailed route kept its memory (35 GB of 47); an earlier version of
this paragraph placed the stop in the tree's repair, which r30's log does not bear out. Its
tree, global route and first detailed-route iteration are in ``r30_r33_spine_middle.rst``.
