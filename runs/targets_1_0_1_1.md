# Targets and results of releases 1.0 and 1.1

The README's targets table as it stood for release 1.1 (commit 0bc5045),
kept here when release 1.2 took its place. The figures and the runs that
gave them are as the paragraph below names them.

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

