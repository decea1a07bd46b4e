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

Release 1.1 (design of b6a0639) keeps the RTL, outline, pins, floorplan,
power grid and placement of 1.0 and rebuilds the clock tree, the scan order
and hold repair. It is **not signed off**. On a clean checkout of f0653fb,
`make signoff SIGNOFF_FLAGS=--record` gives SIGNOFF OPEN for A0: every
check passes but the two power goals of 1.1 (clock network 9.40 mW against
8.0, block 108.62 mW against 107.5), which stand in `signoff/pending`.
B0's whole run on that checkout was stopped when sign-off read hold at FF
of -0.4 ps at one ingress input against B0's 10 ps uncertainty. B0's change
order now repairs hold to 5 ps past the uncertainty (b6a0639). On the new
B0, sign-off's `slack` and `frozen` checks pass (hold +2.9 ps at FF), and
`electrical` finds one pin of A0's clock tree, which B0 keeps frozen, at
101.1 ps against 100 ps at SS. No whole run of the final B0 was made. The
targets of 1.1 for the clock's latency and the placed cell count are
missed too (see Status).

![Routed layout of A0, release 1.1](runs/layout.png)

## Targets and results

Release 1.0 figures are from the release runs of `make signoff` on a clean
checkout of 3f4c6d4 (`runs/signoff_release.rst`). Release 1.1 figures are
from the whole A0 run of `make signoff SIGNOFF_FLAGS=--record` on a clean
checkout of f0653fb and, for B0, from sign-off's `slack`, `electrical` and
`frozen` checks on b6a0639 (`runs/signoff_1_1.rst`); B0 figures of other
checks were not run on the final B0. The clock figures come from
`make clock-report` on the same layout (`runs/clock_tree.rst`). A row
names its command where it is not sign-off. Figures marked (e) rest on the
memories' abstract models and are estimates: timing through memory pins
(one typical view with a 10% derate), SRAM power and the drop.

| Target | Specification | 1.0 A0 | 1.0 B0 | 1.1 A0 | 1.1 B0 |
|---|---|---|---|---|---|
| Setup WNS, `func`, SS | 833 ps, 25 ps uncertainty, 5% OCV | +43.7 ps (e) | +43.7 ps (e) | +34.4 ps (e) | +34.4 ps (e) |
| Setup WNS, `func`, TT | 833 ps, 25 ps uncertainty, 5% OCV | +153.2 ps (e) | +152.9 ps (e) | +162.7 ps (e) | +163.7 ps (e) |
| Setup WNS, `func`, FF | 833 ps, 25 ps uncertainty, 5% OCV | +204.9 ps (e) | +204.9 ps (e) | +216.0 ps (e) | +215.7 ps (e) |
| Setup WNS, `shift`, SS | 10 ns, 25 ps uncertainty, 5% OCV | +356.6 ps (e) | +356.6 ps (e) | +421.9 ps (e) | +424.4 ps (e) |
| Setup WNS, `shift`, TT | 10 ns, 25 ps uncertainty, 5% OCV | +483.1 ps (e) | +482.8 ps (e) | +530.9 ps (e) | +531.8 ps (e) |
| Setup WNS, `shift`, FF | 10 ns, 25 ps uncertainty, 5% OCV | +554.5 ps (e) | +554.5 ps (e) | +591.0 ps (e) | +590.7 ps (e) |
| Hold WNS, `func`, SS | uncertainty 5 ps (A0), 10 ps (B0) | +21.4 ps (e) | +16.5 ps (e) | +24.2 ps (e) | +19.2 ps (e) |
| Hold WNS, `func`, TT | uncertainty 5 ps (A0), 10 ps (B0) | +14.3 ps (e) | +9.4 ps (e) | +14.1 ps (e) | +11.4 ps (e) |
| Hold WNS, `func`, FF | uncertainty 5 ps (A0), 10 ps (B0) | +9.0 ps (e) | +4.0 ps (e) | +5.1 ps (e) | +2.9 ps (e) |
| Hold WNS, `shift`, SS | uncertainty 5 ps (A0), 10 ps (B0) | +21.4 ps (e) | +16.5 ps (e) | +24.2 ps (e) | +19.2 ps (e) |
| Hold WNS, `shift`, TT | uncertainty 5 ps (A0), 10 ps (B0) | +14.3 ps (e) | +9.4 ps (e) | +14.1 ps (e) | +11.4 ps (e) |
| Hold WNS, `shift`, FF | uncertainty 5 ps (A0), 10 ps (B0) | +9.0 ps (e) | +4.0 ps (e) | +5.1 ps (e) | +2.9 ps (e) |
| Worst transition on signal nets | 150 ps (A0), 100 ps (B0) | 125.9 ps at SS, 91.4 at TT, 78.0 at FF | 91.4 ps at SS, 80.7 at TT, 78.0 at FF | 132.8 ps at SS, 91.8 at TT, 84.2 at FF | 101.1 ps at SS (one clock-tree pin, open) |
| Ingress inputs: margin in the budget (`make worst-paths`) | 375 ps input delay | setup +49.2 ps at SS, hold +12.7 ps at FF | setup +49.5 ps at SS, hold +7.0 ps at FF | setup +50.0 ps at SS, hold +4.3 ps at FF | not run |
| `in_tready`: margin in the budget (`make worst-paths`) | 333 ps output delay | setup +236.9 ps at SS, hold +59.8 ps at FF | setup +243.8 ps at SS, hold +58.1 ps at FF | setup +261.5 ps at SS, hold +43.4 ps at FF | not run |
| Egress outputs: margin in the budget (`make worst-paths`) | 333 ps output delay | setup +186.3 ps at SS, hold +29.6 ps at FF | setup +186.6 ps at SS, hold +23.8 ps at FF | setup +181.1 ps at SS, hold +36.0 ps at FF | not run |
| Ring inputs: margin in the budget (`make worst-paths`) | 50% of ring_clk (5 ns) | setup +4,222.2 ps at SS, hold +9.5 ps at FF | setup +4,222.2 ps at SS, hold +4.5 ps at FF | setup +4,200.7 ps at SS, hold +16.7 ps at FF | not run |
| Ring outputs: margin in the budget (`make worst-paths`) | 50% of ring_clk (5 ns) | setup +4,806.2 ps at SS, hold +46.9 ps at FF | setup +4,806.2 ps at SS, hold +41.9 ps at FF | setup +4,802.4 ps at SS, hold +45.0 ps at FF | not run |
| Throughput | one header every 32 cycles at N = 4 | 32.00 cycles per header | same RTL | 32.00 cycles per header | same RTL |
| Latency | 192 cycles, first beat in to first beat out | checked on every header of every bench run, RTL and netlist | same RTL; B0 netlist in `gatesim` | checked on every header of every bench run, RTL and netlist | same RTL; B0 netlist in `gatesim` |
| Latest `clk` arrival at a register, SS (`make clock-report`) | at most 330 ps (1.1) | 428 ps | same tree | 352 ps | same tree |
| `clk` at the port registers, SS (`make clock-report`) | within a 30 ps window | 377 to 400 ps (23.0 ps) | same tree | 321 to 337 ps (16.2 ps) | same tree |
| Clock tree cells (`make cell-classes`) |  | 2,919 (478 BUFx12, 936 BUFx8, 1,505 BUFx4) | same tree | 2,158 (432 BUFx12, 750 BUFx8, 976 BUFx4) | same tree |
| Clock network power at the workload, TT (tree cells and clock gates) | at most 8.0 mW (1.1) | 11.07 mW (e) | same tree | 9.40 mW (e) | not run |
| Power at the workload, TT | at most 107.5 mW (1.1) | 110.3 mW, of which SRAMs 92.3 mW (e) | 110.3 mW (e) | 108.6 mW, of which SRAMs 92.3 mW (e) | not run |
| Size (placed: taps and fill apart) | about 80,000 cells (estimate); at most 120,000 placed (1.1) | 91,281 synthesized, 134,078 placed, 20,782 um2 | 134,165 placed | 91,281 synthesized, 126,570 placed, 20,072 um2 | 126,664 placed |
| Outline | 1.3:1, fixed at RTL freeze | die 273.456 x 211.68 um (57,885 um2) | same | die 273.456 x 211.68 um (57,885 um2) | same |
| Static drop, each rail | 2%, of which 1% is the block's share | VDD 0.84%, VSS 0.81% (e): 2% and the 1% share met | VDD 0.84%, VSS 0.81% (e): 2% and the 1% share met | VDD 0.84%, VSS 0.81% (e) | not run |
| SLVT share (`make check-slvt`) | at most 35% of cells | 7.0% (9,444 of 134,078) | 7.0% (9,454 of 134,165) | 6.7% (8,476 of 126,570) | 6.7% (8,476 of 126,664) |
| Hold buffers (`make cell-classes`, `make eco-report`) | at most 7,000 in A0 (1.1); under 7% of cell area (B0) | 13,010 (5.0%) | 4.9% | 6,993 (2.8%) | 2.8% |
| Changed instances (B0) | at most 2,500 added or resized | not applicable | 87 added, 0 resized, 0 moved, 0 removed | not applicable | 94 added, 0 resized, 0 moved, 0 removed |
| Router and DRC deck violations | none | 0 and 0 | 0 and 0 | 0 and 0 | not run |

## Status

Closed:

- RTL frozen at commit 0492fa8. Since then only the layout, the power grid,
  the clock tree, the scan order and the B0 change order have changed.
- Release 1.0 is signed off (`runs/signoff_release.rst`).
- Release 1.1's tree: leaves that drive up to 64 sinks at 70 ps halve the
  free-running part of the tree (532 buffers against 978), and the latest
  register clock at SS falls from 428 to 352 ps (`runs/clock_tree.rst`).
- Release 1.1's hold buffers: the scan chains are ordered again by leaf net
  after the tree, and hold repair pads no end that already meets the 10 ps
  margin. A0 has 6,993 hold buffers against 13,010, within the target of
  7,000.
- The block's 1% share of the static drop, after four power-grid attempts
  (`runs/ir_drop.rst`). The drop rests on the memories' placeholder power,
  counted as Liberty power plus the specification's 1.5 mW per SRAM, so it
  is a conservative estimate.
- Both netlists of each release are proved equal to the RTL by sign-off and
  by the equivalence checker, and all their scan chains flush.
- Release 1.1's A0: its whole run with `--record` on a clean checkout of
  f0653fb passes 27 checks, timing in both modes at SS, TT and FF,
  electrical limits, clocks, constraints and exceptions, placement, macros,
  power grid, routing, DRC, LVS, crossings, RTL match, equivalence,
  gate-level simulation, power, the drop, coverage and mutants among them
  (`runs/signoff_1_1.rst`).

Open:

- Release 1.1's clock network at the workload is 9.40 mW against 8.0, and
  the block 108.62 mW against 107.5. The clock gates' and the
  ungated registers' clock pins alone cost about 4.4 mW on the free-running
  tree. Three tree plans were tried (`runs/clock_tree.rst`); both goals
  stand in `signoff/pending`.
- Release 1.1's latest register clock is 352 ps at SS against 330. The tree
  builder balances every branch against its deepest gated one; our own
  trunk left the gated branches unbalanced, and larger upper buffers cost
  setup after routing.
- Release 1.1 places 126,570 standard cells against 120,000. The placer's
  own repairs keep about 26,000 buffers, and a placement without them
  routed with 27 congested gcells and a later clock.
- Release 1.1's B0 has one pin over its 100 ps slew limit, the input of
  the clock-tree leaf buffer `clkbuf_leaf_55_clk` (101.1 ps at SS). The
  tree is A0's and frozen in B0, so the fix (clock nets repaired to 99 ps
  in A0's tree stage) needs a new A0 and new whole runs. It stands in
  `signoff/pending`.
- No release run (`--release`) of 1.1 was made, since its open goals fail
  the release bars. No whole run of the final B0 (b6a0639) was made: its
  figures come from sign-off's `slack`, `electrical` and `frozen` checks and
  the own scripts, and its other checks last ran on the B0 of f0653fb.
- There is one level, so no flat timing across levels is run.
- Sign-off's `rtl` check leaves 20 of its 82,890 compare points
  (`u_ingress.rec_len` and 17 more) to 20,000 random cycles, in both
  releases.
  The equivalence checker proves both netlists equal to the RTL.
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

Release 1.1 is the design of commit b6a0639: the same RTL, floorplan, grid
and placement, the clock tree and scan order of `runs/clock_tree.rst`, and
B0's change order with hold repaired to 5 ps past its uncertainty. Its
verdicts (`runs/signoff_1_1.rst`), whose figures stand in
`runs/signoff.csv`:

| Configuration | Recorded runs (`--record`) | Release run (`--release`) |
|---|---|---|
| `hpe` (A0) | whole run on a clean checkout of f0653fb: SIGNOFF OPEN, 27 passed, open: the power goals | not run: open goals |
| `hpe_b0` (B0) | whole run on f0653fb stopped after 13 checks had passed, when a separate `slack` run on the same B0 read -0.4 ps of hold at FF; `slack`, `electrical` and `frozen` on b6a0639: SIGNOFF FAIL, `slack` and `frozen` passed (hold +2.9 ps at FF against the 10 ps uncertainty), `electrical` failed on one clock-tree pin at 101.1 ps against 100 ps at SS, which now stands in `signoff/pending`; no record written | not run |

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
