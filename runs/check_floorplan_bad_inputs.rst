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
