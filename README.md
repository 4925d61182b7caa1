# Hemipode-VDC

Hemipode-VDC is the level-one data cache of one core: 64 KiB in 4 ways of 256 sets with 64-byte
lines, indexed and tagged by the global virtual address, with a protection lookaside buffer (PLB)
searched in the same cycle as the tag read. Two load/store ports each take one 16-byte access per
cycle, misses go to memory over credit-based 256-bit links, and an APB completer on its own clock
gives the enable, flush, PLB clear and error log. It is built in ASAP7 at 900 MHz with
OpenROAD-flow-scripts, with 16 `fakeram_256x128` data macros and 8 `fakeram_256x64` tag macros.

![Base revision after the clock tree, run r23](runs/r23_cts.png)

*Base revision after the clock tree (run r23): bank columns of face-to-face data macros in the north and south rows, the tag tier standing on the south row, the spine between, standard cells in red, clock gates and buffers in green.*

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst).

## State

The base revision's RTL is complete at full size, with the data macros grouped in bank columns,
priority address selection in each column and the way select in S3 (the read data registered in
the columns at E2). It passes its testbench, the mutant bar, 100% line and 99.5% branch
coverage. It is placed on a taller bank-column floorplan (core 189.054 x 275.94 um) with its eight
scan chains, its clock tree is built, and it is being globally routed. It is **not signed off**:
no detailed routing, GDS or whole sign-off run exists. `signoff/pending` lists every open
sign-off check with its reason.

Figures come from runs r17 to r19, made in the working tree at 8 threads on the commits named in
[runs/r17_r19_routing.rst](runs/r17_r19_routing.rst). r19 (commit 8f875b2, the RTL and flow of
this landing) placed at -3.2 ps of setup (TNS -18.4 ps) and reached -18.4 ps setup, +2.8 ps hold
after its tree (TNS -60 ps, 3,505 hold buffers) with placement parasitics; its global route was
running at the stop. The bench, mutant and coverage figures are from the same commit
(`signoff run --only lock,design,bench,mutants,coverage`). [runs/README.rst](runs/README.rst)
lists the earlier runs.

Closed:
- specification, interface, review table with a test or check for every finding DR-1 to DR-16, RV-1 to RV-6, SP-1 and SP-2, integration notes
- the two Murphi protocol models (`make model`; the pipeline model now keeps one access per bank)
- transaction-level reference model and a twelve-run testbench written from the specification, with the DR-14 case (stores due beside a victim or flush read of their bank)
- RTL with bank columns (`vdc_data_bank`), one access per bank and cycle, `PLB_ENTRIES` = 16; four-state check; final drop as a patch (eco/final_drop)
- coverage 100% of lines and branches with five written exclusions, in CI
- bank-column floorplan by script, grid by region, and the floorplan check that holds it (fails on the old arrangement)
- crossing table script, and a global route probe of the placed design
- CI runs the bench and the flow side by side
- final revision synthesized, placed and given its tree in the same floorplan (`make final-cts`), and its sign-off configuration `signoff/hemipode_vdc_final.toml`

Open:
- **Spine density with the range entries' reserve**: 69.1% at r19's placement (listed in `signoff/pending`); the S3 word registers land in the spine instead of their channels.
- **Global route after the tree on r19**: not finished at the stop. r18 (same outline, read path still in S2) routed with no overflow and read -145.1 ps at global-route parasitics after repair; r17 (old outline) -918 ps before repair.
- **Detailed routing, GDS, the ECO stage (written, not run) and the whole sign-off**: every layout and sign-off check (all of `signoff/pending`).
- **Utilisation**: about 43% placed and 47% after the tree on the taller outline, against about 52% (base) and 56% (final); the spine binds, not the total.
- **Outline and RTL freeze**: the outline was derived from the spine's density (specification, Floorplan) but is not declared frozen; the final revision now reads die, rows, tracks and pins from the base's database (`make final-gds`, `make final-outline`), not yet run on a routed base.
- **Coverage**: two branches of vdc_apb (a refused APB request's answer) are no longer reached (tb/README).
- **Cell count**: 59,473 cells after synthesis against the planned 47,000 (ceiling 94,000).
- **Mutant survivors** (tb/README, "Known limits").
- **Known design gaps** (doc/design_review.rst, "Open").

The tables below still carry r15/r16 figures where no later run replaced them.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Load/store throughput | 2 accesses per cycle to different banks | 2.000 | r16, bench `+test=workload` |
| Fill rate, clean victims, idle ports | 1 line every 2 cycles | 0.500 fills per cycle | r16, bench `+test=workload` |
| Hit latency | at most 5 cycles | 4 | r16, bench `+test=workload` |
| Store stream, two ports into the same two banks | 1 access per cycle (derived) | 1.035 | r16, bench `+test=store_stream` |
| Store stream, alternating bank pairs | 2 accesses per cycle | 2.000 | r16, bench `+test=store_stream` |
| Fill rate, dirty victims | (measured only) | 0.200 | r16, bench `+test=workload` |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30 (86.7%), 19 of 20 in control (95%) | r16, `make ci-bench` |
| Coverage | 90% of lines and branches | 100%: 940 of 940 lines, 396 of 396 branches, with five written exclusions | r16, `make ci-bench` |
| Cells | about 47,000 (ceiling 94,000) | 55,999 after synthesis, 73,169 placed | r16 |
| `PLB_ENTRIES` | 16 to 32, nearest 47,000 cells | 16 | first synthesis |
| Placed setup slack, SS, func | -55 ps or better at placement | -165.4 ps (TNS -43.2 ns) | r16 |
| Setup and hold after the tree, placement parasitics | -25 ps or better before global route | -226.5 ps, hold +1.4 ps | r15 |
| Utilisation, base | about 52% at the freeze | 43.8% placed; 51.4% after the tree (r15) | r16, r15 |
| Region density | at most 65% each, net of keep-outs | strips 42.8 to 51.6%, data channels 19.6 to 24.3% (38.3 to 42.9% with the fallback flops), tier channels 49.4 to 54.8%, spine 60.4%; spine with the range entries 66.8%, a miss | r16 |
| SLVT share | at most 35% of cells | 6.4% of 73,169 cells | r16 |
| Scan chains | 8, seven on `clk`, one on `pclk`, no chain ending on a synchroniser | 1,483 or 1,484 flops on each `clk` chain, 59 on `pclk`; shift simulation passes | r16 |
| Clock skew, SS / TT / FF | (reported) | 92.4 / 63.6 / 51.1 ps on `clk` | r15, `make clock-report` |
| Clock insertion, SS | (reported) | 462 ps mean on `clk`, 189 ps on `pclk` | r15 |
| Clock pin slew, TT | at most 60 ps | 19.7 ps | r15 |
| Port registers from the mean arrival | within 5% of the period (55.6 ps on `clk`) | 47.2 ps (SS), 33.1 ps (TT) | r15 |
| Nets across the middle of the die | (crossing table) | 2,849, 2,027 of them in the spine at 90% of its tracks | r15 |
| Global route overflow, placed design | none | 313 after ten extra iterations, 1 after thirty | r15, `make place-route-probe` |
| Final revision, area after its tree | 56% at the freeze | 11,955 um2, 54.2% of the present core | `make final-cts` |
| Outline | about 1.4 to 1 | 189.1 x 265.1 um core (1.40), die 191.2 x 267.3 um; not frozen | |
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
| `make grt`, `make route`, `make final` | global route, detailed route and GDS (outside CI) |
| `make synth-units` | cells, flops and area of each unit from a second mapping with the hierarchy kept |
| `make floorplan-check` | holds the placed design and the flow settings to the floorplan and scan targets |
| `make clock-report` | clock insertion, skew, slew and port register arrival at each corner (`CLOCK_DB`, default the clock tree database) |
| `make place-early` | `signoff run --early` on the placed database |
| `make signoff` | the flow to GDS, the clock report, the scan shift simulation and the whole sign-off run (hours) |
| `make final-rtl` | applies the final drop's patch (eco/final_drop) to a copy of the RTL in build/final/rtl |
| `make final-cts` | synthesizes, places and builds the tree of the final revision in the base floorplan (build/final/flow) |
| `CROSSING_DB=X.odb openroad -no_init -exit scripts/crossing_table.tcl` | nets across each vertical cut, out of each channel and across the tag tier, against the free tracks there |
| `make place-route-probe` | global route of the placed design before the tree, with the congestion report and map |

`build/` is a scratch folder. The flow writes into build/flow, sign-off into build/signoff.
