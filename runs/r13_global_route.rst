r13: global route of r12, stopped
=================================

Global routing (``do-5_1_grt`` of OpenROAD-flow-scripts, 7 threads, the platform's layer
adjustment of 0.25 on M2 to M7) was run on r12's database after the clock tree. The first pass
left the design far over capacity, and the extra iterations that should remove the overflow
barely moved it:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.

The congestion reports that the router writes every five extra iterations listed 16,115 tiles
over capacity with a summed overflow of 31,653 after the fifth, and 15,867 tiles with 29,360
after the tenth. A report lists at most 10,000 tiles of each direction, so both sums are lower
bounds.
The run was stopped in iteration 10 of 30. No detailed routing was attempted.

Where the overflow is
---------------------

The tiles of the report after iteration 10 were sorted by the floorplan region that holds them,
with the macro outlines of r12's database:

.. list-table::
   :header-rows: 1

   * - Region
     - Tiles over capacity
     - Overflow
     - Horizontal
     - Vertical
   * - over the macros
     - 11,066
     - 20,451
     - 15,343
     - 5,108
   * - spine between the macro rows
     - 2,945
     - 5,748
     - 4,218
     - 1,530
   * - interior channels
     - 1,706
     - 2,738
     - 473
     - 2,265
   * - west channel
     - 150
     - 423
     - 0
     - 423

Split by macro type, 13,020 of the overflow lies over the data macros (11,814 horizontal) and
7,431 over the tag macros in the middle of the spine (3,529 horizontal, 3,902 vertical). Two
thirds of the overflow lies over the macros, and three quarters of that is horizontal. The
macros block M1 to M4, so over them M6 is the only horizontal layer, and the supply grid and
the 0.25 adjustment take a third of it (the routing resource table reads 32% less on M6). The
signals that must cross the macro columns sideways, between the five pin channels and the
spine, therefore all meet on M6. The tag tier sits in the middle of the spine, so the spine's
logic lies in two strips of about 27 um above and below it, and the wires between them cross
the tags on M5 to M7 only. The interior channels themselves are 8.6 um wide and each
carries the pins of two data macros (about 270 each), so their vertical layers overflow too.

A second global route, on r11's placed database without the tree and with the same settings
but 10 extra iterations, ran to its end (19 minutes, 6 threads) and gives the totals by layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              576194        346505           60.14%             6 /  1 / 9805
   M3              784093        597135           76.16%             1 /  7 / 1736
   M4              604790        349072           57.72%             6 /  1 / 37937
   M5              881041        526998           59.82%             1 /  7 / 2800
   M6              831168        590293           71.02%            10 /  2 / 31592
   M7              833947        326500           39.15%             1 /  4 / 1088
   Total          4511233       2736503           60.66%            25 / 22 / 84958

Nine tenths of the overflow is on the horizontal layers (M2, M4, M6), while M7 is 39% used.
The load/store ports enter on the west edge and the memory links on the east edge, so much of
the traffic runs east and west. It can do so on M2 and M4 only in the spine and in the rows'
channels, and on M6 alone over the four macro columns.

The placement density of every region is at or under 65%, so the floorplan check could not
see this; the placer's own congestion estimate of r07 (20% of its tiles over capacity) was
the only early sign.

Layer adjustment
----------------

The platform's global routing script reserves a quarter of every layer (an adjustment of 0.25)
for the detailed router. The same global route of r11's placed database with 0.10 on M2 to M7,
and otherwise the same settings, ended with a twelfth of the overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              677482        352651           52.05%             4 /  1 / 411
   M3              920779        625469           67.93%             1 /  6 / 67
   M4              681080        301189           44.22%             5 /  0 / 1695
   M5             1029985        537925           52.23%             1 /  4 / 96
   M6             1075214        611247           56.85%             7 /  0 / 4713
   M7             1088951        300367           27.58%             1 /  2 / 25
   Total          5473491       2728848           49.86%            19 / 13 / 7007

A trial of the floorplan, in a scratch clone of this commit only, moved the tag tier down
against the south row, so that the spine's logic lies in one strip of 55 um instead of two of
27 um. It placed cleanly (utilisation 52.5%, every region under 65%, WNS -4.8 ps after repair),
and the same global route with the stock 0.25 ended at 74,437 of overflow instead of 84,958:
M2 fell from 9,805 to 5,789 and M4 from 37,937 to 32,737, while M6 stayed at 31,844. With
both the trial floorplan and the adjustment of 0.10 the overflow was 2,858 (M6 2,129, M4 559,
M2 96, the vertical layers 74).

So the stock reserve, not only the floorplan, accounts for most of the overflow. What is left
still sits on the horizontal layers (M6 and M4), and a smaller reserve is only safe if the
detailed router then finds no more violations than it can repair, which no run has tried yet.

What comes next
---------------

The next runs are to be judged at global route on the placed database, before the clock tree:
a per-layer adjustment with less reserve on the horizontal layers M4 and M6 than the stock
0.25, followed by a detailed route to see whether its violations converge; and floorplan
relief for the east-west traffic where the residual overflow sits, for example wider interior
channels (the edge channels now sit at 48 to 54%), the tag macros out of the middle of the
spine, or a supply grid that leaves more of M6 free over the macros. Routing, GDS and the
whole sign-off stay open until then.
