r13: global route of r12, stopped
=================================

Global routing (``do-5_1_grt`` of OpenROAD-flow-scripts, 7 threads, the platform's layer
adjustment of 0.25 on M2 to M7) was run on r12's database after the clock tree. The first pass
left the design far over capacity, and the extra iterations that should remove the overflow
barely moved it:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   congestion report after extra iteration 5:   16,115 tiles over capacity, overflow 31,653
   congestion report after extra iteration 10:  15,867 tiles over capacity, overflow 29,360

(The report lists at most 10,000 tiles of each direction, so both totals are lower bounds.)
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

The placement density of every region is at or under 65%, so the floorplan check could not
see this; the placer's own congestion estimate of r07 (20% of its tiles over capacity) was
the only early sign.

What comes next
---------------

This is a floorplan limit, not a setting: the channels and the layers over the macros cannot
carry the wiring between 24 macros and a spine of 7,000 um2 of logic. The next floorplan must
give the crossing wires room, for example wider interior channels (the edge channels now sit
at 48 to 54%), the tag macros out of the middle of the spine, a supply grid that leaves more of
M6 free over the macros, or data macros whose pin edges face fewer, wider channels. Each idea is to be judged by global routing of the
placed database, before the clock tree. Routing, GDS and the whole sign-off stay open until
then.
