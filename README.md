# Hemipode-VDC

Hemipode-VDC is the level-one data cache of one core: 64 KiB in 4 ways of 256 sets with 64-byte
lines, indexed and tagged by the global virtual address, with a protection lookaside buffer (PLB)
searched in the same cycle as the tag read. Two load/store ports each take one 16-byte access per
cycle, misses go to memory over credit-based 256-bit links, and an APB completer on its own clock
gives the enable, flush, PLB clear and error log. It is built in ASAP7 at 900 MHz with
OpenROAD-flow-scripts, with 16 `fakeram_256x128` data macros and 8 `fakeram_256x64` tag macros.

![Base revision after the clock tree, run r33](runs/r33_cts.png)

*Base revision after the clock tree (run r33): bank columns of face-to-face data macros in the north and south rows, the tag tier standing on the south row, the 90.72 um spine between, standard cells in red, clock gates and buffers in green.*

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst).

## State

The base revision's RTL is complete at full size, with the data macros grouped in bank columns,
priority address selection in each column and the way select in S3 (the read data registered in
the columns at E2). It passes its testbench, the mutant bar, and 100% line and branch coverage.
It is placed on the bank-column floorplan (core 189.054 x 302.94 um, with a spine of 90.72 um)
with its eight scan chains and the columns' read registers beside their macros, its clock tree
is built and passes the clock report, and it is globally routed with no overflow. Its detailed
route (r33) came down to 51 violations after five iterations (0 to 4) and was stopped in the next: see Open. It is **not signed off**: no routed database, GDS or
whole sign-off run exists yet. `signoff/pending` lists every open sign-off check with its reason.

The layout figures come from run r33 (commit c381074's flow, synthesis to global route at 6
threads, detailed route at 12), recorded in
[runs/r30_r33_spine_middle.rst](runs/r30_r33_spine_middle.rst) with r30 to r32; older runs are
in [runs/r26_r29_taller_spine.rst](runs/r26_r29_taller_spine.rst) and before. The RTL is that of
commit 8f875b2 in all of them. The final revision's figures come from `make final-cts` with
r33's tree database as `BASE_DB`, with the flow files of commit c381074. The bench, mutant and coverage figures come
from `make ci-bench` on commit b8d720b. [runs/README.rst](runs/README.rst) lists every run.

Closed:
- specification, interface, review table with a test or check for every finding DR-1 to DR-16, RV-1 to RV-6, SP-1 and SP-2, integration notes
- the two Murphi protocol models (`make model`; the pipeline model keeps one access per bank)
- transaction-level reference model and a twelve-run testbench written from the specification, with the DR-14 case and the crossed store streams
- RTL with bank columns (`vdc_data_bank`), one access per bank and cycle, `PLB_ENTRIES` = 16; four-state check; final drop as a patch (eco/final_drop)
- coverage 100% of lines and branches with five written exclusions, in CI
- bank-column floorplan by script, grid by region, the columns' read registers in their channels, and the floorplan check that holds it (fails on the old arrangement); the spine at 43.8% (47.6% with the range entries' reserve) on the core with the 90.72 um spine (r33)
- crossing table script, and a global route probe of the placed design or of the tree's database, with its congestion picture (`runs/r25_congestion.png`); guide and density maps by 10 um square (`flow/scripts/guide_map.py`, `flow/scripts/density_map.tcl`), which placed the detailed route's violations in the spine's full middle
- hand-off view targets `make views` and `make views-final` with their own check (`make views-check`), tried only on r23's tree database with placement parasitics, since no routed database exists
- global route of the base after its tree with no overflow after 3 extra iterations (r33), at the reserve by layer of `flow/scripts/pre_global_route.tcl`
- setup after the tree: -13.3 ps with placement parasitics (r33) against -25 ps; -26.7 ps at global route after the repairs, hold met
- clock report of the tree at every corner (r33): wide clock leaves are split after the tree (`flow/scripts/clock_leaves.tcl`), which took pclk's pin slew from 116.0 ps to 19.2 ps at TT
- scan-out gates beside their pins, and scan_en's settling time of one shift period in the flow's constraints, with its reason (r26 and r28 found both)
- final revision synthesized, placed and given its tree in the same floorplan (`make final-cts`), and its sign-off configuration `signoff/hemipode_vdc_final.toml`

Open:
- **Detailed routing, GDS, the ECO stage (written, not run) and the whole sign-off**: every layout and sign-off check (all of `signoff/pending`). The spine's middle is where the detailed route fails: its guides took 80% to 102% of the M2 to M4 tracks on the 77.2 um spine (r29, r30), with the through traffic of both ports and every column meeting the densest logic there. More reserve over the middle (r31) and a density cap there (r32) did not make room; the 90.72 um spine (r33) lowered the peaks (guide squares at 80% or more on M4 from 23 to 9) and the first detailed-route iteration from 37,872 (r29) to 33,879 violations. Its later iterations read 5,544, 4,514, 267 and 51 (r29 was stopped at 7,123 after iteration 2); the fifth stood at 70% with 42 after 26 minutes, much of it on one thread, and the route was stopped to land, 3 h 32 min after it began, so there is still no routed database (`runs/r33_drt_iteration1_map.txt`, `runs/r33_drt_iteration2_map.txt`). The reserve below 0.25 on M4 to M7 stands only once a detailed route converges with it.
- **Utilisation**: 35.7% placed on the core with the 90.72 um spine (r33; 38.7% on the 77.2 um spine, r29) and 41.6% for the final revision after its tree, against about 52% (base) and 56% (final).
- **Outline and RTL freeze**: the outline was derived from the spine's density (specification, Floorplan) but is not declared frozen; the final revision reads die, rows, tracks and pins from the base's database (`make final-gds`, `make final-outline`), not yet run on a routed base.
- **Final revision timing**: -64.2 ps of setup after its tree (TNS -1,641 ps), hold +3.7 ps (`make final-cts` on r33's floorplan), against the base's -25 ps target.
- **CI time**: 30 minutes 41 seconds for a clean-checkout `.ci/run` of commit 038e50b at 4 flow threads, beside a detailed route at 12 threads and the final revision's tree (the CI of the previous landing took 1,447 s), against the 20 aimed at; global placement is most of it.
- **Cell count**: 59,473 cells after synthesis against the planned 47,000 (ceiling 94,000); 76,482 placed in r33.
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
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30 (86.7%), 19 of 20 in control (95%) | `make ci-bench`, commit b8d720b |
| Coverage | 90% of lines and branches | 100% of lines and branches, with five written exclusions | `make ci-bench`, commit b8d720b |
| Cells | about 47,000 (ceiling 94,000) | 59,473 after synthesis, 76,482 placed | r33 |
| `PLB_ENTRIES` | 16 to 32, nearest 47,000 cells | 16 | first synthesis |
| Placed setup slack, SS, func | -55 ps or better at placement | -4.6 ps (TNS -34.3 ps) | r33 |
| Setup and hold after the tree, placement parasitics | -25 ps or better before global route | -13.3 ps (TNS -45.4 ps), hold +4.0 ps, 3,480 hold buffers | r33 |
| Global route overflow after the tree | none | 0 after 3 extra iterations, 1,488,778 um (reserve by layer) | r33 |
| Detailed route violations | none | 33,879, 5,544, 4,514, 267 and 51 after iterations 0 to 4 (r29: 37,872, 8,095, 7,123 after 0 to 2); stopped in iteration 5 | r33 |
| Setup and hold at global route | (toward sign-off) | setup -26.7 ps (TNS -137.9 ps) after the repairs and the reroute; hold +0.65 ps (647 hold buffers) | r33 |
| Utilisation, base | about 52% at the freeze | 35.7% placed | r33 |
| Region density | at most 65% each, net of keep-outs | strips 22.4 to 39.7%, data channels 26.7 to 32.8%, tier channels 25.4 to 36.2%, spine 43.8%; spine with the range entries 47.6% | r33 |
| SLVT share | at most 35% of cells | 5.3% of 76,482 cells | r33 |
| Scan chains | 8, seven on `clk`, one on `pclk`, no chain ending on a synchroniser | 1,782 or 1,783 flops on each `clk` chain, 59 on `pclk` | r33 |
| Clock skew, SS / TT / FF | (reported) | 86.3 / 62.4 / 51.7 ps on `clk` | r33 after the tree, `make clock-report` |
| Clock insertion, SS | (reported) | 470.1 ps mean on `clk`, 283.9 ps on `pclk` | r33 after the tree |
| Clock pin slew | at most 60 ps | `clk` 23.7 ps (SS), 18.5 ps (TT); `pclk` 19.2 ps (SS), 14.3 ps (TT) | r33 after the tree |
| Port registers from the mean arrival | within 5% of the period (55.6 ps on `clk`) | 47.0 ps (SS), 30.8 ps (TT) | r33 after the tree |
| Nets across the middle of the die | (crossing table) | 2,849, 2,027 of them in the spine at 90% of its tracks | r15 |
| Final revision, area after its tree | 56% at the freeze | 12,151.6 um2, 41.6% of the present core; setup -64.2 ps, hold +3.7 ps | `make final-cts` on r33's floorplan, flow of commit c381074 |
| Outline | about 1.4 to 1 | 189.054 x 302.94 um core (1.60), die 191.214 x 305.1 um; not frozen | commit c381074 |
| IR drop, DRC, LVS, routed timing, power, sign-off | see `signoff/pending` | not run | none |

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
