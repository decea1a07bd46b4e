# Targets and results of release 1.2

The README's targets table as it stood for release 1.2 (commit ec8b1f4),
kept here when release 1.3 took its place. The figures and the runs that
gave them are as the paragraph below names them.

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
