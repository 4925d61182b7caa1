# Hemipode-VDC

Hemipode-VDC is the level-one data cache of one core: 64 KiB in 4 ways of 256 sets with 64-byte
lines, indexed and tagged by the global virtual address, with a protection lookaside buffer (PLB)
searched in the same cycle as the tag read. Two load/store ports each take one 16-byte access per
cycle, misses go to memory over credit-based 256-bit links, and an APB completer on its own clock
gives the enable, flush, PLB clear and error log. It is built in ASAP7 at 900 MHz with
OpenROAD-flow-scripts, with 16 `fakeram_256x128` data macros and 8 `fakeram_256x64` tag macros.

![Base revision routed after the ECO stage, run r45e](runs/r45e_routed.png)

*Base revision after the ECO stage (run r45e): the signal routing over the bank columns of face-to-face data macros in the north and south rows, the tag tier on the south row and the 90.72 um spine between; the white crosses are the router's markers, most in the spine's square at x 87 to 92 um, y 143 to 153 um. The final stage's routing image, scaled with ImageMagick (`convert -resize 315x -colors 256`).*

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst).

## State

The base revision's RTL is complete at full size, with the data macros grouped in bank columns,
priority address selection in each column and the way select in S3 (the read data registered in
the columns at E2). It passes its testbench, the mutant bar, and 100% line and branch coverage.
It is placed on the bank-column floorplan (core 189.054 x 302.94 um, with a spine of 90.72 um),
its clock tree passes the clock report, it is routed to the end (r45, equal to r33 and r37), and
the ECO stage on that route, in three rounds (run r45e), gives a routed database with fill and
GDS. `make signoff-base` on it runs sign-off (run s9) beside the routed checks. Sign-off passes
24 checks, among them parasitics, clocks, setup and hold (+3.6 ps and +2.1 ps), slew,
capacitance and port buffers, and leaves four open, each listed in `signoff/pending` with its
figure: routing, drc and lvs (246 routing items, 84 deck markers and 3 shorts, between nets that
the ECO routed again and nets it held) and ir (VSS 3.03% against 3%). The routed checks (scan
shift through every chain, clock report, floorplan and threshold-voltage check, `scan_en` timing
and the four-state check of the routed netlist) pass. The base is **not signed off**.

The layout figures come from run r45: the flow of commit e94c2be from synthesis to the detailed
route, which repeats r33 and r37 count for count (the `scan_en` bound at its `pclk` endpoints,
new in that commit's `constraints/flow.sdc`, left the repairs nothing to mend), then
`make eco` and `make final` with the same flow files at 8 threads (r45e, whose every round
repeats r44e's of commit 08a36e7). `make signoff-base` of commit 600d121 (`SIGNOFF_ARGS='-j 10
--record'`, which gave `runs/signoff.csv`) ran sign-off run s9 and the routed checks on that
database; [runs/r45_scan_en_signoff.rst](runs/r45_scan_en_signoff.rst) records them. Later
commits change only documents, run records and the bench (commit 3d24375 adds a case to the
errors run). s7 on r43e (two rounds, commit 9abee96) and s6
on r42e (one round, commit 243d501) are recorded in
[runs/r43_eco_rounds.rst](runs/r43_eco_rounds.rst) and [runs/r38_r40_eco.rst](runs/r38_r40_eco.rst),
and s1 on r33 without the ECO in [runs/r33_route_signoff.rst](runs/r33_route_signoff.rst). The
RTL is that of commit 8f875b2 in all of them. The final revision's figures come from
`make final-cts` with r33's tree database as `BASE_DB`, with the flow files of commit c381074;
it has not been built on a routed base, so `make signoff-final` has not run. The bench, mutant
and coverage figures come from s9 and equal those of `make ci-bench` on commit b8d720b, and
those of sign-off's lock, design, bench, coverage and mutant checks on the bench of commit
3d24375 (run ci32, 6 threads).
[runs/README.rst](runs/README.rst) lists every run.

## RTL freeze and outline

The base revision's RTL is frozen at commit 8f875b2: `rtl/` has not changed since, and every
layout run from r33 on uses it. A later RTL change needs a reason from a report, a review
finding or a failing test, named in its commit. The outline is frozen with it:

| Item | Frozen value |
|---|---|
| Die | 191.214 x 305.1 um, `die_area_um2` = 58,339.3914 |
| Core | 189.054 x 302.94 um from (1.08, 1.08) um, 1.60 to 1 |
| Macros | 16 `fakeram_256x128` and 8 `fakeram_256x64` in bank columns, tag tier on the south row (`flow/scripts/floorplan.tcl`) |
| Pins | every signal pin placed by `flow/scripts/floorplan.tcl` in the order of its fields (doc/integration.rst); supply pins are the M9 straps |

These are the values of `flow/config.mk` (`DIE_AREA`, `CORE_AREA`) and of r33's routed
database, from which the final revision takes its die, rows and pins. The outline misses two
targets of the specification, which stay open: utilisation (41.9% routed for the base, 41.6%
for the final revision after its tree, against about 52% and 56%) and the aspect ratio (1.60
against about 1.4). The cause is the spine's routing demand, not its cell area: three outlines
with lower spines were built, 63.7 um (r23, whose detailed route stood at 30,178 violations
after three iterations in r25), 77.2 um (r26 to r32: 7,123 after three iterations in r29) and
90.72 um (r33: 36 after the bounded route), and only the tallest routed (specification,
"Utilisation and outline").

Closed:
- specification, interface, review table with a test or check for every finding DR-1 to DR-16, RV-1 to RV-6, SP-1 and SP-2, integration notes
- the two Murphi protocol models (`make model`; the pipeline model keeps one access per bank)
- transaction-level reference model and a twelve-run testbench written from the specification, with the DR-14 case and the crossed store streams
- RTL with bank columns (`vdc_data_bank`), one access per bank and cycle, `PLB_ENTRIES` = 16; four-state check, on the RTL and on the routed netlist; final drop as a patch (eco/final_drop)
- coverage 100% of lines and branches with five written exclusions, in CI
- bank-column floorplan by script, grid by region, the columns' read registers in their channels, and the floorplan check that holds it (fails on the old arrangement), passing on the routed base (r33, and r45e after the ECO)
- crossing table script, global route probe, guide and density maps by 10 um square, detailed-route maps (`flow/scripts/drc_map.py`)
- global and detailed route of the base to the end (r33, repeated by r37), fill and GDS
- clock report at every corner on the routed base after the ECO (r45e): clk skew 98.6 ps at SS, port registers within 54.3 ps of the mean against 55.6 ps
- scan shift through all eight chains of the routed netlist, and the scan checks following `scan_en` through its buffer tree
- `scan_en` bounded at every endpoint it reaches, `clk` and `pclk` (chain 7, the APB clock gates, chain 7's `scan_out` gate), over one shift period in the flow's constraints, and timed on the routed database at SS and FF by `make scan-enable-timing` (r45e: 13,610 endpoints); `make ci` shows the check failing with the `pclk` endpoints cut
- `make signoff` runs, on each revision's routed database after its ECO stage, the scan shift through every chain, the clock report, the floorplan and threshold-voltage check, the `scan_en` timing and the four-state check of the routed netlist (`make routed-checks`), beside that revision's sign-off run, and fails if any of them fails; each step is shown failing on a bad input (runs/r45_scan_en_signoff.rst)
- sign-off on the routed base after the ECO (s9), passing: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings (with the APB handshake's entries), placement, macros, grid, power (135.6 mW at the workload), corners, parasitics, clocks, sdc, constrained, exceptions, goals, and every item of slack (setup +3.6 ps at SS, hold +2.1 ps at FF, in func and shift) and electrical (slew at most 319.3 ps against 320, capacitance, fanout, port buffers); antenna has nothing to judge (the kit has no antenna rules)
- the ECO stage to a routed database (r45e, `flow/eco.mk`): extraction in sessions of its own; three rounds, each on the last round's extracted route, of setup by threshold-voltage swaps with every wire set aside during the incremental global route, buffers for the scan outputs, useful skew at the pick flops (a second buffer under a 10 ps margin), design repair, hold to a 2 ps margin and a route of the touched nets and of the last route's violations with the others held; and swaps again on the routed result. On its database sign-off passes parasitics (no open net), slack and electrical, and the clock report, scan shift, floorplan check (utilisation 42.0%, SLVT 6.0% of 87,275 cells) and four-state check pass
- hand-off view targets `make views` and `make views-final` with their own check (`make views-check`), which passed on r33's routed database (not yet on a signed-off one)
- final revision synthesized, placed and given its tree in the same floorplan (`make final-cts`), and its sign-off configuration `signoff/hemipode_vdc_final.toml`, sharing `signoff/hemipode_vdc_common.toml` with the base

Open:
- **Routing, drc and lvs**: the ECO stage routes the nets it touched (405, 24 and 16 in its three rounds in r45e) with every other net held as fixed special wires, and its router counts 23, 10 and 31 violations; sign-off, checking the same wires as ordinary nets, finds 246 routing items (181 corner spacings, 55 end-of-line errors, 4 metal spacings, 6 shorts), 84 deck markers (M2.S.6, M3.S.6, M4.S.2, M5.S.2) and 3 lvs shorts (s9). The shorts lie between clock nets of the ports' buffer gates and signal nets in the spine's square at x 87 to 88 um, y 143 to 150 um, where r33's route without the ECO left its own 2 (s1). Two rounds (r43e, s7) gave 227 items and 2 shorts, but left two slew pins over; the third round mends them and routes the clock nets in that square again. Three attempts at a route that checks new wires against the others as sign-off does are recorded and missed: routing every net as ordinary grew past the machine's memory in its first iteration (r34e, r38e), a clean-up round with held nets was killed for memory twice at 32 GB (r40e, r41e; its script is removed), and the router's single-step mode on ordinary nets routes every net again from its first step (r43p: 4,972 violations at 32.7 GB by 30% of the die; runs/r43_eco_rounds.rst). Without the ECO, r33's route left 24 rule violations and 2 shorts in one 5 um square of the spine (s1).
- **IR drop**: VSS 3.03% against 3% (21.2 mV at the tag macro of port 0, way 0), VDD passing, on the committed grid (M9 straps under every bump pad, 84 feed points) at sign-off's 135.6 mW (s2 to s9); r33's grid read 3.32% and 4.54% (s1). Sign-off adds the limits' 2.5 and 1.5 mW a macro (`macro_mw`) to the 2.55 mW a macro that the macros' Liberty views already state, so it counts 113.6 mW in the macros against the 52 mW the specification plans; that limit, as sign-off reads it, overstates the specification's power (`signoff/pending`). The same grid read 1.97% at 83.5 mW on r33's database (irH). A denser M6 over the macros (irG: 2.74%) made the build's global route end in congestion (r35).
- **Utilisation and outline**: the frozen outline (above) gives 41.9% and 1.60 to 1 against about 52% (56% for the final revision) and 1.4 to 1, after three outlines with lower spines did not route; the final revision has not been built on a routed base (`make final-gds`, `make final-outline`).
- **Final revision timing**: -64.2 ps of setup after its tree (`make final-cts` on r33's floorplan), against the base's -25 ps target. A trial that moved the fill capture cells to their pins met the beat gates' enables but left -86.7 ps at `u_miss.pick` and was not taken (runs/r33_route_signoff.rst).
- **CI time**: 23 minutes 48 seconds for a clean-checkout `.ci/run` of commit 701ff60 at 8 flow threads with nothing else running, 25 min 36 s for commit 76ef119 at 4 flow threads beside the ECO stage's run, 33 min 33 s for commit 981332d at 4 flow threads beside r37's synthesis to global route, 27 min 39 s for commit 2f48f99 at 4 flow threads beside r37e's ECO stage, 30 min 42 s for commit 243d501 at 4 flow threads beside r42e's ECO stage and sign-off runs s5 and s6, 28 min 54 s for commit 450dcc0 at 8 flow threads with nothing else running (the CI of the previous landing took 1,884 s), 32 min 22 s for commit ace78f4 at 4 flow threads beside r43e's ECO stage, 23 min 50 s for commit 1e1d1c2 at 8 flow threads with nothing else running, 29 min 57 s for commit 34f989c at 4 flow threads beside r45's clock tree and global route, 28 min 20 s for commit 600d121 at 4 flow threads beside r45's detailed route and ECO stage, and 35 min 23 s for commit b3bcae6 at 8 flow threads with nothing else running, against the 20 aimed at; global placement is most of it.
- **Cell count**: 59,449 cells after synthesis against the planned 47,000 (ceiling 94,000); 87,275 in the routed base after the ECO (r45e).
- **Mutant survivors** (tb/README, "Known limits").
- **Known design gaps** (doc/design_review.rst, "Open").

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Load/store throughput | 2 accesses per cycle to different banks | 2.000 | bench `+test=workload`, commit b8d720b |
| Fill rate, clean victims, idle ports | 1 line every 2 cycles | 0.500 fills per cycle | bench `+test=workload`, commit b8d720b |
| Hit latency | at most 5 cycles | 4 | bench `+test=workload`, commit b8d720b |
| Store stream, two ports into the same two banks | 1 access per cycle (derived) | 1.035 | bench `+test=store_stream`, commit b8d720b |
| Store stream, alternating bank pairs | 2 accesses per cycle | 2.000 | bench `+test=store_stream`, commit b8d720b |
| Crossed store streams (tb/README) | 1.25 and 2.0 (derived) | 1.250 and 2.000 | bench `+test=store_stream`, commit b8d720b |
| Fill rate, dirty victims | (measured only) | 0.200 | bench `+test=workload`, commit b8d720b |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30 (86.7%), 19 of 20 in control (95%) | s1 (as `make ci-bench` on commit b8d720b) |
| Coverage | 90% of lines and branches | 100% of lines and branches, with five written exclusions | s1 (as `make ci-bench` on commit b8d720b) |
| Cells | about 47,000 (ceiling 94,000) | 59,449 after synthesis, 87,275 routed after the ECO | s9, r45e |
| `PLB_ENTRIES` | 16 to 32, nearest 47,000 cells | 16 | first synthesis |
| Placed setup slack, SS, func | -55 ps or better at placement | -4.6 ps (TNS -34.3 ps) | r33 |
| Setup and hold after the tree, placement parasitics | -25 ps or better before global route | -13.3 ps (TNS -45.4 ps), hold +4.0 ps, 3,480 hold buffers | r33 |
| Global route overflow after the tree | none | 0 after 3 extra iterations, 1,488,778 um (reserve by layer) | r33 |
| Detailed route violations | none | 36 after the guide-tiles iteration (33,879, 5,544, 4,514, 267, 51 after iterations 0 to 4), 3 h 30 min at 12 threads (r33; 4 h 4 min in r45 with other runs beside it); the ECO's routes of 405, 24 and 16 nets: 23, 10 and 31 by the router's count | r33, r37, r45; r45e |
| Routing, sign-off | no violation or short | 246 items, 6 of them shorts, between nets the ECO routed again and held nets (227 and 2 after two rounds, s7; 24 and 2 without the ECO, s1) | s9 |
| DRC and LVS, sign-off | none | 84 deck markers (M2.S.6, M3.S.6, M4.S.2, M5.S.2); 3 shorts, no open (1 and 2 without the ECO, s1) | s9 |
| Setup and hold at global route | (toward sign-off) | setup -26.7 ps (TNS -137.9 ps) after the repairs and the reroute; hold +0.65 ps (647 hold buffers) | r33 |
| Setup, routed, SS, func | 0 or better | +3.6 ps (`mem_fill_valid` to a fill beat's clock gate enable); -67.8 ps on 203 endpoints without the ECO (s1); estimates on typical-only SRAM views | s9 |
| Hold, routed | 0 or better | +2.1 ps at FF, +7.2 ps at SS, in func and shift; -4.5 ps without the ECO (s1); estimates on typical-only SRAM views | s9 |
| Slew and capacitance | Liberty's and the SDC's limits | slew at most 319.3 ps against 320 at SS (`output1551/A`, 0.7 ps inside the limit), capacitance at most 14.2 fF against 23.04, at each corner in func and shift; 105 pins and 1 capacitance over without the ECO (s1); estimates on typical-only SRAM views | s9 |
| Power at the workload | (reported) | 135.6 mW, of it 113.6 mW in the macros (their stated figures); estimates on typical-only SRAM views | s9 |
| IR drop, static | at most 3% | VSS 3.03% (21.2 mV), VDD 2.83%, on the committed grid at 135.6 mW; 1.97% at 83.5 mW without the limits' macro addition on r33's database; estimates on typical-only SRAM views | s9; irH |
| Utilisation, base | about 52% at the freeze | 42.0% routed after the ECO (35.7% placed) | r45e, floorplan check |
| Region density | at most 65% each, net of keep-outs | strips 24.6 to 50.5%, data channels 31.1 to 37.0%, tier channels 25.9 to 40.6%, spine 51.1%; spine with the range entries 55.0% | r45e, floorplan check |
| SLVT share | at most 35% of cells | 6.0% of 87,275 cells | r45e, floorplan check |
| `scan_en` settling, routed | one shift period (10 ns) at every endpoint it reaches | 13,610 endpoints (70 on `pclk`), each bounded; setup at least 7,754.9 ps spare (SS), hold +1.2 ps at FF and +40.8 ps at SS on `clk`, +199.5 ps at FF on `pclk`, with SPEF; estimates on typical-only SRAM views | r45e, `make routed-checks` of 600d121 |
| Scan chains | 8, seven on `clk`, one on `pclk`, no chain ending on a synchroniser | 1,782 or 1,783 flops on each `clk` chain, 59 on `pclk`; shift simulation passes on the routed netlist | r45e |
| Clock skew, SS / TT / FF | (reported) | 98.6 / 69.5 / 59.6 ps on `clk`, with SPEF; estimates on typical-only SRAM views | r45e, `make clock-report` |
| Clock insertion, SS | (reported) | 465.6 ps mean on `clk`, 255.7 ps on `pclk`; estimates on typical-only SRAM views | r45e |
| Clock pin slew | at most 60 ps | `clk` 29.3 ps (SS), 24.4 ps (TT); `pclk` 21.0 ps (SS), 16.0 ps (TT); estimates on typical-only SRAM views | r45e |
| Port registers from the mean arrival | within 5% of the period (55.6 ps on `clk`) | 54.3 ps (SS), 34.1 ps (TT); estimates on typical-only SRAM views | r45e |
| Nets across the middle of the die | (crossing table) | 2,849, 2,027 of them in the spine at 90% of its tracks | r15 |
| Final revision, area after its tree | 56% at the freeze | 12,151.6 um2, 41.6% of the present core; setup -64.2 ps, hold +3.7 ps | `make final-cts` on r33's floorplan, flow of commit c381074 |
| Outline | about 1.4 to 1 | 189.054 x 302.94 um core (1.60), die 191.214 x 305.1 um (58,339.3914 um2), frozen with the RTL of commit 8f875b2 | commit c381074 |

## Tools

The project needs these installed tools: `signoff` (the project's sign-off command; only SIGNOFF
PASS is signed off), Verilator 5, Icarus Verilog 12 or later, Yosys with `read_slang`, OpenROAD and
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Python 3, and for `make model` the
Debian package `rumur` with gcc.

## Commands

| Command | What it does |
|---|---|
| `.ci/run` | the landing test: `make ci` |
| `make ci` | sign-off's lock, design, bench, mutant and coverage checks, side by side with the flow; the four-state check; synthesis, floorplan and placement with the floorplan check; the scan shift simulation and its failing demonstration; the `scan_en` cover check and its failing demonstration; sign-off's early checks on the placed database |
| `make bench` | sign-off's bench check on the RTL |
| `make xcheck` | four-state Icarus simulation: no control output unknown after reset, and its failing demonstration |
| `make scan-shift` | shifts a pattern through every scan chain of the placed netlist, and shows the check failing on a cut chain |
| `make model` | the Murphi protocol models (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make cts` | flow stages; a stage reruns only when the content of its inputs changes |
| `make grt`, `make route`, `make eco`, `make final` | global route, detailed route, the ECO on the routed database and GDS (outside CI) |
| `make synth-units` | cells, flops and area of each unit from a second mapping with the hierarchy kept |
| `make floorplan-check` | holds the placed design and the flow settings to the floorplan and scan targets |
| `make clock-report` | clock insertion, skew, slew and port register arrival at each corner (`CLOCK_DB`, default the clock tree database) |
| `make place-early` | `signoff run --early` on the placed database |
| `make scan-enable-timing` | setup and hold from `scan_en` to every endpoint it reaches, at SS and FF (`SCAN_EN_DB`, default the routed database); fails on an endpoint without a bound or on negative slack |
| `make routed-checks` | on a revision's routed database (`CHECKS_WORK`, default the base): scan shift through every chain, clock report, floorplan and threshold-voltage check, `scan_en` timing and the four-state check of the routed netlist; fails if any of them fails |
| `make signoff` | both revisions: `make signoff-base` (the base to GDS, its routed checks and its sign-off run) and `make signoff-final` (the final revision to GDS, its routed checks, the outline check and its sign-off run); hours |
| `make final-rtl` | applies the final drop's patch (eco/final_drop) to a copy of the RTL in build/final/rtl |
| `make final-cts` | synthesizes, places and builds the tree of the final revision in the base floorplan (build/final/flow) |
| `CROSSING_DB=X.odb openroad -no_init -exit scripts/crossing_table.tcl` | nets across each vertical cut, out of each channel and across the tag tier, against the free tracks there |
| `python3 flow/scripts/drc_map.py REPORT --band NAME:LOW:HIGH` | where a detailed route's violations lie, by type and layer, band and 10 um square, from the router's report after any iteration |
| `python3 flow/scripts/guide_map.py route.guide --tracks MAKE_TRACKS` | the global route's guide length as a share of each layer's tracks per 10 um square |
| `DENSITY_DB=X.odb openroad -no_init -exit flow/scripts/density_map.tcl` | standard-cell area and pins per 10 um square of a placed database |
| `make place-route-probe` | global route of the placed design before the tree, with the congestion report and map |

`build/` is a scratch folder. The flow writes into build/flow, sign-off into build/signoff.
