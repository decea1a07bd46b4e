# Awning-HPE

Awning-HPE is the packet header processing engine of an 800 GbE SmartNIC, one
of 32 per chip. It takes one header at a time from the dispatcher on a 256-bit
AXI4-Stream, extracts its fields into one of four RV32I cores, lets the core
read and update per-flow state in a 2,048-entry flow table, then edits the
header (NAT, incremental IPv4 and L4 checksums) and sends it on exactly 192
cycles after its first beat came in. It is hardened as one block, `hpe`, in
ASAP7 at 1.2 GHz, with 19 SRAM macros. The block is **not signed off**: the
whole sign-off run of the routed A0 database leaves the block's share of the
static IR drop open, and `signoff/pending` lists the open items with their
figures.

![Routed layout](runs/layout.png)

## Targets and results

Figures of the routed database are from the build of commit 76336c1
(`runs/routing.rst`), which a clean checkout rebuilds exactly, and from its
whole sign-off run (`runs/signoff_first.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 833 ps at SS, 5% OCV, 25 ps uncertainty | setup met in both modes at SS, TT and FF (sign-off `slack`) | runs/signoff_first.rst |
| Hold | 5 ps (A0), 10 ps (B0) at SS and FF | met with 5 ps in both modes at SS, TT and FF (sign-off `slack`) | runs/signoff_first.rst |
| Max transition | 150 ps (A0), 100 ps (B0) | no pin over 150 ps (sign-off `electrical`); 2 nets over 100 ps at SS and none at FF (flow) | runs/signoff_first.rst, runs/routing.rst |
| Throughput | at most 32 cycles per header | 32.00 cycles per header | bench run `workload` |
| Latency | 192 cycles, first beat in to first beat out | checked on every header | bench |
| Size | about 80,000 cells at N = 4 | 91,281 cells synthesized, 133,301 placed with the tree and repair | runs/routing.rst |
| SLVT share | at most 35% of cells | 8.2% of placed cells | `make check-slvt` |
| Utilization | 60% at the floorplan | 59.9% at the floorplan, 67% after routing | runs/routing.rst |
| Outline | 1.3:1, fixed at RTL freeze | core 269.136 x 207.36 um, die 273.456 x 211.68 um (57,885 um2) | `doc/plan.rst` |
| Static IR drop | 2% per rail, of which 1% is the block's share | VDD 1.71%, VSS 1.68%: the 2% is met, the block's 1% share is open | runs/signoff_first.rst |
| Hold buffers (B0) | under 7% of cell area | 4.8% in A0 (12,734 buffers, 1,002 um2) | runs/routing.rst |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `hpe` is the top |
| `macros/` | simulation models of the four SRAM macros |
| `model/` | reference model used by the testbench as scoreboard |
| `tb/`, `tests/` | testbench, bench programs and tables, own test benches |
| `murphi/` | models of the flow-table lock protocol |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout stages (floorplan, power grid, scan, placement, clock tree, routing), GDS merge and hand-off views |
| `scripts/` | own checks and reports, CI and sign-off drivers |
| `tools/` | the tool layer: synthesis script, make include, versions |
| `signoff/` | sign-off configuration, locked limits, feed points, pending items |
| `doc/` | specification, plan, integration notes, design review, verification |
| `runs/` | table of runs and a record of each run that decided something |

## Building and testing

The tools are named in `tools/README.rst`. The project also needs the
sign-off command `signoff`, the ASAP7 platform in `$FLOW_HOME`, Verilator,
OpenROAD for pictures, KLayout for the GDS merge, Python 3, and Debian's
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
floorplan and scan targets and the SLVT share, and flushes every scan chain
of the routed netlist. Each own check is also shown to fail on a bad input.

`make signoff` builds the GDS and the hand-off views from a clean checkout,
then runs the whole sign-off run and the own scripts: scan shift, the
four-state reset check, SLVT share, floorplan targets and the clock report.
`make model` runs the lock-protocol models, outside CI. Other targets:
`make synth`, `floorplan`, `place`, `cts`, `route`, `gds`, `views` (LEF,
Liberty at SS, TT and FF, netlist, SPEF and SDC in `build/hpe/views`),
`pictures`, `sim` (`TEST=` a bench run).

## Status

- The RTL is frozen at commit 0492fa8. From there on an RTL change needs a
  reason from a report, a review or a failing test, written in its commit.
- The block is one level, so there is no flat timing across levels to run.
- The first whole sign-off run and its open items are in
  `runs/signoff_first.rst` and `signoff/pending`.
- The B0 hold and slew ECO has not been started.
