# Awning-HPE

Awning-HPE is the packet header processing engine of an 800 GbE SmartNIC, one
of 32 per chip. It takes one header at a time from the dispatcher on a 256-bit
AXI4-Stream, extracts its fields into one of four RV32I cores, lets the core
read and update per-flow state in a 2,048-entry flow table, then edits the
header (NAT, incremental IPv4 and L4 checksums) and sends it on exactly 192
cycles after its first beat came in. It is hardened as one block, `hpe`, in
ASAP7 at 1.2 GHz, with 19 SRAM macros, and delivered in two revisions of the
same RTL: A0, and B0, a hold and slew change order on A0's routed database
for aging.

Neither revision is **signed off**. The whole sign-off runs on a clean
checkout of commit a712690 give SIGNOFF OPEN for A0 and SIGNOFF OPEN
for B0: every check passes but the goal that holds the static drop to the
block's 1% share of the 2% per rail, which misses at the two north-corner
SRAMs (VSS 1.19%) and is listed in `signoff/pending` after three
power-grid attempts.

![Routed layout of A0](runs/layout.png)

## Targets and results

Figures are from the whole sign-off runs of `make signoff` on a clean
checkout of commit a712690 (`runs/signoff_release.rst`) unless the run
column names another. Figures marked (e) rest on the memories' abstract
models and are estimates: timing through memory pins (one typical view with
a 10% derate), SRAM power and the drop.

| Target | Specification | A0 | B0 | Run |
|---|---|---|---|---|
| Setup WNS, `func`, SS | 833 ps, 25 ps uncertainty, 5% OCV | +18.3 ps (e) | +18.8 ps (e) | sign-off, a712690 |
| Setup WNS, `func`, TT | 833 ps, 25 ps uncertainty, 5% OCV | +144.9 ps (e) | +146.4 ps (e) | sign-off, a712690 |
| Setup WNS, `func`, FF | 833 ps, 25 ps uncertainty, 5% OCV | +201.5 ps (e) | +201.4 ps (e) | sign-off, a712690 |
| Setup WNS, `shift`, SS | 10 ns, 25 ps uncertainty, 5% OCV | +427.6 ps (e) | +428.1 ps (e) | sign-off, a712690 |
| Setup WNS, `shift`, TT | 10 ns, 25 ps uncertainty, 5% OCV | +534.4 ps (e) | +535.9 ps (e) | sign-off, a712690 |
| Setup WNS, `shift`, FF | 10 ns, 25 ps uncertainty, 5% OCV | +594.6 ps (e) | +594.6 ps (e) | sign-off, a712690 |
| Hold WNS, `func`, SS | uncertainty 5 ps (A0), 10 ps (B0) | +22.0 ps (e) | +17.0 ps (e) | sign-off, a712690 |
| Hold WNS, `func`, TT | uncertainty 5 ps (A0), 10 ps (B0) | +14.4 ps (e) | +9.4 ps (e) | sign-off, a712690 |
| Hold WNS, `func`, FF | uncertainty 5 ps (A0), 10 ps (B0) | +7.3 ps (e) | +2.1 ps (e) | sign-off, a712690 |
| Hold WNS, `shift`, SS | uncertainty 5 ps (A0), 10 ps (B0) | +22.0 ps (e) | +17.0 ps (e) | sign-off, a712690 |
| Hold WNS, `shift`, TT | uncertainty 5 ps (A0), 10 ps (B0) | +14.4 ps (e) | +9.4 ps (e) | sign-off, a712690 |
| Hold WNS, `shift`, FF | uncertainty 5 ps (A0), 10 ps (B0) | +7.3 ps (e) | +2.1 ps (e) | sign-off, a712690 |
| Worst transition on signal nets | 150 ps (A0), 100 ps (B0) | 120.7 ps at SS, 83.3 at TT, 80.9 at FF | 92.8 ps at SS, 83.0 at TT, 80.9 at FF | sign-off, a712690 |
| Ingress inputs: margin in the budget | 375 ps input delay | setup +18.6 ps at SS, hold +19.0 ps at FF | setup +20.1 ps at SS, hold +14.6 ps at FF | `make worst-paths` on the sign-off parasitics, a712690 |
| `in_tready`: margin in the budget | 333 ps output delay | setup +253.7 ps at SS, hold +57.8 ps at FF | setup +268.6 ps at SS, hold +50.6 ps at FF | `make worst-paths` on the sign-off parasitics, a712690 |
| Egress outputs: margin in the budget | 333 ps output delay | setup +188.4 ps at SS, hold +23.6 ps at FF | setup +189.8 ps at SS, hold +22.2 ps at FF | `make worst-paths` on the sign-off parasitics, a712690 |
| Ring inputs: margin in the budget | 50% of ring_clk (5 ns) | setup +4,221.6 ps at SS, hold +10.4 ps at FF | setup +4,221.6 ps at SS, hold +5.4 ps at FF | `make worst-paths` on the sign-off parasitics, a712690 |
| Ring outputs: margin in the budget | 50% of ring_clk (5 ns) | setup +4,804.7 ps at SS, hold +46.0 ps at FF | setup +4,804.7 ps at SS, hold +41.0 ps at FF | `make worst-paths` on the sign-off parasitics, a712690 |
| Throughput | one header every 32 cycles at N = 4 | 32.00 cycles per header | same RTL | bench run `workload` in sign-off, a712690 |
| Latency | 192 cycles, first beat in to first beat out | checked on every header of every bench run, RTL and netlist | same RTL; B0 netlist in `gatesim` | sign-off `bench` and `gatesim`, a712690 |
| Size | about 80,000 cells (estimate) | 91,281 synthesized, 135,441 placed, 20,849 um2 | 135,544 placed | sign-off, a712690 |
| Outline | 1.3:1, fixed at RTL freeze | die 273.456 x 211.68 um (57,885 um2) | same | sign-off, a712690 |
| Static drop, each rail | 2%, of which 1% is the block's share | VDD 1.04%, VSS 1.19% (e): 2% met, 1% share missed | VDD 1.04%, VSS 1.19% (e): 2% met, 1% share missed | sign-off, a712690 |
| Power at the workload, TT |  | 110.1 mW, of which SRAMs 92.3 mW (e) | 110.1 mW (e) | sign-off, a712690 |
| SLVT share | at most 35% of cells | 7.2% (9,796 of 135,441) | 7.2% (9,796 of 135,544) | `make check-slvt`, a712690 |
| Hold buffers | under 7% of cell area (B0) | 5.9% (15,465 buffers) | 5.9% | `make cell-classes`, `make eco-report`, a712690 |
| Changed instances (B0) | at most 2,500 added or resized | not applicable | 103 added, 0 resized, 0 moved, 0 removed | sign-off, a712690 |
| Router and DRC deck violations | none | 0 and 0 | 0 and 0 | sign-off, a712690 |

## Status

Closed:

- RTL frozen at commit 0492fa8. Since then only the layout, the power grid
  and the B0 change order have changed.
- A0 routes with 0 router violations and 7 gcells one track over at global
  route. Its whole sign-off run passes 27 checks: timing in both modes at
  SS, TT and FF, electrical limits, clocks, constraints and exceptions,
  placement, macros, power grid, routing, DRC, LVS, crossings, RTL match,
  equivalence, gate-level simulation, power, the locked 2% drop, coverage
  and mutants (`runs/signoff_release.rst`). Its figures are recorded in
  `runs/signoff.csv`.
- B0: the change order adds 103 buffers on the 100 nets over 90 ps and
  one for hold, keeps every A0 cell, the clock tree and the macros in
  place, and routes with 0 violations (`runs/b0.rst`). Its whole sign-off
  run passes 28 checks, every one but the drop share: electrical limits at
  100 ps, hold with the 10 ps uncertainty, the frozen table and the
  2,500-cell goal among them. Its figures are recorded in
  `runs/signoff.csv`.
- Both netlists are proved equal to the RTL by sign-off and by the
  equivalence checker, and all their scan chains flush.
- The hand-off views of both revisions build from a clean checkout
  (`doc/integration.rst`).

Open:

- The block's 1% share of the static drop: VSS 1.19% and VDD 1.04% at the
  two north-corner SRAMs, after three grid attempts (`runs/ir_drop.rst`).
  It stands in `signoff/pending` for both configurations. The drop rests on
  the memories' placeholder power, counted as Liberty power plus the
  specification's 1.5 mW per SRAM, so it is a conservative estimate.
- `signoff run --release` was not run on either configuration (see
  `runs/signoff_release.rst`); with the drop share open it would fail.
- The single `make signoff` pass ran A0's whole run and every own script;
  B0's whole run ran right after it on the same build.
- There is one level, so no flat timing across levels is run.

## Release 1.0

Release 1.0 is the design of commit a712690: the RTL frozen at 0492fa8,
A0's layout flow with the memory grid of `runs/ir_drop.rst`, and B0's
change order in `eco/`. Later commits add records, documents and report
scripts only, and rebuild the same databases. It is released **not
signed off**, with the verdicts of the whole runs on a clean checkout of
a712690:

| Configuration | Whole run | Release run (`--release`) |
|---|---|---|
| `hpe` (A0) | SIGNOFF OPEN hpe, open: goals (drop share) | not run |
| `hpe_b0` (B0) | SIGNOFF OPEN hpe_b0, open: goals (drop share) | not run |

The only open item of both is the drop share in `signoff/pending`. Chip
integration takes the views of either revision as `doc/integration.rst`
describes; every figure that rests on the memories' abstract models is an
estimate, as marked (e) above.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `hpe` is the top |
| `macros/` | simulation models of the four SRAM macros |
| `model/` | reference model used by the testbench as scoreboard |
| `tb/`, `tests/` | testbench, bench programs and tables, own test benches and bad inputs of the own checks |
| `murphi/` | models of the flow-table lock protocol |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout stages (floorplan, power grid, scan, placement, clock tree, routing), GDS merge, hand-off views and pictures |
| `eco/` | the B0 change order and its constraints |
| `scripts/` | own checks and reports, CI and sign-off drivers |
| `tools/` | the tool layer: synthesis script, make include, versions |
| `signoff/` | sign-off configurations of A0 and B0, locked limits, feed points, pending items |
| `doc/` | specification, plan, integration notes, design review, verification |
| `runs/` | table of runs, a record of each run that decided something, the sign-off record |

## Building and testing

The tools are named in `tools/README.rst`. The project also needs the
sign-off command `signoff`, the ASAP7 platform in `$FLOW_HOME`, Verilator,
OpenROAD for pictures, KLayout for the GDS merge, ImageMagick's `convert`
for the pictures' size, Python 3, and Debian's
`binutils-riscv64-unknown-elf` to regenerate the bench programs.

The test command, which CI runs, is:

    make ci

It runs the sign-off checks `lock`, `design`, `bench`, `coverage` and
`mutants`, the four-state reset simulation, the two- and five-core
simulation and the flow-table tests, beside the flow at full size through
detailed routing. The flow's own checks then fail on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro, an
unconnected supply, an unrouted net, and on a router violation or negative
slack that `signoff/pending` doesn't list. CI also proves the routed netlist
equal to the RTL, runs the early sign-off run on the placed DEF, checks the
floorplan and scan targets and the SLVT share, flushes every scan chain of
the routed netlist, and then runs the B0 change order on the routed
database with its change report (at most 2,500 cells added or resized, hold
buffers under 7% of cell area, SLVT at most 35%) and proves the B0 netlist
equal to the RTL. Each own check is also shown to fail on a bad input.

`make signoff` builds both revisions from a clean checkout to GDS and
hand-off views, runs the whole sign-off run of each (`signoff/hpe.toml`,
then `signoff/hpe_b0.toml`), and then the own scripts: scan shift of both
netlists, the four-state reset check, SLVT share of both, floorplan
targets, the clock report, the cell classes, B0's change report and B0's
equivalence. `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`, and
`SIGNOFF_JOBS` sets the sign-off command's cores. `make model` runs the
lock-protocol models, outside CI. Other targets: `make synth`, `floorplan`,
`place`, `cts`, `route`, `gds`, `views` (LEF, Liberty at SS, TT and FF,
netlist, SPEF and SDC in `build/hpe/views`), `b0`, `b0-gds`, `b0-views`
(the same in `build/hpe/b0`), `worst-paths`, `cell-classes`,
`pictures`, `pictures-route`, `b0-picture`, `sim` (`TEST=` a bench run).
