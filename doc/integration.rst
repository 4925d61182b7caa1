===============================
Hemipode-VDC integration notes
===============================

Hemipode-VDC is delivered as one flat hard block, ``hemipode_vdc``, for each of
the eight cores. It holds 64 KiB of data cache and a protection lookaside buffer,
runs at 900 MHz in ASAP7, and contains 24 SRAM macros. Its signals use M1 to M7,
and M8 and M9 carry its power grid, whose pins are the M9 straps. Two revisions
are delivered, base and final, in the same outline and with the same pins. The
ports and registers are specified in *Hemipode-VDC interface*, and the design in
*Hemipode-VDC specification*.

The outline is frozen with the base RTL (the RTL of commit 8f875b2): a die of
191.214 by 305.1 um (58,339.3914 um2) with a core of 189.054 by 302.94 um from
(1.08, 1.08) um. It is taller than the 1.4 to 1 first planned, because the
spine between the macro rows is sized by what the router can finish in it
(*Hemipode-VDC specification*, "Utilisation and outline"). Both revisions keep
this outline and every pin of the tables below.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Clock
     - Frequency
     - Notes
   * - ``clk``
     - 900 MHz (1,111 ps)
     - the LPDDR5X-7200 CK rate, used by the memory-side translation unit too.
       Setup uncertainty 33 ps, hold uncertainty 8 ps. Setup is met at SS,
       0.63 V, 100 C with 5% OCV, hold at SS and FF.
   * - ``pclk``
     - 100 MHz (10 ns)
     - APB only, asynchronous to ``clk``. The same uncertainties apply.
   * - both, scan shift
     - 100 MHz
     - mode ``shift``, with ``scan_en`` high

Inside the block, signals pass between ``clk`` and ``pclk`` only through
synchronisers or while a handshake holds them stable, so no path needs the two
clocks to be related. No port runs on a
divided clock. ``clk`` enters on the west edge at the spine, ``pclk`` on the south
edge.

Insertion delay and skew of the routed base after its ECO stage (run r45e,
``make clock-report`` with the final SPEF), from the clock port to the
registers' clock pins; macros and clock gates are left out of the registers'
figures and given apart. The block is not signed off, and these figures rest
on the typical-only SRAM views.

.. list-table::
   :header-rows: 1
   :widths: 12 10 26 12 40

   * - Clock
     - Corner
     - Registers' arrival (min, mean, max)
     - Skew
     - Notes
   * - ``clk``
     - SS
     - 411.3, 465.6, 509.9 ps
     - 98.6 ps
     - 12,476 sinks; port registers within 54.3 ps of the mean; SRAM clock
       pins 422.0 to 538.8 ps
   * - ``clk``
     - TT
     - 314.3, 348.4, 383.8 ps
     - 69.5 ps
     - port registers within 34.1 ps; SRAM clock pins 316.1 to 399.4 ps
   * - ``clk``
     - FF
     - 252.7, 281.7, 312.3 ps
     - 59.6 ps
     - port registers within 29.0 ps; SRAM clock pins 255.2 to 328.5 ps
   * - ``pclk``
     - SS
     - 233.5, 255.7, 283.7 ps
     - 50.2 ps
     - 59 sinks
   * - ``pclk``
     - TT
     - 175.2, 190.2, 211.5 ps
     - 36.3 ps
     -
   * - ``pclk``
     - FF
     - 139.7, 153.4, 170.7 ps
     - 31.1 ps
     -

Resets
======

Both resets are active low. They may be asserted and released asynchronously,
since each is synchronised inside by two flops of its own clock.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Reset
     - Minimum length
     - What else must restart with it
   * - ``rst_n``
     - 8 ``clk`` cycles
     - The memory-side translation unit, which uses the same ``rst_n`` and
       whose link credits restart with ours. The core's load/store side, since
       accesses in flight get no response once the reset takes effect inside,
       about two cycles after the pin falls. The core's
       protection walker, which must not answer a request made before the
       reset.
   * - ``presetn``
     - 4 ``pclk`` cycles
     - The APB requester. A register access cut by ``presetn`` may or may not
       have taken effect.

The block needs each reset low for two cycles of its own clock, and the longer
minimum lengths above leave a margin and cover the memory side. It keeps running
for about two cycles after ``rst_n`` falls, so responses, link transfers and
credits can still appear then. After ``rst_n`` rises, the block initialises its
tags for 256 cycles and raises
its load/store ``ready`` about 260 ``clk`` cycles after the pin. Meanwhile it
takes no transfer on any port, returns no credit and answers APB accesses with
``PSLVERR``. ``presetn`` alone restarts only the APB completer, and the cache
runs on.

``test_mode`` must be tied low in functional use. In test it bypasses the reset
synchronisers so that the reset pins drive the flops directly.

Ports
=====

Drive and load
--------------

The block assumes that a ``BUFx4_ASAP7_75t_L`` cell (LVT) drives every input
and that every output sees 10 fF, about 50 um of wire into a neighbour's port
register. Clocks are included. Every port drives or is driven by a register next
to its pin, and the chip should likewise register every port on its side.

Budgets
-------

The budgets are set at the mean clock arrival of the block's port registers,
which all lie within 55 ps (5% of the period) of that mean. An input budget is
the latest arrival after the clock edge at the pin that the block accepts. An
output budget is the time the receiver needs before the next edge, so the block
drives the output within the period less that budget.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Ports
     - Input (ps)
     - Output (ps)
     - Block drives outputs by
   * - ``ls0_*``, ``ls1_*``
     - 450
     - 500
     - 611 ps after the edge
   * - ``plb_req_*``
     - 450
     - 500
     - 611 ps after the edge
   * - ``plb_fill_*``
     - 500
     - 500
     - 611 ps after the edge
   * - ``mem_*``
     - 600
     - 600
     - 511 ps after the edge
   * - ``apb_*`` (``pclk``)
     - 4,000
     - 4,000
     - 6 ns after the edge
   * - every port, mode ``shift``
     - 4,000
     - 4,000
     - 6 ns after the edge

``rst_n`` and ``presetn`` are bounded by one ``clk`` period (1,111 ps) from pin to
the first synchroniser flop. ``plb_fill_limit`` is read only by the final
revision and is an unread input in the base, which reads ``plb_fill_kind`` only
to write a range refill without rights.

Memory-side links
=================

The block's three links to the memory-side translation unit are credit based.
Both ends restart from these counts at ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 16 22 12 50

   * - Link
     - Credits held by
     - Count
     - One credit buys
   * - ``mem_rd``
     - the block
     - 4
     - one line read request (the block has four miss entries)
   * - ``mem_fill``
     - the memory side
     - 4
     - one 256-bit fill beat (the block's fill buffer holds two lines)
   * - ``mem_wb``
     - the block
     - 4
     - one 256-bit write-back beat

To reach one fill every two cycles, the memory side must send a fill beat in the
cycle after the credit pulse that allows it. It must also return credits and
acknowledgements, and send fills, without waiting for the block to take anything
on another link. The order of beats and the acknowledgement rules are in the
interface document.

Power
=====

The block's grid is on M8 and M9, and its power pins are the M9 straps. We model
the chip's supply as a bump array. VDD bumps sit on a 50 um grid whose first
bump is at (25, 25) um from the die's lower left corner, and VSS bumps on the
same grid offset by 25 um in both directions, so each VSS bump lies between
four VDD bumps. Every bump has a 16 um pad, and every M9 strap segment of the
bump's net under a pad is a feed point. The block's static IR drop is checked with
these feed points as its sources.

The specification's limit is 3% of the supply per rail. Drops in a hierarchy
add, so the limit is split between the levels. The bumps land on the block's own
M9 straps, and no chip grid lies between them and the block, so the block's
grid is the only on-die level and its drop from the pads to the cells may use
the whole 3%. We design the grid for 2.5% at most, which keeps 0.5% for the
final revision. The drop in the package and bumps ahead of the pads is the chip's
own, outside this limit. A chip that puts a grid of its own between the bumps and
the block must take that grid's drop out of the same 3%.

The analysis assumes 2.5 mW for each data macro and 1.5 mW for each tag macro,
52 mW for the 24 macros, plus the logic power from the workload's activity. On
the routed base revision (sign-off run s1) the workload gives 135.5 mW in all,
of which the sign-off counts 113.6 mW in the macros. The macros' Liberty views
give each macro 2.42 mW from its clock pin at 900 MHz, whatever its enables do,
and 0.13 mW of leakage, 61.6 mW for the 24, and the sign-off adds the assumed
2.5 or 1.5 mW a macro on top of that. The logic draws about 22 mW. At that power
the static drop on r33's grid is 3.32% on VDD and 4.54% on VSS, above the 3%
limit. The grid now puts two M9 straps of each net under every bump pad; on
r33's database that reads 2.83% and 3.03% at 135.5 mW, and 1.76% and 1.97% at
83.5 mW, the sign-off's power without the addition. On the routed base after
its ECO stage (run r45e, sign-off run s9) the workload gives 135.6 mW and the
drop reads 2.83% on VDD and 3.03% on VSS. None of these figures is signed
off, and all rest on the typical-only SRAM views and are estimates.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Edge
     - Ports, north to south or west to east
     - Pins
   * - West
     - ``ls0_*`` along the north data row, ``plb_req_*``, ``clk`` and
       ``rst_n``, ``plb_fill_*`` at the spine, ``ls1_*`` along the south data
       row
     - 925
   * - East
     - ``mem_fill_*`` along the north data row, ``mem_rd_*`` at the spine,
       ``mem_wb_*`` along the south data row
     - 645
   * - South
     - ``apb_*``, ``pclk``, ``presetn``, ``scan_in``, ``scan_out``,
       ``scan_en``, ``test_mode``
     - 108

The final revision keeps every pin, its order and its position. The LEF gives
the pin layers and positions.

Test
====

Every flop is scanned. Eight chains run from ``scan_in[7:0]`` to
``scan_out[7:0]``. Chains 0 to 6 are in ``clk``, chain 7 in ``pclk``. Shift runs
at 100 MHz on both clocks with ``scan_en`` high and ``test_mode`` high. The
clock gates open while ``scan_en`` is high. Chains 0 to 6 hold 1,782 or 1,783
flops (chains 3 and 6 hold 1,783) and chain 7 holds 59 (run r45e). Each flop inverts, so
the chains of odd length invert, which are chains 3, 6 and 7. In functional mode
the scan inputs must be held low, and ``scan_out`` stays low while ``scan_en`` is
low.

``scan_en`` reaches every scan flop and clock gate, in both clocks, through a
buffer tree that the flow sizes for one shift period. The tester changes it
only between shift and capture, and it must settle within 10 ns before the next
edge of the clock that captures it. The block offers no at-speed launch from
``scan_en`` (launch off shift). Sign-off holds ``scan_en`` constant in both of
its modes, so this settling time is checked by the flow's own constraints
(``constraints/flow.sdc``) during its repairs, and on each revision's routed
database by ``make routed-checks``, which times setup and hold from ``scan_en``
to every endpoint it reaches, at the slow and fast corners with extracted
parasitics.

Hand-off views
==============

``make views`` builds the views of the base revision from its routed database
into ``build/views/base``, and ``make views-final`` those of the final revision
into ``build/views/final``. The views are built on demand and are not kept in
the repository. Both targets end with ``make views-check``, which fails when a
view is missing or empty or when a timing model lacks the clock pins ``clk``
and ``pclk``.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - View
     - Files
     - Content
   * - GDS
     - ``hemipode_vdc.gds``
     - the flow's layout, with the macros referenced by name
   * - LEF
     - ``hemipode_vdc.lef``
     - abstract with the outline, every signal pin with its layer, VDD and VSS
       on M9, and obstructions
   * - Liberty
     - ``hemipode_vdc_slow.lib``, ``hemipode_vdc_fast.lib``
     - timing model of mode ``func`` at SS and FF, with the clock insertion
       delay in every arc. The SRAM models are typical only, so every figure
       that rests on them is an estimate. VDD and VSS appear as plain input
       pins.
   * - Netlist
     - ``hemipode_vdc.v``, ``hemipode_vdc_pg.v``
     - Verilog with scan, as sign-off checks it. The second file also holds
       the filler and tap cells and every supply connection.
   * - Netlist
     - ``hemipode_vdc_synth.v``
     - the synthesized netlist, before scan insertion
   * - SPEF
     - ``hemipode_vdc_slow.spef``, ``hemipode_vdc_fast.spef``
     - extracted parasitics of the routed block. ASAP7 has one extraction
       model, so both files hold the same extraction.
   * - SDC
     - ``hemipode_vdc_func.sdc``, ``hemipode_vdc_shift.sdc``
     - constraints of each mode as read on the layout, with the reference pins
       of the port budgets resolved, so they need no helper script. The
       reasons for the exceptions are in the source files in ``constraints/``.

Each timing model is written in an openroad session of its own, from the
functional SDC with its driving cell on the data inputs only. On the clock-tree
database of run r23, a session with both corners loaded gave the fast model the
slow corner's clock-to-output times (729 ps instead of 442 ps from ``clk`` to
``ls0_rsp_valid``), which hides hold misses at the next level. The driving cell
on the clock ports moved every arc of that model by 15 to 18 ps (the input hold
of ``ls0_req_valid`` fell from 25 to 7 ps), because ``write_timing_model``
counts it into each one.
