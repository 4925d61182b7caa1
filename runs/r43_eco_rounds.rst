=====================================================
r43p and r43e: the router's single step, ECO rounds
=====================================================

These runs start from r42e (``runs/r38_r40_eco.rst``): the flow of commit 981332d to the
detailed route (r37), then the ECO stage. The RTL is that of commit 8f875b2 in all of them.

r43p: the router's single-step mode on r42e's result
====================================================

Sign-off run s6 found 246 routing items on r42e, 227 of them between a net that the ECO's route
laid again and a net that it held as fixed special wires, where that route's own check counted
29. Its check sees all of them only with every net ordinary. The probes asked whether the
router can take r42e's ``5_route.odb`` as it is, every net ordinary and with its wires, check it
and route again only the nets at a violation. Each ran ``detailed_route -single_step_dr`` and
then ``drt::step_dr`` steps (worker size, offset, maze iterations, costs, marker decay, rip-up
mode, guides) in a session of its own without timing data, at 12 threads; only the ECO's 400
touched nets still had guides.

.. list-table::
   :header-rows: 1

   * - Probe
     - Steps
     - What the router did
   * - step
     - two DRC-mode steps
     - set-up in 30 s at 1.6 GB; both steps ended at once: a DRC-mode step works only where a
       violation is recorded, and none is until a step has checked
   * - step2
     - one rip-up-all step first
     - 10% of the die after 5 min 5 s at 17.0 GB, 20% after 10 min 37 s at 26.4 GB, no
       violation yet; stopped
   * - step3
     - one step in rip-up mode 3 first
     - 10% after 5 min 17 s at 17.3 GB, as step2; stopped
   * - step4
     - one rip-up-all step, then DRC-mode steps
     - 30% after 16 min 28 s at 32.7 GB with 4,972 violations; stopped

The first step routes each worker's nets again, as the main route's first iteration did from
no wires (r37: 33,879 violations after 43 min 50 s, 33.6 GB at its peak); starting from r42e's
wires it had laid 4,972 violations by 30% of the die. So the router checks every net as an
ordinary one only while it routes every net again, at about the cost of the main route's first
iterations, which is what the plain route met in r34e and r38e. The held route stays, and the
routing items between its new wires and held ones stay open (``signoff/pending``). That makes
three attempts at them, each recorded: the plain route (r34e, r38e), the clean-up round with
held nets (r40e, r41e, killed for memory; its script is removed in r43e's commit, never having
run to its end) and these probes.

r43e: two ECO rounds and a margin for the skew step
====================================================

Commit 9abee96's ``make eco`` and ``make final`` on r37's detailed route, at 8 threads, then
sign-off run s7. Two earlier attempts did not reach the end: the first (commit ace78f4) was
stopped in its first round once it was plain that the second round would not see the first
round's skew buffer at ``u_miss.pick[7]`` (the margin then counted only buffers of the same
round); the second (commit 8aaabfd) stopped in its second round on a call of ``box_guides``
without its layers, for the 11 nets that the first round's route had left in violation and had
held, whose guides it had cleared.

What changed against r42e
-------------------------

- The stage runs ``eco.tcl`` in rounds (``ECO_ROUNDS`` = 2), each on the last round's database
  and on its extraction in a session of its own, and routing again the nets that the last
  route left in violation. r42e's slew misses (``place21671/A`` 376.2 ps at SS, and two more
  loads of ``net21671``) came of its route: the main route had left ``net21671`` in violation,
  the ECO routed it again on a longer path, and nothing after that route repaired anything but
  threshold voltages.
- The skew step takes a second buffer before a flop whose clock already comes through one while
  its setup slack is under 10 ps (``ECO_SKEW_MARGIN``), and lets a flop take one up to 20 ps
  after the clock's mean (``ECO_SKEW_LATE``; the port registers' limit is 55.6 ps). In r42e,
  ``u_miss.pick[7]`` read +1.5 ps before the route after one buffer (the same step's second
  pass in r43e's log shows that figure), took no second, and read -1.6 ps at sign-off (s6).

The stage's log and report
--------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Its lines
   * - round 1
     - 121 cells swapped for setup, 8 port buffers, 10 skew buffers (six pick flops in the
       step's first pass, as in r42e, and ``pick[7]``, ``pick[9]``, ``pick[6]`` and ``pick[4]``
       again in its second at +1.5 to +8.2 ps, their clocks then 1.4 to 3.7 ps before the
       mean), 113 cells added, 405 nets routed again; router count 23 (17 metal spacings, 4
       shorts, 2 cut spacings), 10 of them against held nets
   * - after round 1, extracted
     - setup -43.6 ps, hold +1.9 ps, TNS -352.8 ps; slew over on ``place21671/A`` (392.9 ps),
       ``place21669/A`` and ``place21668/A``
   * - round 2
     - 19 cells swapped, 1 slew violation found and 1 buffer inserted (``load_slew28072``, a
       BUFx2 at the near end of ``net21671``), 1 hold buffer; 24 nets routed again, 11 of them
       with box guides; router count 300, 69, 49, 29, 10 and 10 after its iterations, 6 against
       held nets
   * - after round 2, extracted
     - setup -15.1 ps, hold +2.1 ps, TNS -65.8 ps; slew 324.1 ps at ``place21671/A``, 321.9 at
       ``place21669/A``, 320.7 at ``place21698/A``
   * - swaps on the routed result
     - 42 cells swapped; setup +5.2 ps, hold +2.1 ps, TNS 0; slew still over on ``place21671/A``
       and ``place21669/A``

Sign-off run s7 on r43e
-----------------------

``signoff run signoff/hemipode_vdc.toml -j 12 --record --out build/signoff/s7``: SIGNOFF FAIL,
22 passed; slack failed only on its pending row (nothing fails under it any more); routing,
ir, drc, lvs and electrical open.

.. list-table::
   :header-rows: 1

   * - Item
     - s6 (r42e)
     - s7 (r43e)
   * - setup/func/SS
     - -0.001619 ns, mem_fill_beat to u_miss.pick[7]$_SDFF_PP0_/D; 1 of 28843 endpoints miss
     - 0.003336 ns, mem_fill_valid to u_miss.g_slot[0].g_beat[0].u_cg_beat.u_icg_split_4/ENA
   * - hold/func/FF, hold/func/SS
     - 0.002088 ns, 0.006255 ns
     - 0.002087 ns, 0.007092 ns
   * - slew/func/SS
     - 3 pins over; worst place21671/A 0.3762 ns (at most 0.32), place21669/A 0.3746 ns
     - 2 pins over; worst place21671/A 0.3241 ns (at most 0.32), place21669/A 0.3219 ns
   * - slew/func/TT, FF
     - 3 pins over each (0.3598 and 0.353 ns)
     - 0 pins over; worst place21698/A 0.3031 ns, u_cg_beat.u_icg/ENA 0.3047 ns
   * - routing
     - 246 items, 10 shorts in its shorts item
     - 227 items: 46, 121, 8 and 2 corner spacings on M2 to M5, 36 end-of-line keep-outs, 8
       end-of-line spacings, 4 metal spacings, 2 shorts
   * - lvs shorts
     - 5
     - 2: clknet_0_u_port0.g_buffer[1].gclk to net14209 (M6 at 87.444, 152.976 um),
       clknet_0_u_port0.g_buffer[0].gclk to clknet_0_u_port1.s3_gclk_split_14 (M5 at 87.468,
       147.396 um)
   * - drc
     - 82 markers (21 M2.S.6, 57 M3.S.6, 2 M4.S.2, 2 M5.S.2)
     - 82 markers (20 M2.S.6, 58 M3.S.6, 2 M4.S.2, 2 M5.S.2)
   * - ir
     - VSS 3.03%, VDD 2.83%
     - VSS 3.0273% (21.2 mV), VDD 2.8304%

Both shorts lie in the spine's square at x 87 to 92 um, y 147 to 153 um, where r33's route
without the ECO had left its own 2 shorts (s1), and both are between clock nets of the ports'
buffer gates and nets that the second round's router named as held nets in violation. The
clock report (pass at SS, TT and FF; at SS ``clk`` skew 98.6 ps, mean 465.2 ps, port registers
within 54.3 ps of it), the scan shift (SCAN PASS), the floorplan check (utilisation 42.0%, spine
51.1%, SLVT 5.9% of 87,274 cells, all targets met) and the four-state check of ``6_final.v``
(XCHECK PASS) passed on r43e's ``6_final.odb``.

r44e: three rounds
==================

Commit 08a36e7 (``ECO_ROUNDS`` = 3, otherwise as r43e): ``make eco`` (08:17 to 09:09) and
``make final`` at 8 threads on r37's detailed route, then sign-off run s8 and the project's
checks. The first two rounds repeat r43e's line for line.

.. list-table::
   :header-rows: 1

   * - Step
     - Its lines
   * - round 3
     - 8 cells swapped, 1 slew violation found and 1 buffer inserted, 16 nets routed again (12
       that round 2's route left in violation, among them ``clknet_0_u_port1.s3_gclk_split_14``
       and ``net14209``, which s7 found shorted in the spine's square); router
       count 254, 73, 69, 44, 31 and 31 after its iterations, 14 against held nets
   * - after round 3, extracted
     - setup +0.3 ps, hold +2.1 ps, TNS 0; no slew, capacitance or fanout over
   * - swaps on the routed result
     - 40 cells swapped; setup +5.1 ps, hold +2.1 ps, TNS 0

Sign-off run s8 (``--record``, which gave ``runs/signoff.csv``): SIGNOFF FAIL, 22 passed; slack
and electrical failed only on their pending rows (nothing fails under them, so both rows are
removed); routing, ir, drc and lvs open. ``signoff run signoff/hemipode_vdc.toml -j 4 --only
slack,electrical --out build/signoff/s8b`` on the same database, with both rows removed, passes
both (36 of 36 slack items).

.. list-table::
   :header-rows: 1

   * - Item
     - s7 (r43e, two rounds)
     - s8 (r44e, three rounds)
   * - setup/func/SS
     - 0.003336 ns
     - 0.003552 ns, mem_fill_valid to u_miss.g_slot[0].g_beat[0].u_cg_beat.u_icg_split_4/ENA
   * - hold/func/FF, hold/func/SS
     - 0.002087 ns, 0.007092 ns
     - 0.002088 ns, 0.007177 ns
   * - slew/func/SS
     - 2 pins over, worst place21671/A 0.3241 ns
     - 0 pins over; worst output1551/A 0.3193 ns (at most 0.32)
   * - routing
     - 227 items, 2 shorts
     - 246 items: 46, 125, 8 and 2 corner spacings on M2 to M5, 45 end-of-line keep-outs, 10
       end-of-line spacings, 4 metal spacings, 6 shorts (4 on M3, 1 on M4, 1 on M5); its shorts
       item counts 5
   * - lvs shorts
     - 2
     - 3: clknet_0_u_port0.g_buffer[1].gclk to net17752 to net20273 to net21528,
       clknet_0_u_port1.s3_gclk_split_14 to net16876, clknet_0_u_port0.g_buffer[0].gclk to
       clknet_5_12_0_clk
   * - drc
     - 82 markers
     - 84 markers (19 M2.S.6, 59 M3.S.6, 4 M4.S.2, 2 M5.S.2)
   * - ir
     - VSS 3.0273%, VDD 2.8304%
     - the same
   * - power
     - 135.6 mW
     - 135.6 mW (135.574)

The third round closes slew and keeps setup and hold; it routes again the clock nets of the
ports' buffer gates in the spine's square, whose new wires meet held ones there, so the shorts
in that square go from 2 to 5 and the routing items from 227 to 246. The clock report (pass at
SS, TT and FF; at SS ``clk`` skew 98.6 ps, mean 465.6 ps, port registers within 54.3 ps of it,
clock pin slew 29.3 ps; ``pclk`` skew 50.2 ps), the scan shift (SCAN PASS), the floorplan check
(utilisation 42.0%, spine 51.1%, SLVT 6.0% of 87,275 cells, all targets met) and the four-state
check of ``6_final.v`` pass on r44e's ``6_final.odb``. ``runs/r44e_routed.png`` is the final
stage's routing image, scaled with ImageMagick (``convert -resize 315x -colors 256``).

Left open
---------

- Routing, drc and lvs: every item is a rule between wires that an ECO round routed and wires
  that it held, or a short in the spine's square where the main route left its own; the
  three attempts above at a route that checks them as sign-off does have missed.
- The third round's gain (slew) and cost (three more shorts) both come from routing again what
  the last route left in violation; rounds that repair without routing those nets again were
  not tried.
- Slew passes by 0.7 ps at ``output1551/A``; the repair has no margin.
- ir: VSS 3.03% against 3%, with the limits' macro power counted on top of the macros' own
  (``signoff/pending``).
