r17 to r19: global routing after the tree, the address path and the read path
=============================================================================

The bank-column floorplan had been judged at placement only (r15's probe). These runs take it
through the clock tree and the global route with its repairs, on the platform's reserve of 0.25
on every layer and with up to sixty extra congestion iterations (``flow/layout.mk``). Each ran
in a work folder of its own at 8 threads. No detailed route was started, because none of them
reached the global route with timing near its target.

r17: the r16 design through the tree and the global route
----------------------------------------------------------

r17 is r16's RTL and floorplan (commit 5e0a094; placement identical to r16's, -165.4 ps). The
tree gave -226.4 ps of setup with placement parasitics (TNS -103.0 ns) and +3.6 ps of hold after
4,207 hold buffers. The floorplan check read the spine at 68.8% and the last tier channel at
66.4% after the tree, both over 65%.

The global route converged, slowly, with its overflow in the middle of the spine:

.. code-block:: text

   extra iterations    10     20     30     40     43
   overflow           533    434    102      4      0     (81 minutes)

   Layer  Resource  Demand  Usage
   M2      571477   280563  49.09%
   M3      781112   554841  71.03%
   M4      602571   273914  45.46%
   M5      880638   486977  55.30%
   M6      887322   359103  40.47%
   M7      834047   263527  31.60%

With global-route parasitics, setup fell to -918.1 ps before repair (5,121 endpoints, worst at a
column's set address) and repair had reached -657.9 ps when the run was stopped. The design was
not going to converge in this form, so the two causes that the placed paths show were taken on
in the RTL (r18, r19), and the spine was made taller.

The outline
-----------

The spine's density after the tree (68.8%) and the range entries' 540 um2 call for about
9,540 um2 of spine rows. The core grew by 10.8 um in height to 189.054 by 275.94 um (die
191.214 by 278.1 um), which gives the spine 63.7 um, 9,972 um2 of rows and a fifth more
horizontal tracks (``flow/config.mk``; derivation in the specification, Floorplan). Utilisation
falls to about 47% for the base and 50% for the final revision after the tree, against about
52% and 56%; that miss is listed in the README.

r18: priority address selection, taller outline
-----------------------------------------------

The arbiter change (commit bae0e4b) chooses each column's set address by priority from early
selects, and lets the lowest-class store buffers step aside from what the miss command owns,
so no grant waits on the command's grant. Placed on the taller outline (commit 7fd072f):

.. list-table::
   :header-rows: 1

   * - Stage
     - r17
     - r18
   * - placed setup, after repair
     - -165.4 ps, TNS -43.2 ns
     - -49.4 ps, TNS -0.34 ns
   * - spine density placed, with the range entries
     - 60.4%, 66.8%
     - 52.1%, 57.3%
   * - after the tree (placement parasitics)
     - -226.4 ps, TNS -103.0 ns, hold +3.6 ps
     - -116.2 ps, TNS -8.4 ns, hold +3.8 ps
   * - hold buffers at the tree
     - 4,207
     - 3,921
   * - global route overflow after 10 / 20 extra iterations
     - 533 / 434
     - 130 / 2, then 0 (27 minutes)
   * - setup at global route, before / after setup repair
     - -918.1 / stopped at -657.9 ps
     - -363.9 / -145.1 ps (1,733 endpoints)

After r18's tree the worst groups were all in the S2 read path, from the tag macros through the
compare and the hit's fan-out to the column multiplexers:

.. code-block:: text

   endpoints   worst     TNS      from -> to
     404      -80.1   -11.71 ns  tag macro rd_out -> u_miss.g_wb[*].data
     128     -124.7   -10.66 ns  tag macro rd_out -> u_port1.s3_data
     128     -109.1   -10.34 ns  tag macro rd_out -> u_port0.s3_data
      76      -62.4    -1.84 ns  u_miss.op_slot -> data macro wd_in
      10     -119.2    -0.80 ns  mem_fill_beat -> u_miss.pick

Global-route parasitics read about 250 ps worse than placement parasitics on this design, on
the column write data and the S2 read path, which cross from the spine into the columns.

r19: way select in S3
---------------------

The specification's S2 fallback is now the design (commit 8f875b2, DR-15): each column
registers its four macro words and its reader's way at E2, so the pair selection, merge,
gather, forwarding and the store merge run in S3 from registers. The response register is
still loaded at E3, so hit latency stays 4 cycles. The write-back entry is loaded one cycle
later, so the bench's window for a flush read moved from two to three cycles before the
write-back's beat 0 (tb/README); its DR-14 counts are unchanged (7 of 18, 6 of 16).

A placement of this change alone, before the address change, in a working tree at 4 threads,
read -6.7 ps and TNS -0.05 ns, with 58,944 cells synthesized and 75,138 placed (47.0% on the
old outline). Its S2 and S3 read groups, -102 ps over 254 endpoints and -73 ps over 262 before,
came to one endpoint at -1.6 ps, and the write-back data to +181 ps.

r19 through the tree (commit 8f875b2, taller outline, 8 threads as in CI):

.. list-table::
   :header-rows: 1

   * - Stage
     - r18
     - r19
   * - cells synthesized, placed
     - not read
     - 59,473; 75,096 (42.6% of the core less the macros)
   * - placed setup, after repair
     - -49.4 ps, TNS -0.34 ns
     - -3.2 ps, TNS -18.4 ps
   * - SLVT share placed
     - not read
     - 5.4%
   * - spine density placed, with the range entries
     - 52.1%, 57.3%
     - 63.6%, 69.1% (a miss)
   * - after the tree (placement parasitics)
     - -116.2 ps, TNS -8.4 ns, hold +3.8 ps
     - -18.4 ps, TNS -60 ps, hold +2.8 ps
   * - hold buffers at the tree
     - 3,921
     - 3,505

The spine grew by 11.5 points against r18 because the placer puts the 2,048 E2 word registers
of the columns, which now feed the S3 logic, in the spine rather than in their channels (11 to
17% full). A region per channel for them (129 instances a way) made global placement diverge
(GPL-0304, target density too low for the free area) with the channels' partial blockages over
the same boxes; that try was dropped. r19's global route was stopped unfinished at the end of
the session.
