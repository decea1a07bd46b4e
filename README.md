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

Release 1.0 (design of fb428bc) is **signed off**: on a clean checkout of
commit 3f4c6d4, `make signoff SIGNOFF_FLAGS=--release` gives SIGNOFF PASS
for A0 and for B0 with the release bars, and every own script passes.

Release 1.1 (design of 813149a) keeps the RTL, outline, pins, floorplan
and power grid of 1.0. Synthesis shares each clock gate among up to 16
registers of one enable, and the clock tree, the scan order and hold repair
are rebuilt. It is **signed off**: on a clean checkout of commit ddb0d13,
`make signoff SIGNOFF_FLAGS=--release` gives SIGNOFF PASS for A0 (29
checks) and for B0 (30 checks) with the release bars, and every own script
passes. The two power goals of 1.1 are met (clock network 6.36 mW against
8.0, block 105.66 mW against 107.5). The targets of 1.1 for the clock's
latency and the placed cell count are missed and stand in
`signoff/pending` as the project's own items (see Status).

![Routed layout of A0, release 1.1](runs/layout.png)

## Targets and results

Release 1.0 figures are from the release runs of `make signoff` on a clean
checkout of 3f4c6d4 (`runs/signoff_release.rst`). Release 1.1 figures are
from the whole runs of `make signoff SIGNOFF_FLAGS=--record` on a clean
checkout of 11a7fc9, design of 813149a, which the release runs on a clean
checkout of ddb0d13 matched (`runs/signoff_1_1.rst`). The clock
figures come from `make clock-report` on the same layout
(`runs/clock_tree.rst`). A row names its command where it is not
sign-off. Figures marked (e) rest on the memories' abstract models and are
estimates: timing through memory pins (one typical view with a 10%
derate), SRAM power and the drop.

| Target | Specification | 1.0 A0 | 1.0 B0 | 1.1 A0 | 1.1 B0 |
|---|---|---|---|---|---|
| Setup WNS, `func`, SS | 833 ps, 25 ps uncertainty, 5% OCV | +43.7 ps (e) | +43.7 ps (e) | +22.8 ps (e) | +22.0 ps (e) |
| Setup WNS, `func`, TT | 833 ps, 25 ps uncertainty, 5% OCV | +153.2 ps (e) | +152.9 ps (e) | +167.3 ps (e) | +169.4 ps (e) |
| Setup WNS, `func`, FF | 833 ps, 25 ps uncertainty, 5% OCV | +204.9 ps (e) | +204.9 ps (e) | +226.7 ps (e) | +226.8 ps (e) |
| Setup WNS, `shift`, SS | 10 ns, 25 ps uncertainty, 5% OCV | +356.6 ps (e) | +356.6 ps (e) | +397.9 ps (e) | +397.9 ps (e) |
| Setup WNS, `shift`, TT | 10 ns, 25 ps uncertainty, 5% OCV | +483.1 ps (e) | +482.8 ps (e) | +516.0 ps (e) | +518.1 ps (e) |
| Setup WNS, `shift`, FF | 10 ns, 25 ps uncertainty, 5% OCV | +554.5 ps (e) | +554.5 ps (e) | +582.0 ps (e) | +582.0 ps (e) |
| Hold WNS, `func`, SS | uncertainty 5 ps (A0), 10 ps (B0) | +21.4 ps (e) | +16.5 ps (e) | +17.1 ps (e) | +17.0 ps (e) |
| Hold WNS, `func`, TT | uncertainty 5 ps (A0), 10 ps (B0) | +14.3 ps (e) | +9.4 ps (e) | +10.4 ps (e) | +9.6 ps (e) |
| Hold WNS, `func`, FF | uncertainty 5 ps (A0), 10 ps (B0) | +9.0 ps (e) | +4.0 ps (e) | +5.7 ps (e) | +0.7 ps (e) |
| Hold WNS, `shift`, SS | uncertainty 5 ps (A0), 10 ps (B0) | +21.4 ps (e) | +16.5 ps (e) | +17.1 ps (e) | +17.0 ps (e) |
| Hold WNS, `shift`, TT | uncertainty 5 ps (A0), 10 ps (B0) | +14.3 ps (e) | +9.4 ps (e) | +10.4 ps (e) | +9.6 ps (e) |
| Hold WNS, `shift`, FF | uncertainty 5 ps (A0), 10 ps (B0) | +9.0 ps (e) | +4.0 ps (e) | +5.7 ps (e) | +0.7 ps (e) |
| Worst transition on signal nets | 150 ps (A0), 100 ps (B0) | 125.9 ps at SS, 91.4 at TT, 78.0 at FF | 91.4 ps at SS, 80.7 at TT, 78.0 at FF | 104.0 ps at SS, 71.1 at TT, 67.2 at FF | 94.6 ps at SS, 71.1 at TT, 67.2 at FF |
| Ingress inputs: margin in the budget (`make worst-paths`) | 375 ps input delay | setup +49.2 ps at SS, hold +12.7 ps at FF | setup +49.5 ps at SS, hold +7.0 ps at FF | setup +59.4 ps at SS, hold +5.9 ps at FF | setup +59.4 ps at SS, hold +0.9 ps at FF |
| `in_tready`: margin in the budget (`make worst-paths`) | 333 ps output delay | setup +236.9 ps at SS, hold +59.8 ps at FF | setup +243.8 ps at SS, hold +58.1 ps at FF | setup +208.6 ps at SS, hold +71.7 ps at FF | setup +208.6 ps at SS, hold +66.7 ps at FF |
| Egress outputs: margin in the budget (`make worst-paths`) | 333 ps output delay | setup +186.3 ps at SS, hold +29.6 ps at FF | setup +186.6 ps at SS, hold +23.8 ps at FF | setup +117.8 ps at SS, hold +27.5 ps at FF | setup +117.8 ps at SS, hold +22.5 ps at FF |
| Ring inputs: margin in the budget (`make worst-paths`) | 50% of ring_clk (5 ns) | setup +4,222.2 ps at SS, hold +9.5 ps at FF | setup +4,222.2 ps at SS, hold +4.5 ps at FF | setup +4,435.8 ps at SS, hold +10.9 ps at FF | setup +4,435.8 ps at SS, hold +5.9 ps at FF |
| Ring outputs: margin in the budget (`make worst-paths`) | 50% of ring_clk (5 ns) | setup +4,806.2 ps at SS, hold +46.9 ps at FF | setup +4,806.2 ps at SS, hold +41.9 ps at FF | setup +4,796.8 ps at SS, hold +46.9 ps at FF | setup +4,796.8 ps at SS, hold +41.9 ps at FF |
| Throughput | one header every 32 cycles at N = 4 | 32.00 cycles per header | same RTL | 32.00 cycles per header | same RTL |
| Latency | 192 cycles, first beat in to first beat out | checked on every header of every bench run, RTL and netlist | same RTL; B0 netlist in `gatesim` | checked on every header of every bench run, RTL and netlist | same RTL; B0 netlist in `gatesim` |
| Latest `clk` arrival at a register, SS (`make clock-report`) | at most 330 ps (1.1) | 428 ps | same tree | 375 ps | same tree |
| `clk` at the port registers, SS (`make clock-report`) | within a 30 ps window | 377 to 400 ps (23.0 ps) | same tree | 331 to 352 ps (21.2 ps) | same tree |
| Clock tree cells (`make cell-classes`) |  | 2,919 (478 BUFx12, 936 BUFx8, 1,505 BUFx4) | same tree | 2,534 (580 BUFx12, 339 BUFx8, 1,615 BUFx4), 1,303 clock gates | same tree |
| Clock network power at the workload, TT (tree cells and clock gates) | at most 8.0 mW (1.1) | 11.07 mW (e) | same tree | 6.36 mW (e) | 6.36 mW (e) |
| Power at the workload, TT | at most 107.5 mW (1.1) | 110.3 mW, of which SRAMs 92.3 mW (e) | 110.3 mW (e) | 105.7 mW, of which SRAMs 92.3 mW (e) | 105.7 mW (e) |
| Size (placed: taps and fill apart) | about 80,000 cells (estimate); at most 120,000 placed (1.1) | 91,281 synthesized, 134,078 placed, 20,782 um2 | 134,165 placed | 89,892 synthesized, 123,441 placed, 19,692 um2 | 123,493 placed, 19,696 um2 |
| Outline | 1.3:1, fixed at RTL freeze | die 273.456 x 211.68 um (57,885 um2) | same | die 273.456 x 211.68 um (57,885 um2) | same |
| Static drop, each rail | 2%, of which 1% is the block's share | VDD 0.84%, VSS 0.81% (e): 2% and the 1% share met | VDD 0.84%, VSS 0.81% (e): 2% and the 1% share met | VDD 0.84%, VSS 0.80% (e): 2% and the 1% share met | VDD 0.84%, VSS 0.80% (e): 2% and the 1% share met |
| SLVT share (`make check-slvt`) | at most 35% of cells | 7.0% (9,444 of 134,078) | 7.0% (9,454 of 134,165) | 8.6% (10,562 of 123,441) | 8.6% (10,562 of 123,493) |
| Hold buffers (`make cell-classes`, `make eco-report`) | at most 7,000 in A0 (1.1); under 7% of cell area (B0) | 13,010 (5.0%) | 4.9% | 6,534 (2.6%) | 2.6% |
| Changed instances (B0) | at most 2,500 added or resized | not applicable | 87 added, 0 resized, 0 moved, 0 removed | not applicable | 52 added, 0 resized, 0 moved, 0 removed |
| Router and DRC deck violations | none | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 |

## Status

Closed:

- RTL frozen at commit 0492fa8. Since then only synthesis's clock gates,
  the layout, the power grid, the clock tree, the scan order and the B0
  change order have changed.
- Release 1.0 is signed off (`runs/signoff_release.rst`).
- Release 1.1 is signed off: both release runs give SIGNOFF PASS on a
  clean checkout of ddb0d13, and all 10 own scripts pass
  (`runs/signoff_1_1.rst`).
- Release 1.1's clock power: synthesis gave one enable a gate for about
  every seven registers (2,469 gates for 763 enables), and each gate's
  clock pin loads the free-running tree like four and a half register
  pins. With a shared gate for up to 16 registers (1,303 gates), the clock
  network at the workload is 6.36 mW against the goal of 8.0 (11.07 in
  1.0, 9.40 in the first 1.1 build), and the block 105.66 mW against
  107.5 (`runs/clock_tree.rst`).
- Release 1.1's hold buffers: the scan chains are ordered again by leaf net
  after the tree, and hold repair pads no end that already meets its
  margin: 10 ps in the tree stage and 13 ps on global routes. A0 has 6,534
  hold buffers against 13,010 in 1.0, within the target of 7,000.
- Release 1.1's clock nets all aim at 80 ps at SS, so B0's frozen tree
  keeps its 100 ps limit at sign-off; the first 1.1 build had one
  clock-tree pin at 101.1 ps.
- The block's 1% share of the static drop, after four power-grid attempts
  (`runs/ir_drop.rst`). The drop rests on the memories' placeholder power,
  counted as Liberty power plus the specification's 1.5 mW per SRAM, so it
  is a conservative estimate.
- Both netlists of each release are proved equal to the RTL by sign-off and
  by the equivalence checker, and all their scan chains flush.
- Release 1.1's whole runs with `--record` on a clean checkout of 11a7fc9:
  A0 passes 28 checks, timing in both modes at SS, TT and FF, electrical
  limits, clocks, constraints and exceptions, placement, macros, power grid,
  routing, DRC, LVS, crossings, RTL match, equivalence, gate-level
  simulation, power, the drop, the goals, coverage and mutants among them;
  B0 passes 29, the frozen tree and placement and the goal of at most
  2,500 changed cells (52) among them (`runs/signoff_1_1.rst`).

Open:

- Release 1.1's latest register clock is 375 ps at SS against 330 (352 ps
  in the first 1.1 build, 428 in 1.0). The tree builder balances every
  branch against its deepest gated one, which now runs through a shared
  gate and one or two buffers behind it. Five tree plans were tried
  (`runs/clock_tree.rst`); the target stands in `signoff/pending`.
- Release 1.1 places 123,441 standard cells against 120,000. The placer's
  own repairs keep 23,309 buffers, and a placement without them routed
  with 27 congested gcells and a later clock. It stands in
  `signoff/pending`.
- Release 1.1's B0 holds at FF with +0.7 ps against its 10 ps uncertainty
  at sign-off, on the ingress metadata input `in_meta[50]`, where the
  change order's own extraction reads +5.3 ps for the worst end. It passes,
  but with less margin than the order aims at (`runs/b0.rst`).
- There is one level, so no flat timing across levels is run.
- Sign-off's `rtl` check leaves 20 of its 82,890 compare points
  (`u_ingress.rec_len` and 17 more) to 20,000 random cycles, in
  both releases. The equivalence checker proves both netlists equal to the
  RTL.
- Current density in the power grid is not checked.

## Releases

Release 1.0 is the design of commit fb428bc: the RTL frozen at 0492fa8,
A0's layout flow with the memory grid of `runs/ir_drop.rst`, and B0's
change order in `eco/`. It still builds from that commit. Its verdicts:

| Configuration | Recorded run (`--record`) | Release run (`--release`) |
|---|---|---|
| `hpe` (A0) | partial runs of `placement`, `slack` and `power` on fb428bc; the other figures from the whole run of a712690 | SIGNOFF PASS, 29 checks passed |
| `hpe_b0` (B0) | whole run on fb428bc: SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 checks passed |

The release runs come from one `make signoff SIGNOFF_FLAGS=--release` on a
clean checkout of 3f4c6d4, with its own scripts.

Release 1.1 is the design of commit 813149a: the same RTL, floorplan and
grid, clock gates shared by up to 16 registers of one enable, the clock
tree, scan order and hold repair of `runs/clock_tree.rst`, and B0's change
order with hold repaired to 5 ps past its uncertainty. Its verdicts
(`runs/signoff_1_1.rst`), whose figures stand in `runs/signoff.csv`:

| Configuration | Recorded run (`--record`) | Release run (`--release`) |
|---|---|---|
| `hpe` (A0) | whole run on a clean checkout of 11a7fc9: SIGNOFF PASS, 28 passed (2,651 s) | SIGNOFF PASS, 29 checks passed (2,400 s) |
| `hpe_b0` (B0) | whole run on the same checkout: SIGNOFF PASS, 29 passed (2,203 s) | SIGNOFF PASS, 30 checks passed (2,448 s) |

The release runs come from one `make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=14` on a clean checkout of ddb0d13 (813149a with its
records), which built both revisions and ran both release runs and the own
scripts in 1 h 26 min, with 16.1 GB in the largest process.

The first 1.1 build (design of b6a0639, a gate for about every seven
registers) had SIGNOFF OPEN for A0 on its power goals, and one B0 clock-tree
pin over 100 ps; its records stay in `runs/signoff_1_1.rst`.

Chip integration takes the views of either revision of either release as
`doc/integration.rst` describes; the top's clock tree must be balanced to
the insertion delays of the release it takes. Every figure that rests on
the memories' abstract models is an estimate, as marked (e) above.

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
