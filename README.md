# Hemipode-VDC

Hemipode-VDC is the level-one data cache of one core: 64 KiB in 4 ways of 256 sets with 64-byte
lines, indexed and tagged by the global virtual address, with a protection lookaside buffer (PLB)
searched in the same cycle as the tag read. Two load/store ports each take one 16-byte access per
cycle, misses go to memory over credit-based 256-bit links, and an APB completer on its own clock
gives the enable, flush, PLB clear and error log. It is built in ASAP7 at 900 MHz with
OpenROAD-flow-scripts, with 16 `fakeram_256x128` data macros and 8 `fakeram_256x64` tag macros.

![Base revision after the clock tree, run r12](runs/r12_cts.png)

*Base revision after the clock tree (run r12): data macros in the north and south rows, tag macros in the middle tier, standard cells in red, clock gates and buffers in green.*

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst).

## State

The base revision's RTL is complete at full size and passes its testbench and the mutant bar. It
is placed on the designed floorplan with its eight scan chains stitched, and its clock tree is
built and legal (run r12). It is **not signed off**: global routing of r12 did not converge
(run r13, overflow of 29,360 or more after ten extra iterations, mostly over the macros), so no
detailed routing, GDS or whole sign-off run exists, and `signoff/pending` lists every sign-off
check that is open, with its reason. The bench and mutant figures come from
`signoff run signoff/hemipode_vdc.toml --only lock,design,bench,mutants` on commit 9070460 (run r11),
the placement figures from run r10 (commit 14a10c9), the clock tree figures from run r12
(commit 9070460 on r10's placement); [runs/README.rst](runs/README.rst) lists the runs.

Closed:
- specification, interface, review table with a test or check for every finding, integration notes
- the two Murphi protocol models (`make model`, 23 minutes, every rule shown to matter by a failing variant)
- transaction-level reference model and a twelve-run testbench written from the specification
- full RTL with `PLB_ENTRIES` = 16, four-state check, final drop as a patch (eco/final_drop)
- mutants: 27 of 30 caught over all modules (90%), 19 of 20 in control logic
- constraints for both modes, flow through detailed placement with content-hashed stages, floorplan check
- placed setup slack of -6.0 ps and every region at or under 65% (run r10)
- eight scan chains stitched after global placement, checked by the floorplan check and by a shift simulation of the placed netlist
- a clock tree within the clock limits at every corner (run r12, placement parasitics)

Open:
- cell count far above the planned 47,000 at every legal `PLB_ENTRIES` (below)
- setup after the clock tree: -47.2 ps with placement parasitics (run r12)
- routability: global routing overflows, mostly on the horizontal layers over the macros and in the spine (run r13)
- detailed routing, GDS and the whole sign-off (all of `signoff/pending`)
- utilisation after the tree, 56.1% for the base revision, against about 52% planned
- coverage in CI, the final revision's synthesis and placement, the RTL freeze and the outline

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Load/store throughput | 2 accesses per cycle to different banks | 2.000 | bench `+test=workload` |
| Fill rate, clean victims, idle ports | 1 line every 2 cycles | 0.500 fills per cycle | bench `+test=workload` |
| Hit latency | at most 5 cycles | 4 | bench `+test=workload` |
| Store stream, two ports into the same two banks | 1 access per cycle (derived) | 1.035 | bench `+test=store_stream` |
| Store stream, alternating bank pairs | 2 accesses per cycle | 2.000 | bench `+test=store_stream` |
| Fill rate, dirty victims | (measured only) | 0.200 | bench `+test=workload` |
| Mutants | 85% of 30, 70% of 20 | 27 of 30 (90.0%), 19 of 20 (95%) | `make ci-bench` |
| Cells | about 47,000 (ceiling 94,000) | 78,303 after synthesis, 91,667 placed, 96,224 after the tree | runs r10, r12 |
| `PLB_ENTRIES` | 16 to 32, nearest 47,000 cells | 16 | first synthesis |
| Placed setup slack, SS, func | -55 ps or better at placement | -6.0 ps (TNS -0.051 ns) | run r10 |
| Placed hold slack | not negative | +9.5 ps | run r10 |
| Setup and hold after the tree, placement parasitics | met at sign-off | -47.2 ps (TNS -0.478 ns), hold +4.1 ps | run r12 |
| Utilisation, base | about 52% | 51.6% placed, 56.1% after the tree | runs r10, r12 |
| Region density | at most 65% each | spine 56.0%, west 53.6%, east 47.5%, interior 39.6%, spine with reserve 62.8% | run r10 |
| SLVT share | at most 35% of cells | 5.1% | run r10 |
| Scan chains | 8, seven on `clk`, one on `pclk`, no chain ending on a synchroniser | 1,480 or 1,481 flops on `clk` chains, 59 on `pclk`; shift simulation passes | run r10 placement, `make scan-shift` |
| Clock skew, SS / TT / FF | (reported) | 62.9 / 48.7 / 40.7 ps on `clk` | run r12, `scripts/clock_report.tcl` |
| Clock insertion, SS | (reported) | 419 ps mean on `clk`, 191 ps on `pclk` | run r12 |
| Clock pin slew, TT | at most 60 ps | 17.6 ps | run r12 |
| Port registers from the mean arrival | within 5% of the period (55.6 ps on `clk`) | 29.4 ps (SS), 23.1 ps (TT) | run r12 |
| Outline | about 1.4 to 1 | 189.1 x 265.1 um core (1.40), die 191.2 x 267.3 um; not frozen | run r10 |
| Global route overflow | none | 29,360 or more on 15,867 tiles, stopped | run r13 |
| IR drop, DRC, LVS, routed timing, power, sign-off | see `signoff/pending` | not run | none |

The bench figures come from `signoff run signoff/hemipode_vdc.toml --only lock,design,bench,mutants`
on commit 9070460 in run r11 (the RTL of 3db3da5 with the bench of 9aa9a18). Runs r08, r10 and r11
were made from clean clones of the commits named, with 8 threads; r12 ran the clock tree stage
of commit 9070460 by hand on r10's database (5 threads). Run r10's placement and run r12's tree
are from the same RTL as the landing.

## Open items

Every open item has a row in `signoff/pending` with its figure.

- **Routability**: global routing of run r12 was stopped in its tenth extra iteration with an
  overflow of 29,360 or more on 15,867 tiles (run r13). Two thirds of it lies over the macros,
  where M6 is the only horizontal layer. On the placed database, the platform's reserve of a
  quarter of every layer accounts for most of it: 84,958 of overflow with the stock adjustment
  of 0.25, 7,007 with 0.10, still on M6 and M4, and 2,858 with 0.10 on a trial floorplan whose
  tag tier sits against the south row. The next runs judge a smaller reserve on the
  horizontal layers, with a detailed route to see whether it is safe, and floorplan relief for
  the east-west traffic, at global route before the clock tree (runs/r13_global_route.rst).
- **Routing and sign-off**: no detailed routing or GDS exists, so every layout and sign-off check
  is open. The routing, final and GDS stages are written (`flow/layout.mk`, `make final`) and
  `make signoff` runs the whole sign-off after them, but only global routing has been started on
  this design.
- **Setup after the tree**: -47.2 ps with placement parasitics (run r12), at the data macros'
  inputs and port 0's S3 data registers. Timing is repaired again after global routing.
- **Utilisation**: the tree and its repairs took the base revision from 51.6% to 56.1%, the
  figure planned for the final revision. The 795 clock gate copies, 3,563 hold buffers and the
  `scan_en` buffer tree are most of it. The outline is not yet re-derived.
- **Cell count**: 78,303 cells after synthesis against the planned 47,000, with `PLB_ENTRIES` at 16,
  the lowest legal value. `vdc_miss` and `vdc_port` are each about twice their estimates, and the
  S1 rework for timing added registered candidates. The design is neither padded nor cut; the
  ceiling of the locked limits (94,000) holds.
- **Mutant survivors** (tb/README, "Known limits"): the parity way select (tag parity errors cannot
  be made from the ports), port 1's walk grant (changes no output), and a claimed-entry flag of
  port 0 that only delays a fill by a few cycles, which the specification does not bound.
- **Not yet built**: coverage in CI, the final revision's synthesis and placement, the RTL freeze
  and the outline.
- **Known design gaps** (doc/design_review.rst, "Open"): a parity error in one tag copy can leave a
  line in two ways of the other copy; the parity path has no test from the ports.
- The clock report was run by hand on run r12's database, one corner at a time, with placement
  parasitics; `make clock-report` has so far run only on a database without a tree, where it
  failed as it should (runs/clock_report.rst).

## Tools

The project needs these installed tools: `signoff` (the project's sign-off command; only SIGNOFF
PASS is signed off), Verilator 5, Icarus Verilog 12 or later, Yosys with `read_slang`, OpenROAD and
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Python 3, and for `make model` the
Debian package `rumur` with gcc.

## Commands

| Command | What it does |
|---|---|
| `.ci/run` | the landing test: `make ci` |
| `make ci` | sign-off's lock, design, bench and mutant checks; the four-state check; synthesis, floorplan and placement with the floorplan check; the scan shift simulation and its failing demonstration; sign-off's early checks on the placed database |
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

`build/` is a scratch folder. The flow writes into build/flow, sign-off into build/signoff.
