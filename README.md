# Hemipode-VDC

Hemipode-VDC is the level-one data cache of one core: 64 KiB in 4 ways of 256 sets with 64-byte
lines, indexed and tagged by the global virtual address, with a protection lookaside buffer (PLB)
searched in the same cycle as the tag read. Two load/store ports each take one 16-byte access per
cycle, misses go to memory over credit-based 256-bit links, and an APB completer on its own clock
gives the enable, flush, PLB clear and error log. It is built in ASAP7 at 900 MHz with
OpenROAD-flow-scripts, with 16 `fakeram_256x128` data macros and 8 `fakeram_256x64` tag macros.

![Base revision routed, run r33](runs/r33_routed.png)

*Base revision routed, with fill (run r33): the bank columns of face-to-face data macros in the north and south rows, the tag tier standing on the south row and the 90.72 um spine between, under the routing.*

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst).

## State

The base revision's RTL is complete at full size, with the data macros grouped in bank columns,
priority address selection in each column and the way select in S3 (the read data registered in
the columns at E2). It passes its testbench, the mutant bar, and 100% line and branch coverage.
It is placed on the bank-column floorplan (core 189.054 x 302.94 um, with a spine of 90.72 um),
its clock tree passes the clock report, and it is routed to the end with fill and GDS (run r33).
The first whole sign-off run on it (run s1) passes 24 checks and leaves six open: routing,
drc and lvs (36 router violations, with 2 shorts, in one 5 um square of the spine), slack
(setup -67.8 ps, hold -4.5 ps), electrical (slew on 105 pins at SS) and ir (3.32% and 4.54%
against 3%). It is **not signed off**. `signoff/pending` lists each open check with its figure.

The layout figures come from run r33: commit c381074's flow from synthesis to global route at
6 threads, the detailed route at 12 threads bounded as in commit fe38ee5, and the final stage
directly on the detailed route, without the ECO stage. Sign-off run s1 is `signoff run
signoff/hemipode_vdc.toml -j 12 --record` at commit 5e52bce on that database, which gave
`runs/signoff.csv`; the project's own checks on the same database ran beside it, the scan
checks again after commit c7dc1be. The ECO stage ran afterwards on copies (r33e, r34e in
nine attempts, r36e) without a routed result; r34e, the grid trials irB to irH and r35
are recorded in [runs/r34_eco_grid.rst](runs/r34_eco_grid.rst). r37 built the base again from
commit 981332d on a new machine, through the detailed route, with r33's global route and
router counts (36 violations after the bounded route), and r37e ran the ECO stage of commit
2f48f99 on it, with the useful-skew step and the 1 ps hold margin; both are recorded in
[runs/r36_r37_eco.rst](runs/r36_r37_eco.rst). r37e is the first ECO result routed to the
end, but sign-off run s2 on it found 6 open nets and thousands of corner-spacing and
enclosure errors that its router did not count, and setup at -89.3 ps, so it is not taken:
the figures below stay those of r33 and s1, and `runs/signoff.csv` stays s1's (s2's
`--record` output was not committed). s2's figures are in the record and in `signoff/pending`. The committed grid (M9 straps
on the bump grid, commit 76ef119) differs from r33's, so `make` no longer rebuilds r33's
database exactly; its supply wires above M7 are the only difference. All are
recorded in [runs/r33_route_signoff.rst](runs/r33_route_signoff.rst), earlier runs in
[runs/r30_r33_spine_middle.rst](runs/r30_r33_spine_middle.rst) and before. The RTL is that of
commit 8f875b2 in all of them. The final revision's figures come from `make final-cts` with
r33's tree database as `BASE_DB`, with the flow files of commit c381074. The bench, mutant and
coverage figures come from run s1 and equal those of `make ci-bench` on commit b8d720b.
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
- bank-column floorplan by script, grid by region, the columns' read registers in their channels, and the floorplan check that holds it (fails on the old arrangement), passing on the routed base (r33)
- crossing table script, global route probe, guide and density maps by 10 um square, detailed-route maps (`flow/scripts/drc_map.py`)
- global and detailed route of the base to the end (r33), fill and GDS
- clock report at every corner on the routed base: clk skew 98.6 ps at SS, port registers within 54.3 ps of the mean against 55.6 ps
- scan shift through all eight chains of the routed netlist, and the scan checks following `scan_en` through its buffer tree
- sign-off on the routed base, passing: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings (with the APB handshake's entries), placement, macros, grid, antenna, power (135.5 mW at the workload), corners, parasitics, clocks, sdc, constrained, exceptions, goals, record
- hand-off view targets `make views` and `make views-final` with their own check (`make views-check`), which passed on r33's routed database (not yet on a signed-off one)
- final revision synthesized, placed and given its tree in the same floorplan (`make final-cts`), and its sign-off configuration `signoff/hemipode_vdc_final.toml`, sharing `signoff/hemipode_vdc_common.toml` with the base

Open:
- **Routing, drc and lvs**: r33's detailed route ended with 36 violations after its bounded iterations, 33 of them in the square x = 86.9 to 92.0 um, y = 147.2 to 148.0 um among port 0's store-buffer clock nets; sign-off counts 24 rule violations, 2 shorts (also lvs's two) and one deck violation there. The ECO stage now routes only the nets it touched and those the main route left in violation, with every other net held as fixed shapes (r34e). Its route took 24 minutes and left 5 violations (3 M2 shorts against held nets, 2 M2 spacings to the rails at gated clock nets that the main route had left too), but its timing was wrong for a missing dont-use setting. With that fixed, the repair's 259 hold buffers left 40 violations after iteration 4 (22 M2 shorts against held wires), and the route was killed for memory in its tile iterations (48.9 GB at 10 threads, 49.0 GB at 6). The stage now repairs hold to a 1 ps margin on its extracted parasitics (36 hold buffers on r37 against 259), bounds its route as the main route is, at five iterations and the guide-tiles iteration, and ran to its end for the first time in r37e (40 min route, peak 32.1 GB at 6 threads). r37e also routed again the 2,506 nets with wires over new or changed cells, and left 62 violations; that release is off since commit d2df33f, and the stage without it has not run yet. No ECO result has been signed off.
- **Slack**: setup -67.8 ps at SS in func (203 endpoints), worst from bank 2's way select to port 1's response data with the launch clock 116 ps behind the capture clock; hold -4.5 ps at FF (20 endpoints). The ECO stage's repair reads -8.7 ps at `u_miss.pick[7]` on its estimates (r34e, r37e); its new skew step puts a buffer before the clock pins of such flops where their clock is early and their launch paths and hold can give the time (4 buffers in r37e). r37e's routed result read -89.3 ps and -0.4 ps on the stage's own extraction: the nets over new cells, routed again, came out slower (runs/r36_r37_eco.rst).
- **Electrical**: slew over 320 ps on 105 pins at SS (worst 447 ps), and one pin at 26.5 fF against 23.04. s2 (r37e) also shows `port_buffers`: the eight `scan_out` ports meet logic with no buffer between, an item that s1 did not show.
- **IR drop**: 3.32% on VDD and 4.54% on VSS against 3% on r33 (s1). With the committed grid routed (r37e, s2) VDD passes and VSS reads 3.03%. With the committed grid (M9 straps under every bump pad, 84 feed points) r33's database reads 2.83% and 3.03% at sign-off's 135.5 mW (irB), and 1.76% and 1.97% at 83.5 mW. Sign-off adds the limits' 2.5 and 1.5 mW a macro (`macro_mw`) to the 2.55 mW a macro that the macros' Liberty views already state, so it counts 113.6 mW in the macros against the 52 mW the specification plans; that limit, as sign-off reads it, overstates the specification's power (`signoff/pending`). A denser M6 over the macros (irG: 2.74%) made the build's global route end in congestion (r35).
- **Utilisation and outline**: the frozen outline (above) gives 41.9% and 1.60 to 1 against about 52% (56% for the final revision) and 1.4 to 1, after three outlines with lower spines did not route; the final revision has not been built on a routed base (`make final-gds`, `make final-outline`).
- **Final revision timing**: -64.2 ps of setup after its tree (`make final-cts` on r33's floorplan), against the base's -25 ps target. A trial that moved the fill capture cells to their pins met the beat gates' enables but left -86.7 ps at `u_miss.pick` and was not taken (runs/r33_route_signoff.rst).
- **CI time**: 23 minutes 48 seconds for a clean-checkout `.ci/run` of commit 701ff60 at 8 flow threads with nothing else running, 25 min 36 s for commit 76ef119 at 4 flow threads beside the ECO stage's run, 33 min 33 s for commit 981332d at 4 flow threads beside r37's synthesis to global route, and 27 min 39 s for commit 2f48f99 at 4 flow threads beside r37e's ECO stage (the CI of the previous landing took 1,468 s), against the 20 aimed at; global placement is most of it.
- **Cell count**: 59,449 cells after synthesis against the planned 47,000 (ceiling 94,000); 87,159 in the routed base.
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
| Cells | about 47,000 (ceiling 94,000) | 59,449 after synthesis, 87,159 routed | s1, r33 |
| `PLB_ENTRIES` | 16 to 32, nearest 47,000 cells | 16 | first synthesis |
| Placed setup slack, SS, func | -55 ps or better at placement | -4.6 ps (TNS -34.3 ps) | r33 |
| Setup and hold after the tree, placement parasitics | -25 ps or better before global route | -13.3 ps (TNS -45.4 ps), hold +4.0 ps, 3,480 hold buffers | r33 |
| Global route overflow after the tree | none | 0 after 3 extra iterations, 1,488,778 um (reserve by layer) | r33 |
| Detailed route violations | none | 36 after the guide-tiles iteration (33,879, 5,544, 4,514, 267, 51 after iterations 0 to 4), 3 h 30 min at 12 threads | r33 |
| Routing, sign-off | no violation or short | 24 rule violations, 2 shorts, in one 5 um square | s1 |
| DRC and LVS, sign-off | none | 1 deck violation (V4.S.1-2-3); the 2 shorts | s1 |
| Setup and hold at global route | (toward sign-off) | setup -26.7 ps (TNS -137.9 ps) after the repairs and the reroute; hold +0.65 ps (647 hold buffers) | r33 |
| Setup, routed, SS, func | 0 or better | -67.8 ps (203 endpoints, TNS -3.47 ns) without the ECO stage | s1 |
| Hold, routed | 0 or better | -4.5 ps at FF in func and shift (20 endpoints); +3.1 ps at SS | s1 |
| Slew and capacitance | Liberty's and the SDC's limits | 105 pins over 320 ps at SS (worst 447 ps), 1 pin over capacitance | s1 |
| Power at the workload | (reported) | 135.5 mW, of it 113.6 mW in the macros (their stated figures) | s1 |
| IR drop, static | at most 3% | VDD 3.32%, VSS 4.54% on r33's grid; 2.83% and 3.03% with the committed grid on r33's database (sign-off's 135.5 mW), 1.76% and 1.97% at 83.5 mW without the limits' macro addition | s1; irB, irH |
| Utilisation, base | about 52% at the freeze | 41.9% routed (35.7% placed) | r33 |
| Region density | at most 65% each, net of keep-outs | strips 24.6 to 50.4%, data channels 31.1 to 37.0%, tier channels 25.9 to 40.6%, spine 51.0%; spine with the range entries 54.9% | r33 routed |
| SLVT share | at most 35% of cells | 5.7% of 87,159 cells | r33 routed |
| Scan chains | 8, seven on `clk`, one on `pclk`, no chain ending on a synchroniser | 1,782 or 1,783 flops on each `clk` chain, 59 on `pclk`; shift simulation passes on the routed netlist | r33 routed |
| Clock skew, SS / TT / FF | (reported) | 98.6 / 69.5 / 59.5 ps on `clk`, with SPEF | r33 routed, `make clock-report` |
| Clock insertion, SS | (reported) | 464.4 ps mean on `clk`, 256.3 ps on `pclk` | r33 routed |
| Clock pin slew | at most 60 ps | `clk` 29.4 ps (SS), 24.5 ps (TT); `pclk` 21.0 ps (SS), 16.0 ps (TT) | r33 routed |
| Port registers from the mean arrival | within 5% of the period (55.6 ps on `clk`) | 54.3 ps (SS), 34.0 ps (TT) | r33 routed |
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
| `make ci` | sign-off's lock, design, bench, mutant and coverage checks, side by side with the flow; the four-state check; synthesis, floorplan and placement with the floorplan check; the scan shift simulation and its failing demonstration; sign-off's early checks on the placed database |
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
| `make signoff` | the flow to GDS, the clock report, the scan shift simulation and the whole sign-off run (hours) |
| `make final-rtl` | applies the final drop's patch (eco/final_drop) to a copy of the RTL in build/final/rtl |
| `make final-cts` | synthesizes, places and builds the tree of the final revision in the base floorplan (build/final/flow) |
| `CROSSING_DB=X.odb openroad -no_init -exit scripts/crossing_table.tcl` | nets across each vertical cut, out of each channel and across the tag tier, against the free tracks there |
| `python3 flow/scripts/drc_map.py REPORT --band NAME:LOW:HIGH` | where a detailed route's violations lie, by type and layer, band and 10 um square, from the router's report after any iteration |
| `python3 flow/scripts/guide_map.py route.guide --tracks MAKE_TRACKS` | the global route's guide length as a share of each layer's tracks per 10 um square |
| `DENSITY_DB=X.odb openroad -no_init -exit flow/scripts/density_map.tcl` | standard-cell area and pins per 10 um square of a placed database |
| `make place-route-probe` | global route of the placed design before the tree, with the congestion report and map |

`build/` is a scratch folder. The flow writes into build/flow, sign-off into build/signoff.
