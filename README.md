# Awning-HPE

Awning-HPE is the packet header processing engine of an 800 GbE SmartNIC, one
of 32 per chip. It takes one header at a time from the dispatcher on a 256-bit
AXI4-Stream, extracts its fields into one of four RV32I cores, lets the core
read and update per-flow state in a 2,048-entry flow table, then edits the
header (NAT, incremental IPv4 and L4 checksums) and sends it on exactly 192
cycles after its first beat came in. It is hardened as one block, `hpe`, in
ASAP7 at 1.2 GHz, with 19 SRAM macros, and delivered in three revisions:
A0; B0, a hold and slew change order on A0's routed database for aging;
and, from release 1.2, B1, a change of function made on B0's routed
database in metal and vias alone, on spare cells that A0 carries.

Release 1.3 (design of 4d3dfcf) mends two faults of the RTL that showed at
the ports. `rst_n` was sampled like data, so the engine's reset began three
to four edges after the pin fell, a short pulse acted after the pin had
risen and a pulse between two edges was not seen. Now the pin clears the
reset synchronizer at once and is released through its three flops. A
taken branch, `JAL` or `JALR` to a target with bit 1 set did not fault, and
now stops the core with `fault`. The layout was run again from synthesis
with release 1.2's flow, and B0's and B1's change orders again on it
(`runs/release_1_3.rst`). In the whole runs with `--record` on a clean
checkout of e768eae, A0 and B0 give SIGNOFF PASS. B1, run again on that
checkout at 4d3dfcf after a fix of its change order, gives SIGNOFF OPEN,
as in 1.2. Its one open item is sign-off's `frozen` item `layer/M1`,
which counts every M1-M2 via as an M1 change, so no metal-only change on
this kit, whose cell pins are on M1, can pass it. The M1 mask is
unchanged, which `make m1-vias` checks in its place (`signoff/pending`, a
`tool:` row). The release runs (`--release`) on a clean checkout of
f7b2221 give SIGNOFF PASS for A0 and B0, every recorded figure matched, so
release 1.3 is signed off for A0 and B0. B1's release run fails on that
one item, since a release run accepts no open item.

Releases 1.0 and 1.1 are signed off for A0 and B0, and release 1.2 for A0
and B0 but not for B1 (see Releases). Each carries the two faults above.

![Routed layout of A0, release 1.3](runs/layout_1_3.png)

## Targets and results

Release 1.3 figures are from the whole runs of `make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12` on a clean checkout of e768eae,
with B1's run again at 4d3dfcf (`runs/release_1_3.rst`); the clock figures from `make clock-report`, the
cell counts from `make cell-classes` and the port margins from `make
worst-paths` on the same build. The figures of earlier releases stand in
`runs/targets_1_2.md` and `runs/targets_1_0_1_1.md`. A row names its
command where it is not sign-off. Figures marked (e) rest on the memories'
abstract models and are estimates: timing through memory pins (one typical
view with a 10% derate), SRAM power and the drop.

| Target | Specification | 1.3 A0 | 1.3 B0 | 1.3 B1 |
|---|---|---|---|---|
| Setup WNS, `func`, SS / TT / FF | 833 ps, 25 ps uncertainty, 5% OCV | +33.6 / +161.0 / +219.2 ps (e) | +33.6 / +162.5 / +219.7 ps (e) | +33.6 / +160.7 / +219.9 ps (e) |
| Setup WNS, `shift`, SS / TT / FF (at SS the worst is the recovery of `rst_n` at its synchronizer's clear) | 10 ns, 25 ps uncertainty, 5% OCV | +372.3 / +499.3 / +568.9 ps (e) | +370.3 / +500.7 / +569.4 ps (e) | +371.6 / +499.2 / +569.9 ps (e) |
| Hold WNS, either mode, SS / TT / FF | uncertainty 5 ps (A0), 10 ps (B0, B1); B0 and B1 at least +2 ps past it at FF (1.2) | +17.2 / +11.4 / +4.3 ps (e) | +12.2 / +9.9 / +5.1 ps (e) | +12.3 / +10.0 / +5.2 ps (e) |
| Worst transition on signal nets, SS / TT / FF | 150 ps (A0), 100 ps (B0, B1) | 100.7 / 74.6 / 71.0 ps | 90.0 / 74.6 / 71.0 ps | 98.3 / 74.6 / 71.0 ps |
| Ingress inputs: margin in the budget (`make worst-paths`) | 375 ps input delay | setup +47.1 ps at SS, hold +11.9 ps at FF | setup +49.6 ps, hold +6.6 ps | setup +48.1 ps, hold +6.5 ps |
| `in_tready`: margin in the budget (`make worst-paths`) | 333 ps output delay | setup +191.5 ps at SS, hold +74.6 ps at FF | setup +213.6 ps, hold +72.7 ps | setup +198.4 ps, hold +69.1 ps |
| Egress outputs: margin in the budget (`make worst-paths`) | 333 ps output delay | setup +180.9 ps at SS, hold +31.1 ps at FF | setup +158.0 ps, hold +22.9 ps | setup +156.9 ps, hold +25.7 ps |
| Ring inputs: margin in the budget (`make worst-paths`) | 50% of ring_clk (5 ns) | setup +4,340.4 ps at SS, hold +13.4 ps at FF | setup +4,340.4 ps, hold +8.4 ps | setup +4,340.4 ps, hold +8.4 ps |
| Ring outputs: margin in the budget (`make worst-paths`) | 50% of ring_clk (5 ns) | setup +4,769.1 ps at SS, hold +46.1 ps at FF | setup +4,769.1 ps, hold +41.1 ps | setup +4,769.1 ps, hold +41.1 ps |
| Throughput | one header every 32 cycles at N = 4 | 32.00 cycles per header | same RTL | 32.00 cycles per header (B1's bench) |
| Latency | 192 cycles, first beat in to first beat out | checked on every header of every bench run, RTL and netlist | same RTL; B0 netlist in `gatesim` | every header of B1's bench runs, patched RTL and B1 netlist |
| Latest `clk` arrival at a register, SS (`make clock-report`) | at most 330 ps (1.1) | 388.4 ps (open) | same tree | same tree |
| `clk` at the port registers, SS (`make clock-report`) | within a 30 ps window | 355.3 to 375.7 ps (20.4 ps) | same tree | same tree |
| Clock network power at the workload, TT (tree cells and clock gates) | at most 8.0 mW (1.1) | 7.13 mW (e), of which the spare flops 0.23 mW | 7.13 mW (e) | 7.13 mW (e) |
| Power at the workload, TT | at most 107.5 mW (1.1) | 106.74 mW, of which SRAMs 92.3 mW (e) | 106.74 mW (e) | 106.75 mW (e) |
| Size (placed: taps and fill apart) | about 80,000 cells (estimate); at most 120,000 placed (1.1) | 89,419 synthesized, 123,654 placed (121,754 without spares, open), 19,789 um2 | 123,740 placed, 19,795 um2 | 123,740 placed (the same cells) |
| Spare cells (`make cell-classes`, `make spare-reach`) | groups within 25 um of every cell, about 1 to 2% of placed cells (1.2) | 76 groups, 1,900 cells (1.5%), farthest cell 20.1 um from a whole group | kept | 33 used; 1,791 spares and the 76 ties left |
| Outline | 1.3:1, fixed at RTL freeze | die 273.456 x 211.68 um (57,885 um2) | same | same |
| Static drop, each rail | 2%, of which 1% is the block's share | VDD 0.84%, VSS 0.81% (e) | VDD 0.84%, VSS 0.81% (e) | VDD 0.84%, VSS 0.81% (e) |
| SLVT share (`make check-slvt`) | at most 35% of cells | 10.1% (12,497 of 123,654) | 10.1% (12,497 of 123,740) | 10.1% (12,497 of 123,740) |
| Hold buffers (`make cell-classes`, `make eco-report`) | at most 7,000 in A0 (1.1); under 7% of cell area (B0) | 5,265 (2.1%) | 2.1% | B0's |
| Changed instances | B0: at most 2,500 added or resized; B1: none added, removed, moved or resized | not applicable | 86 added, 0 resized, 0 moved, 0 removed | 0; 3 spare flops renamed for their registers |
| Nets routed again (B1, sign-off's `nets_rerouted`) | at most 60 | not applicable | not applicable | 59 |
| Masks changed (B1, `make m1-vias`, sign-off's `frozen`) | M1, V6 and M7 unchanged; as few as can be | not applicable | not applicable | M2 to M6 and V1 to V5; M1's vias inside their pins (sign-off's M1 item open, `tool:`) |
| Order's extraction against sign-off's, hold at FF behind changed cells (`make extraction-agreement`) | within 1 ps (1.2) | not applicable | 0.00 ps at 81 ends (the router's own: 7.93 ps) | 0.00 ps at 8 ends |
| Router and DRC deck violations | none | 0 and 0 | 0 and 0 | 0 and 0 |

## Status

Closed:

- The RTL was frozen at commit 0492fa8 and changed once since, in release
  1.3 (commit 04aed6e): the `clk` reset is asserted through its
  synchronizer's clear, and a taken transfer to a target with bit 1 set
  faults. The bench has a case for each that fails on release 1.2's RTL
  and passes on the new one, at four cores and at two (`doc/verification.rst`).
  Otherwise only synthesis's clock gates, the layout, the power grid, the
  clock tree, the scan order, the spares and the change orders have
  changed. B1's RTL and bench differences are patches in `eco/` that make
  applies to copies (`eco/b1_rtl.patch`, `eco/b1_bench.patch`).
- Releases 1.0 and 1.1 are signed off for A0 and B0, and releases 1.2 and
  1.3 for A0 and B0 (`runs/signoff_release.rst`, `runs/signoff_1_1.rst`,
  `runs/signoff_1_2.rst`, `runs/release_1_3.rst`).
- Release 1.3's whole runs with `--record` on a clean checkout of e768eae
  (`runs/release_1_3.rst`): A0 gives SIGNOFF PASS with 28 checks, B0 with
  29 (86 cells added against 2,500). Every target of 1.2 that was met still
  is: timing in both modes at every corner, the port budgets, the port
  registers' 30 ps window (20.4 ps), clock network 7.13 mW and block
  106.74 mW, 5,265 hold buffers, the 1% drop share, 10.1% SLVT, 0 router
  and DRC violations.
- B0 and B1 hold at FF with +5.1 ps and +5.2 ps past their 10 ps
  uncertainty at sign-off. The change orders' own extraction agrees with
  sign-off's behind the cells that they change: 0.00 ps at 81 ends for B0
  and at 8 for B1, where the router's own extraction is 7.93 ps off
  (`make extraction-agreement`).
- B1 on the new layout: the same change maps onto 33 spares with no cell
  added, removed, moved or resized, 59 nets routed again against 60,
  masks M2 to M6 and V1 to V5. Its netlist is proved equal to its patched
  RTL by sign-off's `equiv` and `rtl` and by the equivalence checker; every
  scan chain flushes; B1's bench, coverage, mutants and gate-level runs
  pass. Sign-off passes 28 of its checks, routing and DRC among them.
- The block's 1% share of the static drop (`runs/ir_drop.rst`). The drop
  rests on the memories' placeholder power, counted as Liberty power plus
  the specification's 1.5 mW per SRAM, so it is a conservative estimate.

Open:

- B1 is SIGNOFF OPEN, not signed off: sign-off's `frozen` item
  `layer/M1` counts each M1-M2 via of a net as an M1 change (59 nets), so
  any cell pin that a metal-only change connects or releases fails it on
  this kit, whose pins are on M1. Every such via of B1 lies inside a pin
  of its net, so the M1 mask is B0's; `make m1-vias` stands in for the
  item and passes. The item stands in `signoff/pending` with a reason that
  starts with `tool:`, so B1 can't pass a release run while it stands.
  Release 1.3's release run of B1 failed on it alone, with 29 checks
  passed and every recorded figure matched.
- The latest register clock is 388.4 ps at SS against 330 (339.5 ps in
  1.2, 375 ps in 1.1). The tree builder balances every branch against its
  deepest gated one, and it built a deeper tree for the repaired netlist
  from the same settings. Five tree plans were tried in 1.1
  (`runs/clock_tree.rst`); the target stands in `signoff/pending`.
- A0 places 123,654 standard cells against 120,000, of which 1,900 are
  spares and ties; 121,754 without them. The placer's own repairs keep
  about 23,800 buffers. It stands in `signoff/pending`.
- The path from `rst_n` through the synchronizer's clear to the reset
  registers is not timed by the flow or by sign-off, which leave clear
  arcs out. It was timed once outside the flow, with the clear arcs on: 725 ps
  against 810 ps at SS on B0 (`runs/release_1_3.rst`). The bench checks
  the edges at which the reset lands only in zero-delay simulation.
- There is one level, so no flat timing across levels is run.
- Sign-off's `rtl` check leaves some of its compare points
  (`u_ingress.rec_len` and others) to 20,000 random cycles in each
  revision. The equivalence checker proves every netlist equal to its RTL.
- B1's bench case `in_flight` tells the bit's sampling point apart from
  others only coarsely (`runs/b1.rst`).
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

Release 1.2 is the design of commit 6c94329: the same RTL, floorplan,
grid and tree settings as 1.1, 76 spare groups placed after global
placement, B0's change order timed on OpenROAD's extraction, and B1's
change order with its RTL and bench patches. Its verdicts
(`runs/signoff_1_2.rst`), whose figures stand in `runs/signoff.csv`:

| Configuration | Recorded run (`--record`) | Release run (`--release`) |
|---|---|---|
| `hpe` (A0) | whole run on a clean checkout of 6c94329: SIGNOFF PASS, 28 passed (2,035 s) | SIGNOFF PASS, 29 checks passed (2,465 s) |
| `hpe_b0` (B0) | whole run on the same checkout: SIGNOFF PASS, 29 passed (2,552 s) | SIGNOFF PASS, 30 checks passed (2,701 s) |
| `hpe_b1` (B1) | whole run on the same checkout: SIGNOFF OPEN, 28 passed, open: `frozen` (`layer/M1`, a `tool:` row) (2,733 s) | stopped unfinished; can't pass with the item open |

The recorded runs come from one `make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=12`, which built the three revisions and ran the three whole
runs and the own scripts in 2 h 14 min, with 16.0 GB in the largest
process; all 17 own scripts passed, and the script's one failing count is
B1's OPEN verdict.
The release run, `make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14` on a
clean checkout of 45206f5, gave SIGNOFF PASS for A0 and B0, each with its
`record` check matching every recorded figure (19 and 20 items). The
session ended during B1's release run, which was stopped; the 17 own
scripts were run by hand on the same build beside it (`runs/signoff_1_2.rst`).

Release 1.3 is the design of commit 4d3dfcf: release 1.2's flow, spares and
change orders on the repaired RTL of commit 04aed6e, laid out again from
synthesis, with B1's net map written for the new database. Release 1.2's
net map, which the new layout no longer needs, is kept as
`eco/release_1_2/b1_patch.tcl`, outside the build and CI; it runs at
commit ec8b1f4, where it stood as `eco/b1_patch.tcl`. Release 1.3's verdicts (`runs/release_1_3.rst`), whose
figures stand in `runs/signoff.csv`:

| Configuration | Recorded run (`--record`) | Release run (`--release`) |
|---|---|---|
| `hpe` (A0) | whole run on a clean checkout of e768eae: SIGNOFF PASS, 28 passed (2,082 s) | SIGNOFF PASS, 29 checks passed (4,474 s) |
| `hpe_b0` (B0) | whole run on the same checkout: SIGNOFF PASS, 29 passed (2,244 s) | SIGNOFF PASS, 30 checks passed (4,227 s) |
| `hpe_b1` (B1) | whole run on the same checkout: SIGNOFF OPEN, 28 passed, open: `frozen` (`layer/M1`, a `tool:` row), with the order of 4d3dfcf; the first run, with the order of e768eae, failed `routing` on four cut faults at the order's anchors (2,577 s) | SIGNOFF FAIL, 29 passed, failed: `frozen` (`layer/M1`, the same `tool:` row, which a release run does not accept) (4,911 s) |

The recorded runs come from one `make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=12`, which built the three revisions and ran the three whole
runs and the own scripts in 2 h 07 min. B1's whole run and its own
scripts were then run again on the same checkout at 4d3dfcf, after the
order's fix, and the extraction-agreement scripts after theirs (63a3438).
All 17 own scripts passed on the final build.

The release runs come from one `make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=12` on a clean checkout of f7b2221 (4d3dfcf with its records),
with an empty HOME, which built the three revisions and ran the three
release runs and the own scripts in 4 h 13 min. Each `record` check matched
every recorded figure (19 for A0, 20 for B0, 19 for B1). All 17 own
scripts passed, and the script's one failing count is B1's verdict.

Chip integration takes the views of any revision of any release as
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
| `eco/` | the B0 and B1 change orders, B0's constraints, B1's RTL and bench patches and design file; `eco/release_1_2/`, release 1.2's B1 net map, which runs at ec8b1f4 |
| `scripts/` | own checks and reports, CI and sign-off drivers |
| `tools/` | the tool layer: synthesis script, make include, versions |
| `signoff/` | sign-off configurations of A0, B0 and B1, locked limits, feed points, pending items |
| `doc/` | specification, plan, integration notes, design review, verification |
| `runs/` | table of runs, a record of each run that decided something, the sign-off record |

## Building and testing

The tools are named in `tools/README.rst`. The project also needs the
sign-off command `signoff`, the ASAP7 platform in `$FLOW_HOME`, Verilator,
OpenROAD for pictures, KLayout for the GDS merge, ImageMagick's `convert`
for the pictures' size, Python 3, `patch` for B1's copies, and Debian's
`binutils-riscv64-unknown-elf` to regenerate the bench programs.
OpenROAD also extracts the parasitics of each routed layout.

The test command, which CI runs, is:

    make ci

It runs the sign-off checks `lock`, `design`, `bench`, `coverage` and
`mutants`, the four-state reset simulation, the two- and five-core
simulation (with the reset-edge and jump runs at two cores) and the
flow-table tests, beside the flow at full size through
detailed routing. The flow's own checks then fail on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro, an
unconnected supply, an unrouted net, and on a router violation or negative
slack that `signoff/pending` doesn't list. CI also proves the routed netlist
equal to the RTL, runs the early sign-off run on the placed DEF, checks the
floorplan and scan targets and the SLVT share, flushes every scan chain of
the routed netlist, and then runs the B0 change order on the routed
database with its change report (at most 2,500 cells added or resized, hold
buffers under 7% of cell area, SLVT at most 35%) and proves the B0 netlist
equal to the RTL. For B1 it runs the sign-off checks `lock`, `design` and
`bench` on B1's patched copies, the six new cases on A0's RTL (each must
fail there), the change order on B0's database, the masks check
(`make m1-vias`), the scan flush of B1's netlist and B1's equivalence to
its patched RTL; and it measures the spares' reach. Each own check is also
shown to fail on a bad input.

`make signoff` builds the three revisions from a clean checkout to GDS and
hand-off views, runs the whole sign-off run of each (`signoff/hpe.toml`,
`signoff/hpe_b0.toml`, then `signoff/hpe_b1.toml`), and then the 17 own
scripts: scan shift of the three netlists, the four-state reset check,
SLVT share of each, floorplan targets, the clock report, the cell classes,
B0's change report, B0's and B1's equivalence, B1's masks check, the
spares' reach, and the extraction agreement after and before (the last
must find the router's own extraction off by more than 1 ps). `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`,
`SIGNOFF_FLAGS=--release` applies the release bars, which compare the
figures with that record, and `SIGNOFF_JOBS` sets the sign-off command's
cores. `make model` runs the
lock-protocol models, outside CI. Other targets: `make synth`, `floorplan`,
`place`, `cts`, `route`, `gds`, `views` (LEF, Liberty at SS, TT and FF,
netlist, SPEF and SDC in `build/hpe/views`), `b0`, `b0-gds`, `b0-views`
(the same in `build/hpe/b0`), `b1`, `b1-gds`, `b1-views`, `b1-synth`
(the same in `build/hpe/b1`), `bench-b1`, `b1-sim` (`TEST=`), `worst-paths`, `cell-classes`,
`pictures`, `pictures-route`, `b0-picture`, `spares-picture`, `b1-picture`, `sim` (`TEST=` a bench run).
