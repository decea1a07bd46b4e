# Awning-HPE

Awning-HPE is the packet header processing engine of an 800 GbE SmartNIC, one
of 32 per chip. It takes one header at a time from the dispatcher on a 256-bit
AXI4-Stream, extracts its fields into one of four RV32I cores, lets the core
read and update per-flow state in a 2,048-entry flow table, then edits the
header (NAT, incremental IPv4 and L4 checksums) and sends it on exactly 192
cycles after its first beat came in. It is hardened as one block, `hpe`, in
ASAP7 at 1.2 GHz, with 19 SRAM macros. The block is **not signed off**: the
layout has reached the clock tree and global routing, and detailed routing,
GDS and the whole sign-off run are still open.

![Placement](runs/place.png)

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 833 ps at SS, 5% OCV, 25 ps uncertainty | WNS +19.4 ps, TNS 0 after placement (ideal clocks) | runs/placement.rst, commit 00204f9 |
| Throughput | at most 32 cycles per header | 32.00 cycles per header | bench run `workload` |
| Latency | 192 cycles, first beat in to first beat out | checked on every header | bench |
| Size | about 80,000 cells at N = 4 | 90,657 cells at N = 4 | runs/synthesis.rst, commit 00204f9 |
| SLVT share | at most 35% of cells | 6.4% after placement | `make check-slvt`, commit 00204f9 |
| Utilization | 60% at the floorplan | 60.0% at the floorplan, 64% after placement | runs/placement.rst |
| Max transition | 150 ps (A0), 100 ps (B0) | not measured yet | |
| Hold | 5 ps (A0), 10 ps (B0) at SS and FF | not measured yet | |
| Static IR drop | 2% per rail | not measured yet | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `hpe` is the top |
| `macros/` | simulation models of the four SRAM macros |
| `model/` | reference model used by the testbench as scoreboard |
| `tb/`, `tests/` | testbench, bench programs and tables, own test benches |
| `murphi/` | models of the flow-table lock protocol |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout stages (floorplan, power grid, scan, placement) |
| `tools/` | the tool layer: synthesis script, make include, versions |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, plan, integration notes, design review, verification |
| `runs/` | table of runs and a record of each run that decided something |

## Building and testing

The tools are named in `tools/README.rst`. The project also needs the
sign-off command `signoff`, the ASAP7 platform in `$FLOW_HOME`, Verilator,
OpenROAD for pictures and checks, Python 3, and Debian's
`binutils-riscv64-unknown-elf` to regenerate the bench programs.

The test command, which CI runs, is:

    make ci

It runs the sign-off checks `lock`, `design`, `bench` and `mutants`, the
four-state reset simulation, the two- and five-core simulation, synthesis and
placement at full size, the equivalence check of the placed netlist against
the RTL, the early sign-off run on the placed DEF, and the own checks of
slack, floorplan and SLVT share (each also shown to fail on a bad input).
`make model` runs the lock-protocol models, outside CI. Other targets:
`make synth`, `floorplan`, `place`, `cts`, `route`, `pictures`, `sim`
(`TEST=` a bench run).

## Status

- RTL, reference model, testbench and lock-protocol models are complete at
  full size (N = 4). All six bench runs pass, with 99% line and 98% branch
  coverage. The bench catches 27 of 30 mutants and 19 of 20 in control
  logic (bars 85% and 70%).
- Placement meets setup at SS on placement estimates. The clock tree meets
  setup and a 10 ps hold margin. Global routing overflows over the core
  memories in the centre (runs/clock_tree_global_route.rst), so detailed
  routing, GDS and the whole sign-off run have not been done.
- The block is one level, so there is no flat timing across levels to run.
- `signoff/pending` lists open items with their figures once a sign-off
  run finds them; the checks that CI runs have none open.
