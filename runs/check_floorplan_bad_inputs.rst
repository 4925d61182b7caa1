Floorplan check on bad inputs
=============================

The floorplan check (``scripts/check_floorplan.tcl``) was run on the placed database of r05
and on two inputs spoiled from it, to see it fail. The commands were those of the
``floorplan-check`` target with ``CHECK_DB`` and ``CHECK_CONFIG`` changed:

.. code-block:: text

   CHECK_DB=3_place.odb CHECK_CONFIG=flow/config.mk CHECK_LIMITS=signoff/hemipode_vdc.limits.toml \
     CHECK_PENDING=signoff/pending openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

.. list-table::
   :header-rows: 1

   * - Input
     - Exit
     - Rows that failed
   * - r05 as placed
     - 0
     - none (west channel density 68.8%, listed in signoff/pending, prints as open)
   * - r05 with ``g_tag_port[0].g_tag_way[0]`` turned to R90 by an odb script
     - 1
     - macro orientation (1 of 24 not R0/MY), macro pairs back to back (2 faults),
       keep-outs (1,407 cells in a macro halo)
   * - ``flow/config.mk`` with ``MAX_ROUTING_LAYER = M9``
     - 1
     - top routing layer (M9 against the specification's M7)
   * - a database file that does not exist
     - 2
     - none; the check stops before reading
   * - a file that is not a database
     - 1
     - none; ``read_db`` stops the script
   * - global placement with chains stitched (``3_3_place_gp.odb`` of r07 with
       ``flow/scripts/scan_stitch.tcl`` applied), SI of ``u_port1.g_entry[3].id[5]`` disconnected
     - 1
     - scan chains (chain 3 of length 0, 1,480 flops off chain, 1 break)
   * - the same, with the clock pin of ``u_port1.s2_addr[28]`` (chain 1) moved to ``pclk``
     - 1
     - scan chain domains (1 flop off its chain's clock)

The turned tag macro also shows in the quadrant row as passing, because R90 keeps it inside
the spine; the orientation and pairing rows catch it. The two scan inputs were made from a
global placement, so their keep-out row also failed (553 cells in a halo before legalisation);
the table names the rows that the spoiling made fail. Before the chains were stitched, the
scan chain row failed on every placed database and was listed as open in signoff/pending.

Quadrant floorplan against the bank-column check
------------------------------------------------

For the bank columns the check holds every macro to its row, column and orientation by
instance name. Column b holds bank b, with ways 0 and 1 in the north row and ways 2 and 3 in
the south row, MY on the west and R0 on the east. Each pair must face one channel with the pins
of both macros, neighbouring columns must abut, and the tag tier must stand on the south row
with port 0 in columns 0 and 1. Region densities are taken over the rows inside each region,
so they are net of the macro keep-outs.

To see it fail on the arrangement that it replaces, the check was run on the placed database
of the quadrant floorplan (``build/flow/results/asap7/hemipode_vdc/base/3_place.odb``). That
database names its data macros ``g_data_way[w].u_data_way.g_bank[b]``, so an odb script kept
outside the repository renamed each one to ``g_data_bank[b].u_data_bank.g_way[w]`` and wrote
a copy. The command was that of the ``floorplan-check`` target with ``CHECK_DB`` on the copy:

.. code-block:: text

   CHECK_DB=old_quadrants_renamed.odb CHECK_CONFIG=flow/config.mk \
     CHECK_LIMITS=signoff/hemipode_vdc.limits.toml CHECK_PENDING=signoff/pending \
     openroad -exit -no_init -no_splash -threads 4 scripts/check_floorplan.tcl

It exited with 1. The arrangement rows and some of the fault lines:

.. code-block:: text

   macro orientation                            16 of 24 turned                              MY west and R0 east in each column       MISS
   macro rows                                   8 of 24 off their row                        ways 0,1 north, 2,3 south, tags on south MISS
   macro columns                                24 of 24 off their column                    column = bank, tags by port and way      MISS
   macro pairs face to face                     12 of 12 pairs apart                         pins of both macros into the channel     MISS
   columns back to back                         9 of 9 joints with a gap or overlap          abutting, no gap                         MISS
   channel width                                0.000 to 67.356 um in 12 channels            at least 6.2 um (271 signals)            MISS
   tag tier on south row                        gap 27.552 um, tier level, spine 27.552 um   gap 2.160 to below 2.208 um              MISS
   tag port halves                              port 0 to 92.058, port 1 from 100.656 um     port 0 west of port 1                    pass
   cells in regions                             20554 cells outside (2525.8 um2)             every cell in a region                   MISS
   turned: g_data_bank\[0\].u_data_bank.g_way\[0\].u_sram.u_macro R0 (want MY)
   off row: g_tag_port\[0\].g_tag_way\[0\].u_tag_way.u_sram.u_macro at y 112.656 (want tier on south row)
   off column: g_data_bank\[0\].u_data_bank.g_way\[1\].u_sram.u_macro at x 100.656 (want column 0 at 37.299)
   pairs apart: north column 0: channel 67.356 um, east macro 0.000 um higher, pins at 16.580 to 16.604 and 100.656 to 100.680
   joints: north columns 0/1: -84.076 um
   check_floorplan: 20 misses

.. list-table::
   :header-rows: 1

   * - Check on the quadrant database
     - Exit
     - Rows that failed
   * - previous check, macro names as placed
     - 1
     - scan chains only
   * - bank-column check, data macros renamed
     - 1
     - 20, among them orientation, rows, columns, pairs, joints, channel width and tag tier

In the quadrant floorplan every pair stood back to back with R0 on the west, so 16 macros are
turned and no pair's pins face each other. Ways 0 and 1 of a bank stand 67.4 um apart in the
two halves of the die, and the tier stands 27.552 um above the south row in its own back-to-
back pairs, so the tier channels are 0 um wide and hold no rows. The port halves row passes
because the quadrant tier also put port 0 in the west half. On this input the density rows are
taken over regions that span other macros and overlap each other, so their figures mean little,
and 20,554 cells lie outside every region. The pin side row misses because the quadrant
floorplan spread the walker, refill, clock, reset and miss link pins over a spine that began at
the south row, so 197 of them lie below the old tier's top. The scan chain row misses on both
runs because this database was placed without stitched chains (its placement log has no
stitching line).

The same check on a placement of the bank-column floorplan (the previous RTL with its macros
renamed) passes every arrangement row, with channels of 6.998 to 6.999 um and the tier 2.160 um
above the south row. Its density rows miss, however. Four of the six strip regions and two data
channels are above 65% there, and seven of the eight data channels once their fallback flops
are added.

Scan enables behind buffers
---------------------------

After the clock tree, ``scan_en`` reaches the flops through repair buffers, and the check read
every flop as off ``scan_en``. It now follows each SE net back through buffers and inverters to
the port, and counts an SE pin as on ``scan_en`` only when an even number of inverters lie on
the way. On the final revision's tree database (``make final-cts``) the row passes with 10,958
scanned flops (that database misses its utilisation and five density rows, so the check exits
1 on it either way). The same database with the SE pins of three scan flops moved to the net of
``scan_in[0]`` by an odb script fails the row:

.. code-block:: text

   scan flops    0 plain, 3 SE off scan_en, 10958 scanned    every flop SDFH on scan_en    MISS

Outline check against the base
------------------------------

The final revision reads its die, rows, tracks and signal pins from the base's routed database,
and ``scripts/check_same_outline.tcl`` (``make final-outline``) holds its result to that
database. It compares die and core area, every row (origin, site, orientation and site count),
the track patterns of each layer, and every pin's direction, layers and shapes, and exits with 1
on any difference, listing the first ten of each item.

The base had not been routed yet, so its placed database from the run before stood in as the
reference (``build/final_fp/base_stand_in.odb``, a copy of ``3_place.odb``). The final
revision was synthesized and floorplanned with ``flow/config_final.mk`` in its own work area,
and nothing after the floorplan was run. The command was:

.. code-block:: text

   make final-outline FINAL_WORK=build/final_fp/flow BASE_DB=build/final_fp/base_stand_in.odb \
     OUTLINE_DB=build/final_fp/flow/results/asap7/hemipode_vdc/base/2_floorplan.odb

To see it fail, the two pins ``ls0_req_addr[3]`` and ``ls0_req_addr[4]`` were swapped in a copy
of the stand-in by an odb script kept outside the repository. The check then lists both:

.. code-block:: text

   pins             1680 pins                                        1680 pins                                        MISS
   pins:
     pin ls0_req_addr[3]: INPUT M4 (0.000 191.808) to (0.200 191.832), reference INPUT M4 (0.000 191.568) to (0.200 191.592)
     pin ls0_req_addr[4]: INPUT M4 (0.000 191.568) to (0.200 191.592), reference INPUT M4 (0.000 191.808) to (0.200 191.832)
   check_same_outline: 1 of 6 items differ

.. list-table::
   :header-rows: 1

   * - Database, against the stand-in
     - Exit
     - Items that differ
   * - final revision's ``2_floorplan.odb``
     - 0
     - none (1,680 pins, 4,957 rows)
   * - stand-in with the two pins swapped
     - 1
     - pins (2)
   * - an earlier base floorplan, cut with a 1.0 um row halo beside the macros instead of 0.5 um
     - 1
     - rows (8,745 differences, 212 sites against 222 in the west row segments)
   * - final revision floorplanned from the swapped copy (``BASE_DB`` on it)
     - 1
     - pins (the same two); against the swapped copy itself it exits with 0

The last row shows that the pins come from the base database and not from
``flow/scripts/floorplan.tcl``, which places them again from the outline and would have put the
two bits back in order. Changing ``BASE_DB`` wrote a new floorplan DEF, and the floorplan stage
reran while synthesis was kept. The check has not yet been run on the base's routed
``6_final.odb`` against the final revision's.

DRC map on bad inputs
---------------------

``flow/scripts/drc_map.py`` reads a detailed route's DRC report and counts its violations by
type, layer, band and grid square. It was run on three small reports written by hand: one in
the router's format (two violations, exit 0, both counted in their bands and squares), one with
a line that it does not know (exit 1, ``line not understood``), and an empty one (exit 1, ``no
violations read; an empty report is not taken as a clean route``).

Guide map on bad inputs
-----------------------

``flow/scripts/guide_map.py`` reads the global route's ``route.guide`` and the platform's
``make_tracks.tcl``. It was run on four small guide files written by hand, with M3 and M4 asked
for: one well formed (two nets, three rectangles, exit 0), one with a rectangle that lacks a
coordinate (exit 1, ``expected a guide rectangle``), one that ends inside a net (exit 1, ``ends
inside a net``) and an empty one (exit 1, ``no guide on the layers asked for``); and on the good
file with a track file from which the M4 lines were taken out (exit 1, ``no tracks for M4``).

Density map on bad inputs
-------------------------

``flow/scripts/density_map.tcl`` stops with exit 1 when ``DENSITY_DB`` names no file (``no
database``) and on r29's ``2_2_floorplan_macro.odb``, whose 59,448 standard cells are not yet
placed (``standard cells not placed``); on r29's ``4_cts.odb`` it prints its two tables (75,240
standard cells).
