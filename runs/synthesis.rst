First synthesis and the core count
==================================

We synthesized the whole engine at every core count that the specification
allows, with the SS libraries, LVT first, registers kept by name and clock
gates inferred on register enables (``make synth NUM_CORES=N``). The RTL was
complete but still being edited, so the N = 4 figure moved between runs.

==========  ========  ======  ==================
NUM_CORES   Cells     Flops   Area incl. macros
==========  ========  ======  ==================
2           61,152    18,890  24,852 um2
3           75,108    22,158  27,617 um2
4           88,406    25,463  30,440 um2
5           103,067   28,812  33,346 um2
==========  ========  ======  ==================

The plan estimated 80,000 cells and 22,000 flops at N = 4, and 14,600 um2 of
standard cells. We got 88,406 cells and 25,463 flops, and 14,117 um2 of cells
before scan (16,331 um2 with every flop counted as its scan twin). The
modifier is the largest unit (about 20,000 cells against 12,000 planned),
because its SETs are applied after the program ends, from eight patch slots
per window, so that a cut program leaves the header unedited.

The rule "nearest 80,000 cells" points at N = 3. We keep N = 4, because the
throughput goal of at most 32 cycles per header needs four cores: N = 3 gives
slots of 42 and 43 cycles, which also misses 800 GbE at 64-byte frames. N = 4
lies within the accepted range of 2 to 5 cores.

At commit 00204f9 (the CI flow), N = 4 gives 90,657 cells, 26,815 flops,
2,457 clock gates and 30,926 um2, with 3.6% SLVT cells.

Not run: synthesis at N = 3 and 5 on the final RTL, and any placement at
other core counts.
