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

The turned tag macro also shows in the quadrant row as passing, because R90 keeps it inside
the spine; the orientation and pairing rows catch it. Scan chains are not stitched yet, so
that row prints as skipped in every case.
