=====================================================
r33 routed, the first whole sign-off, the ECO stage
=====================================================

r33's global route (the flow of commit c381074, 90.72 um spine) was routed in detail to the
end at 12 threads, with the route bounded at its five search-and-repair iterations and the
guide-tiles iteration that follows (``flow/layout.mk``, commit fe38ee5). The final stage then
ran directly on the detailed route, and one whole ``signoff run`` (run s1, commit 5e52bce,
``--record``) judged the result. The ECO stage ran afterwards on a copy (r33e) and was
stopped in its route.

Detailed route
--------------

The route repeated the stopped run of the last record exactly up to iteration 4, since the
thread count was the same.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Time
   * - 0
     - 33,879
     - 42.9 min (peak 33.6 GB)
   * - 1
     - 5,544
     - 69.0 min (peak 37.7 GB)
   * - 2
     - 4,514
     - 42.2 min
   * - 3
     - 267
     - 24.4 min
   * - 4
     - 51
     - 6.0 min
   * - 5 (guide tiles)
     - 36
     - 25.7 min, mostly on one thread

The whole step took 3 h 30 min. All 36 violations are in the spine, and 33 of them in one
5 um square at x = 86.9 to 92.0 um, y = 147.2 to 148.0 um (``runs/r33_drt_final_map.txt``).
The nets there are the gated clocks of port 0's store-buffer entries
(``clknet_0_u_port0.g_buffer[*].gclk``), the clk leaf ``clknet_5_12_0_clk`` and signal nets
between them. After iteration 3 the 10 um square around it held 77 of 267, so the router worked on it for
the last three iterations without clearing it. By ``flow/scripts/density_map.tcl`` on the global-route database, the 10 um
squares at x = 80 and 90 um, y = 140 um hold 55% and 73% cell area and 1,892 and 2,576 pins.
Squares further north hold up to 2,833 pins and routed clean, so density alone does not explain
the spot. Whether the double-spaced clock nets of the split store-buffer gates meeting there do
has not been read yet.

Sign-off run s1
---------------

``signoff run signoff/hemipode_vdc.toml -j 12 --record`` took 19 min. Seventeen checks that
had pending rows passed (gatesim, equiv, rtl, structure, crossings, placement, macros, grid,
antenna, power, corners, parasitics, clocks, sdc, constrained, exceptions, record), and their
rows were removed. The antenna check passes because the kit has no antenna rules. Lock,
design, bench, coverage, mutants, size and goals passed too, and frozen, rebuilt, levels and
faults had nothing to judge.
The unread inputs and the APB crossings had first been listed with reasons
(``signoff/hemipode_vdc_common.toml``), after a partial run on r33's global-route netlist
found 89 unread inputs and 52 crossings without an entry. Six checks stay open:

.. list-table::
   :header-rows: 1

   * - Check
     - s1 (no ECO stage)
   * - routing
     - 24 rule violations and 2 M3 shorts, all but one in the square above
   * - drc
     - 1 (V4.S.1-2-3 at 87.35, 147.18 um), on 124 of 620 windows
   * - lvs
     - the router's 2 shorts
   * - slack
     - setup -67.8 ps at SS (203 endpoints, -3.47 ns), hold -4.5 ps at FF (20 endpoints)
   * - electrical
     - slew over 320 ps on 105 pins at SS (worst 447 ps), one pin at 26.5 fF against 23.04
   * - ir
     - VDD 3.32%, VSS 4.54% against 3%, at 135.5 mW

The worst setup path runs from bank 2's way select (``way_select[2]``) across the spine to port
1's response data (``u_port1.rsp_rdata[101]``), 1,008 ps of data path, launched by a clock
that reaches ``way_select`` at 512.4 ps while the capture register's arrives at 396.1 ps
(with 11.2 ps of common-path pessimism removed). The next are port 1's store-buffer selects to bank 3's
macro inputs. Global route had read -26.7 ps, so the parasitics of the detailed route cost
about 41 ps here. The drop is worst at a tag macro (VDD) and at a data macro in the north-west
corner (VSS), where the grid is thinned over the macros.

The project's own checks on the same database (``6_final.odb``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock report, SS / TT / FF
     - pass; clk skew 98.6 / 69.5 / 59.5 ps, insertion 464.4 ps mean at SS, pin slew 29.4 ps,
       port registers within 54.3 ps of the mean at SS (5% of the period is 55.6 ps)
   * - scan shift, two random starts
     - pass, eight whole chains (1,782 to 1,783 flops, and 59), 12,535 flops
   * - floorplan check
     - pass; utilisation 41.9% (12,235 of 29,182 um2), spine 51.0% (54.9% with the range
       entries' reserve), SLVT 5.7% of 87,159 cells
   * - four-state check of ``6_final.v``
     - pass, no control output unknown over 1,727 clk cycles

The scan checks first failed on this database, for a reason in the checks themselves. Hold
repair in the shift mode had strung up to 39 buffers on ``scan_en``, so the floorplan check's
walk from each SE pin back to the port, which stopped at 32 cells, read 851 SE pins as off
``scan_en``, and the chain trace of ``tests/scan_shift/chains.py`` stopped at every scan-out
gate, whose enable input was a buffered copy of the port. Both now follow the buffer tree
(commit c7dc1be). The trace still stops on a copy of the final netlist in which one
scan-out gate's enable is wired to the chain's own data (``chain 0: netlist trace stops after
0 flops, passes through AND2x2_ASAP7_75t_L scan_out_gate_0``, exit 1).

ECO stage
---------

``flow/scripts/eco.tcl`` had never run. Its first run stopped at once, since this OpenSTA
names its corners as scenes (``sta::scenes``, commit 09fb094). The second run (r33e, on a
copy of r33's detailed route, 12 threads) read the same timing as s1 before its changes
(-67.8 ps, hold -4.5 ps, -3.45 ns), so its extraction agrees with sign-off's. Its repairs:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - repair_design
     - 21 slew and 1 capacitance violations, 35 buffers on 21 nets
   * - setup repair
     - 195 endpoints; 96 cells resized (72 by threshold), 29 pin swaps; -8.7 ps left on 4
       endpoints (u_miss.pick)
   * - hold repair
     - 260 endpoints, 240 hold buffers, +5.0 ps
   * - reroute
     - 825 nets touched, 550 wires removed

Its detailed route did not stay incremental. The incremental global route handed the router
guides for every net (945,160 guides), the router's region query at its start was the size
it had been on the unrouted global-route database (118,938 M2 shapes against 118,950), and its
first iteration counted 1,682,011 violations at 40%, after 25 minutes
at 12 threads and 42 GB resident (the main route peaked at 37.7 GB). Its pace matched the main
route's first iteration, so it would have taken about as long as the main route, and it was
stopped. A probe on a copy of r33's final database then unrouted 20 nets, cleared the guides of
all other nets and ran ``detailed_route`` at 8 threads: its first iteration stood at 2,409
violations at 30%, against 1,682,011 with every net's guides, with no warning about the nets
without guides, but at the same pace (about 6 minutes for each tenth of the die), so one
iteration of an incremental route still takes about an hour on this block. ``eco.tcl`` now
clears the guides of every net it did not touch after its global route, keeps them aside, and
gives them back to a net whose wires the DRT-1231 retry removes (commit of this record). The
stage has not run with that change. No routed ECO result and no sign-off run on one
exist.

Final revision: fill capture cells moved to their pins
------------------------------------------------------

The worst paths of the final revision after its tree (-64.2 ps on r33's floorplan) end at the
enables of the split clock gates of the fill beats (``u_miss.g_slot[*].g_beat[*].u_cg_beat``).
Read on copies of both tree databases, the cause is where the fill capture logic sits. In the
final revision the ``mem_fill_valid`` input buffer, the ``arrived`` flops and the ``pick``
registers were placed about 80 um south and 50 um west of the fill pins (x 191, y 220), at about
(140, 138). In the base they sit within 25 um of the pins. The range entries themselves lie in
the west PLB (x 17.7 to 56.2), but they add 485 um2 to global placement, which pulled the
cluster away.

.. list-table::
   :header-rows: 1

   * - Worst beat-gate path
     - Final revision
     - Base (r33)
   * - ``mem_fill_valid`` net, wire and total load
     - 22.6 and 34.9 fF
     - 7.5 and 18.7 fF
   * - input buffer placed at
     - (140.5, 140.4)
     - (184.3, 183.9)
   * - enable arrival at the north-east gate copies
     - 1,421 to 1,424 ps
     - 1,324 ps

The worst path (``u_icg_split_26`` of slot 0, beat 0) is the 600 ps input delay, the port
(82.2 ps), the input buffer (39.5 ps), one AND3 and five buffers and 29.3 ps of wire, 1,423.7 ps
in all, against 1,359.5 ps required at a gate whose clock pin arrives at 377 to 383 ps, about
80 ps ahead of its flops. Placement uses ideal clocks, so its repair ended at +0.1 ps and never
saw the early gate clock.

A trial (not taken) moved the 15 cells on the paths from the two fill pins to the four
beat-gate enables next to the pins after global placement, by a final-only
``POST_GLOBAL_PLACE_TCL`` hook, and ran ``make final-cts`` again at 3 threads. Every beat-gate
enable then met timing (+5.3 ps), but the worst path moved to ``u_miss.pick[4]`` and grew.
The trial's hook is not kept in the repository.

.. list-table::
   :header-rows: 1

   * - Final revision after its tree
     - Before
     - Fill capture moved
   * - setup, SS, placement parasitics
     - -64.2 ps (TNS -1,640.8 ps)
     - -86.7 ps (TNS -884.9 ps)
   * - endpoints short after the repair
     - 62
     - 13
   * - hold
     - +3.7 ps
     - +3.2 ps
   * - worst beat-gate enable
     - -64.1 ps
     - +5.3 ps
   * - worst ``pick``
     - -43.6 ps
     - -86.7 ps

``pick_next`` follows the fill handshake inputs in the same cycle, through about 12 levels of
selection logic after the 600 ps input delay. Of the 43 ps that ``pick`` lost, about 40 ps came
from the rebuilt tree (its clock pin at 477.0 ps against 504.9 ps before, the mean port
reference at 512.5 ps against 498.9 ps), and 11.5 ps from its data path. Moving ``pick`` east
by about 60 um fits the margins of the paths into it (+21.8 ps from ``u_port0.issue``) and out
of it (+76 ps); that was not tried. Registering the fill handshake ahead of the selection would
remove the input-to-``pick`` path, but it changes the miss unit's timing and is left for the
RTL freeze decision.

Log scan of the ECO stage
-------------------------

``eco.tcl`` catches a DRT-1231 stop of its route, removes the named pins' wires, says so with
FLW-0962 and routes again. ``flow/scripts/scan_logs.sh`` with ``SCAN_RETRIED=DRT-1231:FLW-0962``
then allows those errors, one warning for each. It was run on three small logs: ``good.log``
(one DRT-1231 and one FLW-0962), ``bad1.log`` (two DRT-1231, one FLW-0962) and ``bad2.log``
(one of each and a GRT error). The ECO stage's runs above never reached the point where the
retry could happen. The retry itself was tried only with a stand-in for ``detailed_route`` on
r33's final database, which stopped once through ``utl::error`` with a DRT-1231 naming a real
pin. That showed that the caught error carries only its id, so the retry now reads the pin
from the route's own messages (``utl::teeFileBegin``). It then removed the wire of the pin's
net (``net21517``), gave back its 152 guides and routed again.

.. code-block:: text

   $ SCAN_RETRIED=DRT-1231:FLW-0962 scan_logs.sh good.log
   scan_logs: 1 DRT-1231 errors in good.log, each caught and retried (FLW-0962)
   scan_logs: 1 logs clean
   exit 0
   $ SCAN_RETRIED=DRT-1231:FLW-0962 scan_logs.sh bad1.log
   bad1.log:1:[ERROR DRT-1231] No access point
   bad1.log:2:[ERROR DRT-1231] No access point
   scan_logs: 2 errors or warnings in bad1.log
   exit 1
   $ SCAN_RETRIED=DRT-1231:FLW-0962 scan_logs.sh bad2.log
   scan_logs: 1 DRT-1231 errors in bad2.log, each caught and retried (FLW-0962)
   bad2.log:3:[ERROR GRT-0001] other
   scan_logs: 1 errors or warnings in bad2.log
   exit 1
   $ scan_logs.sh good.log
   good.log:2:[ERROR DRT-1231] No access point for x/A (y).
   scan_logs: 1 errors or warnings in good.log
   exit 1

Records
-------

- ``runs/r33_routed.png``: the routed base after fill.
- ``runs/r33_drt_final_map.txt``: the 36 violations of the detailed route by type, layer and
  10 um square.
- ``runs/signoff.csv``: the figures of run s1.
