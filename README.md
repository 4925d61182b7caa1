# Hemipode-VDC

Hemipode-VDC is the level-one data cache of one core: 64 KiB in 4 ways of 256 sets with 64-byte
lines, indexed and tagged by the global virtual address, with a protection lookaside buffer (PLB)
searched in the same cycle as the tag read. Two load/store ports each take one 16-byte access per
cycle, misses go to memory over credit-based 256-bit links, and an APB completer on its own clock
gives the enable, flush, PLB clear and error log. It is built in ASAP7 at 900 MHz with
OpenROAD-flow-scripts, with 16 `fakeram_256x128` data macros and 8 `fakeram_256x64` tag macros.

![Placed base revision, run r04](runs/r04_place.png)

*Placed base revision (run r04): data macros in the north and south rows, tag macros in the middle tier, standard cells in red.*

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the integration notes in
[doc/integration.rst](doc/integration.rst).

## State

The base revision's RTL is complete at full size and passes its testbench; it is synthesized and
placed on the designed floorplan. It is **not signed off**: no clock tree, routing or GDS exists
yet, and `signoff/pending` lists every sign-off check that is open, with its reason. Figures below
come from commit cb53cf8 (RTL of 3db3da5) unless a row says otherwise; the bench figures come from
`signoff run signoff/hemipode_vdc.toml --only lock,design,bench` on that commit, the placement
figures from run r04 of [runs/README.rst](runs/README.rst).

Closed:
- specification, interface, review table with a test or check for every finding, integration notes
- the two Murphi protocol models (`make model`, 23 minutes, every rule shown to matter by a failing variant)
- transaction-level reference model and a twelve-run testbench written from the specification
- full RTL with `PLB_ENTRIES` = 16, four-state check, final drop as a patch (eco/final_drop)
- constraints for both modes, flow through detailed placement with content-hashed stages, floorplan check
- placed setup slack at SS of -25.5 ps, within 5% of the period (run r04)

Open:
- cell count far above the planned 47,000 at every legal `PLB_ENTRIES` (below)
- mutant bar over all modules (83.3% against 85%) and the west channel density (72.1% against 65%)
- clock trees, scan stitching, routing, GDS and the whole sign-off (all of `signoff/pending`)
- mutant survivors that still need better tests (tb/README, "Known limits")

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Load/store throughput | 2 accesses per cycle to different banks | 2.000 | bench `+test=workload` |
| Fill rate, clean victims, idle ports | 1 line every 2 cycles | 0.500 fills per cycle | bench `+test=workload` |
| Hit latency | at most 5 cycles | 4 | bench `+test=workload` |
| Store stream, two ports into the same two banks | 1 access per cycle (derived) | 1.035 | bench `+test=store_stream` |
| Store stream, alternating bank pairs | 2 accesses per cycle | 2.000 | bench `+test=store_stream` |
| Fill rate, dirty victims | (measured only) | 0.200 | bench `+test=workload` |
| Mutants | 85% of 30, 70% of 20 | 25 of 30 (83.3%, open) and the control bar met | `make ci-bench` |
| Cells | about 47,000 (ceiling 94,000) | 78,303 after synthesis, 92,962 placed | run r04 |
| `PLB_ENTRIES` | 16 to 32, nearest 47,000 cells | 16 | first synthesis |
| Placed setup slack, SS, func | -55 ps or better at placement | -25.5 ps (TNS -0.088 ns) | run r04 |
| Placed hold slack | not negative | +9.5 ps | run r04 |
| Utilisation, base | about 52% | 52.3% | run r04 |
| Region density | at most 65% each | spine 51.7%, west 72.1% (open), east 64.5%, interior 35.7% | run r04 |
| SLVT share | at most 35% of cells | 5.3% | run r04 |
| Outline | about 1.4 to 1 | 189.1 x 265.1 um core (1.40), die 191.2 x 267.3 um; not frozen | run r04 |
| Clock skew, insertion, IR drop, DRC, LVS, sign-off | see `signoff/pending` | not run | none |

The bench figures come from `signoff run signoff/hemipode_vdc.toml --only lock,design,bench` on
commit 3db3da5 (the RTL of run r04). Run r04 was made from a clean checkout of commit cb53cf8.

## Open items

Every open item has a row in `signoff/pending` with its figure.

- **Mutants**: 25 of 30 over all modules are caught (83.3%, the bar is 85%); the control-logic bar
  is met. The survivors are listed in `signoff/pending` and each needs a better test: the miss unit's
  drain compare, the store-buffer candidate overlap, the parity way select (tag parity errors
  cannot be made from the ports), a claimed-entry flag and port 1's walk grant.
- **Cell count**: 78,303 cells after synthesis against the planned 47,000, with `PLB_ENTRIES` at 16,
  the lowest legal value. `vdc_miss` and `vdc_port` are each about twice their estimates, and the
  S1 rework for timing added registered candidates. The design is neither padded nor cut; the
  ceiling of the locked limits (94,000) holds.
- **West channel density**: 72.1% against 65% (run r04).
- **Not yet built**: scan chain stitching, clock trees, routing, GDS, the whole sign-off in both
  modes, the outline freeze, coverage in CI, the final revision's synthesis and placement.
- **Known design gaps** (doc/design_review.rst, "Open"): a parity error in one tag copy can leave a
  line in two ways of the other copy; the parity path has no test from the ports.
- The early sign-off run (`make place-early`) was run on run r04's database with the constraints of
  this commit; run r04 itself was placed with the previous constraints, which differ only in the
  comments of their exceptions and in the scan ports, which carry no path in functional mode.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off command; only SIGNOFF
PASS is signed off), Verilator 5, Icarus Verilog 12 or later, Yosys with `read_slang`, OpenROAD and
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Python 3, and for `make model` the
Debian package `rumur` with gcc.

## Commands

| Command | What it does |
|---|---|
| `.ci/run` | the landing test: `make ci` |
| `make ci` | sign-off's lock, design, bench and mutant checks; the four-state check; synthesis, floorplan and placement with the floorplan check; sign-off's early checks on the placed database |
| `make bench` | sign-off's bench check on the RTL |
| `make xcheck` | four-state Icarus simulation: no control output unknown after reset, and its failing demonstration |
| `make model` | the Murphi protocol models (outside CI) |
| `make synth`, `make floorplan`, `make place` | flow stages; a stage reruns only when the content of its inputs changes |
| `make floorplan-check` | holds the placed design and the flow settings to the floorplan targets |
| `make place-early` | `signoff run --early` on the placed database |
| `make final-rtl` | applies the final drop's patch (eco/final_drop) to a copy of the RTL in build/final/rtl |

`build/` is a scratch folder. The flow writes into build/flow, sign-off into build/signoff.
