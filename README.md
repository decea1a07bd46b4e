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

Both revisions are **signed off**. On a clean checkout of commit 3f4c6d4,
`make signoff SIGNOFF_FLAGS=--release` gives SIGNOFF PASS for A0 and for
B0 with the release bars, and every own script passes.

![Routed layout of A0](runs/layout.png)

## Targets and results

Figures are from the release runs of `make signoff` on a clean checkout of
commit 3f4c6d4 (`runs/signoff_release.rst`) unless the run column names
another. Figures marked (e) rest on the memories' abstract models and are
estimates: timing through memory pins (one typical view with a 10% derate),
SRAM power and the drop.

| Target | Specification | A0 | B0 | Run |
|---|---|---|---|---|
| Setup WNS, `func`, SS | 833 ps, 25 ps uncertainty, 5% OCV | +43.7 ps (e) | +43.7 ps (e) | sign-off, fb428bc |
| Setup WNS, `func`, TT | 833 ps, 25 ps uncertainty, 5% OCV | +153.2 ps (e) | +152.9 ps (e) | sign-off, fb428bc |
| Setup WNS, `func`, FF | 833 ps, 25 ps uncertainty, 5% OCV | +204.9 ps (e) | +204.9 ps (e) | sign-off, fb428bc |
| Setup WNS, `shift`, SS | 10 ns, 25 ps uncertainty, 5% OCV | +356.6 ps (e) | +356.6 ps (e) | sign-off, fb428bc |
| Setup WNS, `shift`, TT | 10 ns, 25 ps uncertainty, 5% OCV | +483.1 ps (e) | +482.8 ps (e) | sign-off, fb428bc |
| Setup WNS, `shift`, FF | 10 ns, 25 ps uncertainty, 5% OCV | +554.5 ps (e) | +554.5 ps (e) | sign-off, fb428bc |
| Hold WNS, `func`, SS | uncertainty 5 ps (A0), 10 ps (B0) | +21.4 ps (e) | +16.5 ps (e) | sign-off, fb428bc |
| Hold WNS, `func`, TT | uncertainty 5 ps (A0), 10 ps (B0) | +14.3 ps (e) | +9.4 ps (e) | sign-off, fb428bc |
| Hold WNS, `func`, FF | uncertainty 5 ps (A0), 10 ps (B0) | +9.0 ps (e) | +4.0 ps (e) | sign-off, fb428bc |
| Hold WNS, `shift`, SS | uncertainty 5 ps (A0), 10 ps (B0) | +21.4 ps (e) | +16.5 ps (e) | sign-off, fb428bc |
| Hold WNS, `shift`, TT | uncertainty 5 ps (A0), 10 ps (B0) | +14.3 ps (e) | +9.4 ps (e) | sign-off, fb428bc |
| Hold WNS, `shift`, FF | uncertainty 5 ps (A0), 10 ps (B0) | +9.0 ps (e) | +4.0 ps (e) | sign-off, fb428bc |
| Worst transition on signal nets | 150 ps (A0), 100 ps (B0) | 125.9 ps at SS, 91.4 at TT, 78.0 at FF | 91.4 ps at SS, 80.7 at TT, 78.0 at FF | sign-off, fb428bc |
| Ingress inputs: margin in the budget | 375 ps input delay | setup +49.2 ps at SS, hold +12.7 ps at FF | setup +49.5 ps at SS, hold +7.0 ps at FF | `make worst-paths` on the sign-off parasitics, fb428bc |
| `in_tready`: margin in the budget | 333 ps output delay | setup +236.9 ps at SS, hold +59.8 ps at FF | setup +243.8 ps at SS, hold +58.1 ps at FF | `make worst-paths` on the sign-off parasitics, fb428bc |
| Egress outputs: margin in the budget | 333 ps output delay | setup +186.3 ps at SS, hold +29.6 ps at FF | setup +186.6 ps at SS, hold +23.8 ps at FF | `make worst-paths` on the sign-off parasitics, fb428bc |
| Ring inputs: margin in the budget | 50% of ring_clk (5 ns) | setup +4,222.2 ps at SS, hold +9.5 ps at FF | setup +4,222.2 ps at SS, hold +4.5 ps at FF | `make worst-paths` on the sign-off parasitics, fb428bc |
| Ring outputs: margin in the budget | 50% of ring_clk (5 ns) | setup +4,806.2 ps at SS, hold +46.9 ps at FF | setup +4,806.2 ps at SS, hold +41.9 ps at FF | `make worst-paths` on the sign-off parasitics, fb428bc |
| Throughput | one header every 32 cycles at N = 4 | 32.00 cycles per header | same RTL | bench run `workload` in sign-off, fb428bc |
| Latency | 192 cycles, first beat in to first beat out | checked on every header of every bench run, RTL and netlist | same RTL; B0 netlist in `gatesim` | sign-off `bench` and `gatesim`, fb428bc |
| Size | about 80,000 cells (estimate) | 91,281 synthesized, 134,078 placed, 20,782 um2 | 134,165 placed | sign-off, fb428bc |
| Outline | 1.3:1, fixed at RTL freeze | die 273.456 x 211.68 um (57,885 um2) | same | sign-off, fb428bc |
| Static drop, each rail | 2%, of which 1% is the block's share | VDD 0.84%, VSS 0.81% (e): 2% and the 1% share met | VDD 0.84%, VSS 0.81% (e): 2% and the 1% share met | sign-off, fb428bc |
| Power at the workload, TT |  | 110.3 mW, of which SRAMs 92.3 mW (e) | 110.3 mW (e) | sign-off, fb428bc |
| SLVT share | at most 35% of cells | 7.0% (9,444 of 134,078) | 7.0% (9,454 of 134,165) | `make check-slvt`, `make eco-report`, fb428bc |
| Hold buffers | under 7% of cell area (B0) | 5.0% (13,010 buffers) | 4.9% | `make cell-classes`, `make eco-report`, fb428bc |
| Changed instances (B0) | at most 2,500 added or resized | not applicable | 87 added, 0 resized, 0 moved, 0 removed | sign-off, fb428bc |
| Router and DRC deck violations | none | 0 and 0 | 0 and 0 | sign-off, fb428bc |

## Status

Closed:

- RTL frozen at commit 0492fa8. Since then only the layout, the power grid
  and the B0 change order have changed.
- The block's 1% share of the static drop, after four power-grid attempts:
  an extra M7 pair over each north-corner SRAM gives VDD 0.84% and VSS
  0.81% (`runs/ir_drop.rst`). The drop rests on the memories' placeholder
  power, counted as Liberty power plus the specification's 1.5 mW per SRAM,
  so it is a conservative estimate.
- A0 routes with 0 router violations and 6 gcells one track over at global
  route. Its release run gives SIGNOFF PASS, 29 checks passed (5,219 s): timing in both modes at SS, TT and FF, electrical limits, clocks, constraints and exceptions, placement, macros, power grid, routing, DRC, LVS, crossings, RTL match, equivalence, gate-level simulation, power, the drop, coverage, mutants and the record (`runs/signoff_release.rst`).
- B0: the change order adds 87 buffers, keeps every A0 cell, the clock tree
  and the macros in place, and routes with 0 violations (`runs/b0.rst`).
  Its whole run with `--record` gives SIGNOFF PASS with 29 checks passed,
  electrical limits at 100 ps, hold with the 10 ps uncertainty, the frozen
  table and the 2,500-cell goal among them. Its release run gives SIGNOFF PASS, 30 checks passed (4,624 s).
- Both netlists are proved equal to the RTL by sign-off and by the
  equivalence checker, and all their scan chains flush.
- A clean checkout rebuilds A0's and B0's DEF and GDS byte for byte, and
  the hand-off views of both revisions build (`doc/integration.rst`).

Open:

- There is one level, so no flat timing across levels is run.
- Sign-off's `rtl` check leaves 20 of its 82,890 compare points
  (`u_ingress.rec_len` and 17 more) to 20,000 random cycles. The
  equivalence checker proves both netlists equal to the RTL.
- Current density in the power grid is not checked.

## Release 1.0

Release 1.0 is the design of commit fb428bc: the RTL frozen at 0492fa8,
A0's layout flow with the memory grid of `runs/ir_drop.rst`, and B0's
change order in `eco/`. Later commits add records, documents and a
comment in `eco/b0.tcl`, and rebuild the same databases. Its verdicts:

| Configuration | Recorded run (`--record`) | Release run (`--release`) |
|---|---|---|
| `hpe` (A0) | partial runs of `placement`, `slack` and `power` on fb428bc; the other figures from the whole run of a712690 | SIGNOFF PASS, 29 checks passed |
| `hpe_b0` (B0) | whole run on fb428bc: SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 checks passed |

The release runs come from one `make signoff SIGNOFF_FLAGS=--release` on a
clean checkout of 3f4c6d4, with its own scripts. Chip integration takes
the views of either revision as `doc/integration.rst` describes; every
figure that rests on the memories' abstract models is an estimate, as
marked (e) above.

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
equivalence. `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`,
`SIGNOFF_FLAGS=--release` applies the release bars, which compare the
figures with that record, and `SIGNOFF_JOBS` sets the sign-off command's
cores. `make model` runs the
lock-protocol models, outside CI. Other targets: `make synth`, `floorplan`,
`place`, `cts`, `route`, `gds`, `views` (LEF, Liberty at SS, TT and FF,
netlist, SPEF and SDC in `build/hpe/views`), `b0`, `b0-gds`, `b0-views`
(the same in `build/hpe/b0`), `worst-paths`, `cell-classes`,
`pictures`, `pictures-route`, `b0-picture`, `sim` (`TEST=` a bench run).
