r02 and r03: registered S1, wider edge channels
===============================================

Both runs used the floorplan that followed r01 (core 183.1 x 256.5 um, edge channels of 11.5
and 11.0 um, interior channels of 8.95 um) and the repair pass after detailed placement. The
RTL changed between them, so their netlists differ in size.

.. list-table::
   :header-rows: 1

   * - Run
     - Standard cells
     - Flops
     - Synthesized um2
     - WNS placed
     - WNS repaired
     - TNS repaired
   * - r01
     - 60,286
     - 10,075
     - 7,427
     - -358.1 ps
     - -112.5 ps
     - -195 ns
   * - r02
     - 76,562
     - 10,266
     - 8,807
     - -227.9 ps
     - -93.8 ps
     - -1.7 ns
   * - r03
     - 78,432
     - 10,422
     - 8,995
     - -77.0 ps
     - -13.4 ps
     - -0.078 ns

In r02 the S1 macro paths started at the new S1 registers and were no longer the worst. What
remained were feedback paths from S2 into the next S1 selection (tag read data into
``claim_match`` and ``s1_addr``, -228 ps before repair) and the miss unit's fill write into
the data macros (-212 ps). In r03 these were gone too. Its worst path, 25 levels of logic from
``u_port1.s3_busy`` to ``u_arbiter.b_blocked[0]`` with almost no wire, is RTL depth:

.. code-block:: text

   u_port1.s3_busy/QN -> ... 25 cells ... -> u_arbiter.b_blocked[0]/D   arrival 1067.6, required 1054.2, slack -13.4
   g_data_way[2].u_data_way.g_bank[1].u_sram.u_macro/addr_in[0]          slack -6.8

r03 met the timing target of this stage, but not the area targets, because the netlist had
grown by 30% since r01:

.. code-block:: text

   utilisation                    60.7% (11455 of 18879 um2)   at most 54%   MISS
   density spine                  60.3% (6383 of 10581 um2)    at most 65%   pass
   density west                   81.4% (1573 of 1932 um2)     at most 65%   MISS
   density east                   74.6% (1380 of 1848 um2)     at most 65%   MISS
   density interior               46.9% (2119 of 4517 um2)     at most 65%   pass
   density spine with reserve     68.5% (868 um2 kept)         at most 65%   MISS

Fix
---

The outline was sized again from r03's placed area (11,455 um2 at 52%), to a core of
189.05 x 265.14 um. The edge channels were sized for about 60% of what r03 placed there
(15.5 and 14.0 um), which leaves 8.6 um for each interior channel, and the taller spine takes
the reserve for the range entries and the S2 fallback flops. See r04.

The databases of r02 were overwritten by r03 before their densities were measured; only the
flow's own log of r02 was kept. The placer's congestion estimate was 24.2% (r02) and 22.9%
(r03) of its tiles over capacity; no global route was run.
