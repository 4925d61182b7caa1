=====================
Hemipode-VDC runs
=====================

Each row is a flow run that decided something. Timing is the slow corner (SS,
0.63 V, 100 C) in functional mode with ideal clocks and placement parasitics,
5% derate and 33 ps of setup uncertainty, from ORFS's own reports of the stage
named. No run has reached clock tree synthesis or routing yet, so the overflow
and DRC columns are empty. Area is the standard-cell area (macros left out) and
the utilisation over the core less the macros, from the floorplan check.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells, area
   * - `P1`_
     - f7dc42e
     - detailed placement
     - -358.1
     - -698.0
     - +9.5
     - not run
     - not run
     - 74,813; 9,794 um2 (55.0%)
   * - `P2`_
     - f7dc42e
     - placement with post-place repair
     - -77.0 (-94.9 after repair)
     - -2.57 (-2.24 after repair)
     - not read
     - not run
     - not run
     - 91,084; 11,273 um2 (59.7%)
   * - `P3`_
     - cb53cf8
     - placement with post-place repair
     - -164.3 (-25.5 after repair)
     - -13.11 (-0.088 after repair)
     - +9.5
     - not run
     - not run
     - 92,962; 11,530 um2 (52.3%)

P1
==

The first placement of the whole RTL, with ``PLB_ENTRIES`` at 16, on a core of
183.1 by 256.5 um. Placement was legal and every floorplan target but three was
met: utilisation 55.0% against 54%, the west channels at 71.5% and the east
channels at 65.9% against 65%. Timing was far off::

    max_delay/setup group clk
    g_data_way[1].u_data_way.g_bank[3].u_sram.u_macro/wd_in[6]  1023.0 1381.1 -358.1 (VIOLATED)
    Startpoint: u_port1.issue[0]$_SDFFE_PP0P_

Of the 3,174 failing endpoints, 2,048 were data macro write data and most of the
rest macro addresses, enables and tag write data, every one starting at a
port's issue pointer. In the RTL of that commit, S1 read the access out of the
four-entry queue by its pointer, compared its set and bank against the other
port, the claimed sets and the store buffers, arbitrated, and then chose the
store-buffer entry to write from the macros that S1 left free, so the 128-bit
write data of every macro hung at the end of the whole arbitration. This was an
RTL problem, not a placement one. The fix moved S1 onto a register of its own,
registered two store-buffer write candidates a cycle ahead and took the macro
write data from registers only (commits 58f68fd and 0862abd). A quick synthesis
and STA of those changes went from -715 to -87 ps.

P2
==

The same RTL on the reworked floorplan, with timing-driven global placement and
the flow's post-placement repair. Detailed placement read -77.0 ps and -2.57 ns
of TNS, the repair -94.9 ps and -2.24 ns, and the repair grew the design to
91,084 cells (59.7%), with the west channels at 81.9%, the east channels at 78.0%
and the spine with its reserve at 66.9%. The channels beside the pins were too
narrow for the port and link registers.

P3
==

The RTL after the S1 rework (commit 3db3da5) on a core of 189.1 by 265.1 um, with
the west and east channels widened to 15.5 and 14 um, run from a clean checkout
exactly as CI runs it (``make floorplan-check place-early``, 8 threads). A first
attempt of the same RTL on 11 um channels (commit 0862abd) stopped in detailed
placement::

    [INFO DPL-0035]  u_miss.mem_wb_data\[250\]$_SDFF_PP0_
    [ERROR DPL-0036] Detailed placement failed.

because the write-back data registers next to the east pins had no free site
left. With the wider channels, placement is legal and the stage checks pass::

    [INFO FLW-0932] 24 macros legal
    [INFO PSM-0040] All shapes on net VDD are connected.

Detailed placement read -164.3 ps and the post-placement repair ended at
-25.5 ps in the stage's report (the repair's own last line reads -14.6 ps), against the -55 ps (5% of the period) that this stage allows::

        final |       6 |     593 |       25 |      9 |    40 |    +0.0% |  -14.596 |  -174014.3 |      -14.6 |      1 | u_arbiter.a_blocked\[1\]$_SDFF_PP0_/D
    place repair timing report_wns
    wns max -25.52

The worst path runs from ``u_port0.s3_busy`` to ``u_arbiter.a_blocked[1]``, the
store-buffer candidates' overlap check that the rework made a cycle ahead; it is
the next RTL change if the clock tree eats the margin. Synthesis gave 78,303
cells (8,996 um2 of standard cells), 10,424 flops, all swapped for SDFH.

.. list-table:: Floorplan check of P3
   :header-rows: 1

   * - Region or target
     - Measured
     - Limit
   * - utilisation
     - 52.3% (11,530 of 22,036 um2)
     - 54%
   * - spine
     - 51.7%
     - 65%
   * - west channels
     - 72.1%
     - 65% (open)
   * - east channels
     - 64.5%
     - 65%
   * - interior channels
     - 35.7%
     - 65%
   * - spine with the reserve for the final drop and the S2 fallback flops
     - 58.5%
     - 65%
   * - SLVT share
     - 5.3% of cells
     - 35%

The west channels stay over their limit, because both ports' four-entry queues,
S1 registers and response registers sit next to their pins. Scan chains are not
stitched yet, so the check prints them as skipped. Nothing after placement was
run. The layout picture is ``p3_place.png`` (cells in red, pins at the edges).

