r01: first placement
====================

The first full netlist (60,286 standard cells, 10,075 flops, 7,427 um2) was placed on the
plan's floorplan, sized from the synthesized area: a core of 181.0 x 253.5 um with five equal
channels of 9.45 um in each macro row. The slow-corner setup slack after detailed placement
was far from the target, and both edge channels were over their density cap.

.. code-block:: text

   wns max -358.1
   tns max -698034.4
   u_port1.issue[0] -> g_data_way[1].u_data_way.g_bank[3].u_sram.u_macro/wd_in[6]   -358.1 ps
   density west      71.5% (1135 of 1588 um2)   at most 65%   MISS
   density east      65.9% (1047 of 1588 um2)   at most 65%   MISS
   utilisation       55.0% (9794 of 17801 um2)  at most 54%   MISS

Cause
-----

About 3,000 of the 3,400 failing endpoints were macro inputs in S1, all starting at the
issue pointer of a port's input queue. With ideal wires the same netlist had 35 to 67 ps of
slack on these paths, so the S1 logic alone took about 1,000 ps of the 1,023 ps available,
against about 260 ps in the plan's budget before wires. That is an RTL problem: queue read,
arbitration and the macro address and data multiplexers were all in one cycle, starting from
a register at the west pins. The placement then added about 370 ps: the worst path ran from
the issue flop at the west edge (5, 84 um) to the arbitration logic at (145, 160), back to a
north channel, then to the macro at (133, 211), about 500 um of wire in all.

The remaining groups came from tag read data into the miss unit and the response registers
(-120 ps) and from one port's S2 address into the other port's ready and queue pointers
(-117 ps). Both had more than 150 ps of slack with ideal wires, so they were placement
problems: their sources sit in the spine, their registers in the north-east and south-west.

A repair pass after detailed placement (``repair_timing``, mostly Vt swaps and sizing, +0.1%
area) took the same database to -112.5 ps and -195 ns.

Fix
---

* RTL: the S1 path must start at a register, not at the queue's issue pointer. The next
  netlist registers the S1 request (``s1_addr`` and its fields).
* Flow: setup repair now follows detailed placement, and its database is the placed one.
* Floorplan: the core grew to 183.1 x 256.5 um, because the placed cell area was 16% above
  the synthesized area plus the scan swap, not 10%. The edge channels were widened to 11.5
  and 11.0 um at the cost of the interior ones (8.95 um), which were at 45%.

Not checked: routing congestion beyond the placer's estimate (20.7% of its tiles over
capacity), hold with a real clock tree.
