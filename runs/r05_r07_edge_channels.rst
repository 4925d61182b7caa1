r05 to r07: density of the edge channels
========================================

r04 met the timing target on the 189.1 x 265.1 um core, but its west channels held 72 to 74%
of their area in cells, over the cap of 65%. These three runs kept the RTL (3db3da5, 77,590
standard cells, 10,424 flops, PLB_ENTRIES = 16) and the outline, and changed only how the
placer fills the channels next to the pins.

Cause
-----

A global placement without timing (a diagnostic session on r04's floorplan, not a flow run)
put 1,400 um2 in the west channels, 53.8% of them. The flow's placement is timing-driven, and
the placer raises its own density target whenever its virtual buffering adds area:

.. code-block:: text

   [INFO GPL-0023] Placement target density:       0.6000
   [INFO GPL-0110] Timing-driven: new target density: 0.6548929
   [INFO GPL-0063] New Target Density:             0.6618

The pins pull the port queues, and with them parts of the PLB and the miss entries, into the
west channels, so those fill up to the raised target while the interior channels stay near
37%. In r04 the west channels held 655 um2 of logic, 504 um2 of queue flops, 180 um2 of miss
entries and 160 um2 of PLB entries.

Runs
----

* r05: ``PLACE_DENSITY`` from 0.60 to 0.55. The placer started at 0.58 (its lower bound) and
  raised the target to 0.70, so the west channels only fell to 68.8%.
* r06: a partial placement blockage of 70% over each edge channel, made by the floorplan
  script. Global placement kept to it, but detailed placement treats any blockage as solid
  and stopped:

  .. code-block:: text

     [INFO DPL-0034] Detailed placement failed on the following 12091 instances:
     [INFO DPL-0035]  u_port1.s2_index\[0\]$_DFF_P_

* r07: the same blockages, released after global placement by a hook
  (``POST_GLOBAL_PLACE_TCL``), so that buffering and detailed placement see the channels
  whole.

.. list-table::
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
   * - r04
     - -162.7 ps
     - -15.6 ps
     - -57 ps
     - 51.1%
     - 73.7%
     - 65.4%
     - 36.4%
     - 58.0%
     - 52.4%
   * - r05
     - -142.4 ps
     - -12.4 ps
     - -68 ps
     - 52.5%
     - 68.8%
     - 59.1%
     - 37.1%
     - 59.3%
     - 52.1%
   * - r06
     - stopped in detailed placement
     -
     -
     -
     -
     -
     -
     -
     -
   * - r07
     - -118.5 ps
     - -4.5 ps
     - -59 ps
     - 55.8%
     - 55.9%
     - 48.4%
     - 39.5%
     - 62.6%
     - 51.8%

The r04 row is this flow's own repeat of r04 in ``build/flow``; its figures differ a little
from the r04 row of the table, which was run from a clean checkout.

r07 meets every floorplan target and the timing target of this stage. The worst paths after
repair are these, all logic of 20 cells or more with about 100 ps of wire at the end:

.. code-block:: text

   -4.5  u_miss.g_wb[*].valid  -> data macro addr_in   (5 endpoints)
   -3.6  u_miss.op_entry[*]    -> data macro we_in
   -3.6  u_miss.g_wb[*].valid  -> u_port1.s1_claim_match
   -3.2  u_miss.op_entry[*]    -> data macro wd_in     (19 endpoints)
   -2.2  u_port0.s2_addr[*]    -> u_port0.s3_data
   -1.3  u_port0.s2_addr[*]    -> u_port1.head

The spine now carries the cells that left the edge channels; with the room kept for the final
drop's range entries and the S2 fallback flops it reads 62.6%, close to the cap. The placer's
congestion estimate was 20.4% of its tiles over capacity; no global route was run, and hold
was read with ideal clocks only (+9.6 ps at the fast corner).
