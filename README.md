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

Release 1.0 (design of fb428bc) and release 1.1 (design of 813149a) are
**signed off**: on clean checkouts of 3f4c6d4 and ddb0d13, `make signoff
SIGNOFF_FLAGS=--release` gives SIGNOFF PASS for A0 and for B0 with the
release bars, and every own script passes (see Releases).

Release 1.2 (design of 6c94329) adds 76 groups of spare cells to A0
(`runs/spares.rst`), closes A0 and B0 again on them, and adds B1: the
`CTRL.SKIP_PARSE_ERR` bit and version 0x02 in `INFO`, mapped onto 33
spares with 60 nets routed again on M2 to M4 (`runs/b1.rst`). The change
orders now time their results on OpenROAD's extraction, which agrees with
sign-off's. In the whole runs with `--record` on a clean checkout of
6c94329, A0 and B0 give SIGNOFF PASS, and B1 gives SIGNOFF OPEN: its
one open item is sign-off's `frozen` item `layer/M1`, which counts every
M1-M2 via as an M1 change, so no metal-only change on this kit, whose cell
pins are on M1, can pass it; the M1 mask is unchanged, which `make m1-vias`
checks in its place (`signoff/pending`, a `tool:` row).
In the release run on a clean checkout of 45206f5 (6c94329 with its
record), A0 (29 checks) and B0 (30 checks) give SIGNOFF PASS with the
release bars and every recorded figure matched; B1's release run was
stopped unfinished at the end of the session, and can't pass while its
`frozen` item stands open. Release 1.2 is therefore **signed off for A0
and B0**, and **not for B1**.

![Routed layout of A0, release 1.2](runs/layout_1_2.png)

## Targets and results

Release 1.2 figures are from the whole runs of `make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12` on a clean checkout of 6c94329
(`runs/signoff_1_2.rst`); the clock figures from `make clock-report`, the
cell counts from `make cell-classes` and the port margins from `make
worst-paths` on the same build. The figures of releases 1.0 and 1.1 stand
in `runs/targets_1_0_1_1.md`, `runs/signoff_release.rst` and
`runs/signoff_1_1.rst`. A row names its command where it is not sign-off.
Figures marked (e) rest on the memories' abstract models and are
estimates: timing through memory pins (one typical view with a 10%
derate), SRAM power and the drop.

| Target | Specification | 1.2 A0 | 1.2 B0 | 1.2 B1 |
|---|---|---|---|---|
| Setup WNS, `func`, SS / TT / FF | 833 ps, 25 ps uncertainty, 5% OCV | +31.1 / +154.1 / +216.8 ps (e) | +31.1 / +154.1 / +216.8 ps (e) | +31.1 / +154.3 / +216.3 ps (e) |
| Setup WNS, `shift`, SS / TT / FF | 10 ns, 25 ps uncertainty, 5% OCV | +436.2 / +542.4 / +600.7 ps (e) | +435.2 / +542.4 / +600.7 ps (e) | +435.7 / +542.6 / +600.2 ps (e) |
| Hold WNS, either mode, SS / TT / FF | uncertainty 5 ps (A0), 10 ps (B0, B1); B0 and B1 at least +2 ps past it at FF (1.2) | +18.8 / +12.2 / +7.6 ps (e) | +14.0 / +9.6 / +4.7 ps (e) | +14.0 / +9.6 / +4.7 ps (e) |
| Worst transition on signal nets, SS / TT / FF | 150 ps (A0), 100 ps (B0, B1) | 126.3 / 85.8 / 73.9 ps | 90.0 / 70.8 / 67.5 ps | 96.2 / 70.8 / 67.5 ps |
| Ingress inputs: margin in the budget (`make worst-paths`) | 375 ps input delay | setup +34.4 ps at SS, hold +12.3 ps at FF | setup +34.4 ps, hold +7.3 ps | setup +35.5 ps, hold +7.0 ps |
| `in_tready`: margin in the budget (`make worst-paths`) | 333 ps output delay | setup +232.8 ps at SS, hold +63.3 ps at FF | setup +232.8 ps, hold +58.3 ps | setup +228.4 ps, hold +58.1 ps |
| Egress outputs: margin in the budget (`make worst-paths`) | 333 ps output delay | setup +122.4 ps at SS, hold +23.1 ps at FF | setup +122.4 ps, hold +18.1 ps | setup +123.5 ps, hold +17.8 ps |
| Ring inputs: margin in the budget (`make worst-paths`) | 50% of ring_clk (5 ns) | setup +4,437.8 ps at SS, hold +9.8 ps at FF | setup +4,437.8 ps, hold +4.8 ps | setup +4,437.8 ps, hold +4.8 ps |
| Ring outputs: margin in the budget (`make worst-paths`) | 50% of ring_clk (5 ns) | setup +4,796.6 ps at SS, hold +46.5 ps at FF | setup +4,796.6 ps, hold +41.5 ps | setup +4,796.6 ps, hold +41.5 ps |
| Throughput | one header every 32 cycles at N = 4 | 32.00 cycles per header | same RTL | 32.00 cycles per header (B1's bench) |
| Latency | 192 cycles, first beat in to first beat out | checked on every header of every bench run, RTL and netlist | same RTL; B0 netlist in `gatesim` | every header of B1's bench runs, patched RTL and B1 netlist |
| Latest `clk` arrival at a register, SS (`make clock-report`) | at most 330 ps (1.1) | 339.5 ps (open) | same tree | same tree |
| `clk` at the port registers, SS (`make clock-report`) | within a 30 ps window | 298.6 to 326.6 ps (28.0 ps) | same tree | same tree |
| Clock network power at the workload, TT (tree cells and clock gates) | at most 8.0 mW (1.1) | 6.69 mW (e), of which the spare flops 0.23 mW | 6.69 mW (e) | 6.69 mW (e) |
| Power at the workload, TT | at most 107.5 mW (1.1) | 106.25 mW, of which SRAMs 92.3 mW (e) | 106.25 mW (e) | 106.25 mW (e) |
| Size (placed: taps and fill apart) | about 80,000 cells (estimate); at most 120,000 placed (1.1) | 89,892 synthesized, 124,627 placed (122,727 without spares, open), 19,904 um2 | 124,673 placed, 19,908 um2 | 124,673 placed (the same cells) |
| Spare cells (`make cell-classes`, `make spare-reach`) | groups within 25 um of every cell, about 1 to 2% of placed cells (1.2) | 76 groups, 1,900 cells (1.5%), farthest cell 20.8 um from a whole group | kept | 33 used; 1,791 spares and the 76 ties left |
| Outline | 1.3:1, fixed at RTL freeze | die 273.456 x 211.68 um (57,885 um2) | same | same |
| Static drop, each rail | 2%, of which 1% is the block's share | VDD 0.84%, VSS 0.80% (e) | VDD 0.84%, VSS 0.80% (e) | VDD 0.84%, VSS 0.80% (e) |
| SLVT share (`make check-slvt`) | at most 35% of cells | 8.6% (10,740 of 124,627) | 8.6% (10,742 of 124,673) | 8.6% (10,742 of 124,673) |
| Hold buffers (`make cell-classes`, `make eco-report`) | at most 7,000 in A0 (1.1); under 7% of cell area (B0) | 5,946 (2.4%) | 2.4% | B0's |
| Changed instances | B0: at most 2,500 added or resized; B1: none added, removed, moved or resized | not applicable | 46 added, 0 resized, 0 moved, 0 removed | 0; 3 spare flops renamed for their registers |
| Nets routed again (B1, sign-off's `nets_rerouted`) | at most 60 | not applicable | not applicable | 60 |
| Masks changed (B1, `make m1-vias`, sign-off's `frozen`) | M1, V6 and M7 unchanged; as few as can be | not applicable | not applicable | M2 to M4 and V1 to V3; M1's vias inside their pins (sign-off's M1 item open, `tool:`) |
| Order's extraction against sign-off's, hold at FF behind changed cells (`make extraction-agreement`) | within 1 ps (1.2) | not applicable | 0.00 ps at 42 ends (the router's own: 3.99 ps) | 0.00 ps at 8 ends |
| Router and DRC deck violations | none | 0 and 0 | 0 and 0 | 0 and 0 |

## Status

Closed:

- RTL frozen at commit 0492fa8. Since then only synthesis's clock gates,
  the layout, the power grid, the clock tree, the scan order, the spares
  and the change orders have changed. B1's RTL and bench differences are
  patches in `eco/` that make applies to copies (`eco/b1_rtl.patch`,
  `eco/b1_bench.patch`), so the frozen files stay as they are.
- Releases 1.0 and 1.1 are signed off (`runs/signoff_release.rst`,
  `runs/signoff_1_1.rst`).
- Release 1.2's spare plan: 76 groups of 24 spares and a tie, 1,900 cells
  and 207 um2, every standard cell within 20.8 um of a whole group, kept
  through repair, the scan stage's clean-up (DR-22) and B0's order, and
  counted by kind after every stage (`runs/spares.rst`). The spare flops
  cost 0.23 mW of clock power at the workload and the spares 0.6 uW of
  leakage at TT.
- Release 1.2's whole runs with `--record` on a clean checkout of 6c94329
  (`runs/signoff_1_2.rst`): A0 gives SIGNOFF PASS with 28 checks, B0 with
  29 (46 cells added against 2,500), and every 1.1 target that was met
  still is with the spares in: timing in both modes at every corner, the
  port budgets, the port registers' 30 ps window (28.0 ps), clock network
  6.69 mW and block 106.25 mW, 5,946 hold buffers, the 1% drop share,
  8.6% SLVT, 0 router and DRC violations.
- B0 and B1 hold at FF with +4.7 ps past their 10 ps uncertainty at
  sign-off (+0.7 ps in 1.1). Each change order extracts its result with
  OpenROAD, as sign-off does; behind the cells that the orders change that
  extraction agrees with sign-off's within 0.00 ps, where the router's
  own extraction, which the orders read up to 1.1, differed by 3.99 ps
  (`make extraction-agreement`, `make extraction-agreement-before`;
  `runs/b0.rst`).
- B1 (`runs/b1.rst`): the change maps onto 33 spares with no cell added,
  removed, moved or resized; 60 nets routed again against 60; masks M2 to
  M4 and V1 to V3 only; its netlist is proved equal to its patched RTL by
  sign-off's `equiv` and `rtl` and by the equivalence checker; every scan
  chain flushes, the three used spare flops included; B1's bench, coverage,
  mutants and gate-level runs pass, and each of the six new bench cases
  fails on A0's RTL (`make b1-cases-on-a0`). The power goals and the drop
  share hold. Sign-off passes 28 of its checks, routing and DRC among them.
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
- The latest register clock is 339.5 ps at SS against 330 (375 ps in 1.1,
  428 in 1.0). The tree builder balances every branch against its deepest
  gated one. Five tree plans were tried in 1.1 (`runs/clock_tree.rst`);
  the target stands in `signoff/pending`.
- A0 places 124,627 standard cells against 120,000, of which 1,900 are
  spares and ties; 122,727 without them. The placer's own repairs keep
  about 23,100 buffers. It stands in `signoff/pending`.
- There is one level, so no flat timing across levels is run.
- Sign-off's `rtl` check leaves 20 to 21 of its compare points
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
| `eco/` | the B0 and B1 change orders, B0's constraints, B1's RTL and bench patches and design file |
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
