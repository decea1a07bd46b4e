Static drop: the memory grid
============================

The block's share of the static drop is 1% per rail (7 mV), half of the
specification's 2% (``doc/integration.rst``). With the top's M8 feed rows
alternating every 10.8 um, the routed build of commit 76336c1 dropped 1.71%
on VDD and 1.68% on VSS, inside the 2% but over the share. Standard cells
saw at most 5.5 mV; the two north-corner SRAMs (parse graph and edit program)
reached 12.0 mV and the eight core memories 7.7 to 8.7 mV.

Every figure here comes from sign-off's ``power`` and ``ir`` checks at the
sustained workload's activity at TT: for attempts 1 to 3 each run with
``signoff run signoff/hpe.toml --only power,ir`` on its own ``--out``, and
for attempt 4 A0's release run. The scratch analysis of attempt 4 below is
the one exception. Each SRAM draws 3.36 mW in
them, its Liberty power and the specification's 1.5 mW counted together,
and the memory models are abstract, so SRAM power and every drop below are
conservative estimates.

Cause
-----

A memory's supply pins are horizontal M4 bars 0.768 um apart across its
whole width. The core grid's M5 straps, 5.4 um apart, crossed an 8.36 um
core memory once or twice, and its M6 straps only every 10.8 um. The
current of 4.8 mA per memory therefore ran along each bar to one or two
V4 vias, up one or two M5 straps for up to 5.4 um, and through a handful of
V5 vias into M6. The drop analysis' current file showed the bars between
two M5 straps carrying current from one strap to the other, most at the
height of the M6 straps. The corner SRAMs are 21.6 um tall, with one core
M6 strap of each net over them, so their lower part drained over up to
9.5 um of a 0.12 um M5 strap.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Grid over the memories
     - Global route
     - VDD
     - VSS
   * - Before (76336c1)
     - core grid only
     - 5 gcells one track over
     - 1.71%
     - 1.68%
   * - 1
     - M5 straps every 1.08 um over every memory, ending at its edge
     - 7 gcells one track over
     - 1.04%
     - 1.19%
   * - 2
     - attempt 1, and M6 straps every 5.4 um over every memory
     - 22 gcells over, stopped before detailed routing
     - not run
     - not run
   * - 3 (021df40)
     - attempt 1, and M6 straps every 5.4 um over the two corner SRAMs
     - 6 gcells one track over
     - 1.34%
     - 1.53%
   * - 4 (fb428bc)
     - attempt 1, and an extra M7 pair halfway between the regular pairs over each corner SRAM, full height
     - 6 gcells one track over
     - 0.84%
     - 0.81%

Attempt 1 taps every M4 bar seven times on a core memory and fifteen times
on a corner SRAM, and gives each M6 strap seven to fifteen V5 crossings per
memory. The core memories fell to 3.6 to 5.9 mV and the banks to about
2 mV. The corner SRAMs stayed at 7.1 to 8.3 mV, since their lower part
still drained through M5 to the single M6 strap above it.

Attempt 2 put M6 straps every 5.4 um over every memory. Their offset
follows each memory's origin, so over the flanks they stand at other
heights than the core's M6 straps, and the bank buses, which cross the
flanks on M6, lost tracks: global routing left 22 gcells over capacity at
the core memories' and banks' edges, against the flow's bound of 10, and
the flow stopped before detailed routing.

Attempt 3 kept attempt 1 and put M6 straps every 5.4 um over the two
corner SRAMs only, where no bus crosses, so that M5 would drain over at most
2.7 um. It made the north-east SRAM worse: 9.35 mV on VDD and 10.7 mV on
VSS. The memory grid's M6 straps replace the core's M6 straps over the
memory and end at its edge. The north-east SRAM (x 254.6 to 271.3 um) has
only one M7 strap of each net over it, the next one lying 2 um west of its
edge, so all of its current now rose through the four crossings of one M7
strap, where the core's M6 straps had spread it over every M7 strap to the
west. The current file shows 3.2 mA through a single V6 crossing of that
strap. The north-west SRAM, with two M7 straps of each net over it,
improved from 7.3 to 6.7 mV on VDD and from 8.3 to 7.6 mV on VSS, so the
shorter M5 drain helps where the M6 straps still reach two M7 straps.

The first version of attempt 1 let the memory grid reach over the 2 um
placement halo. There its M5 straps cut the vias of the row beside the delay
buffer (the grid generator's warning named that row), so every memory grid
ends at the memory edge.

Attempt 4 went back to the sign-off analysis' current file for attempt 1.
All of the north-east SRAM's VSS current, 4.5 mA, entered the single feed
point of the one VSS M7 strap over it (x = 263.36 um), 3.9 mA of it
through one V6 stack from the M6 strap at y = 207.87 um. The M6 straps
carried it sideways for up to 9 um to that stack. The corner SRAMs are
21.6 um tall and cross only one M8 feed row of each net, so a finer M6 or
M5 pitch cannot add feed points. More M7 straps over the memory can.

The core grid therefore gets one more M7 pair halfway between two regular
pairs wherever such a pair lies fully over a 128x64 memory: one over the
parse-graph SRAM (x = 9.6 um) and two over the edit-program SRAM (x = 258.0
and 268.8 um). A core grid has no partial stripes, so the pairs run the full
height and are supply pins like the others, which adds 30 feed points per
net. A macro grid with its own M7 straps was tried first in a scratch
analysis: its straps replace the core's over the memory and end at its
edge, so the memory's grid is an island that reaches the core only through
the top's M8, and the drop analysis stops on the unconnected shapes.

Before the flow was run, the change was judged by a scratch analysis with
the same solver, layer resistances, instance power and feed-point rule as
sign-off's, on attempt 1's routed database with its grid taken up and built
again with the extra pairs. On the unchanged grid it reproduced attempt 1
exactly (7.27 mV VDD, 8.34 mV VSS) and gave
5.88 mV (0.84%) and 5.65 mV (0.81%) with the extra pairs. The worst node is
then a core memory, not a corner SRAM.

The extra pairs take 1.2 um of M7 in the west corner column and 2.4 um in
the east one. Global routing left 6 gcells one track over (7 before), and
detailed routing ended with 0 violations. The placement reads the router's
capacity, so it moved, and the clock tree builder followed it with a larger
tree (2,919 cells against 1,757, about 60 ps more latency at SS). Setup at
SS in the flow's own extraction went from +15.7 to +33.4 ps and hold at FF
from +8.2 to +7.9 ps.

Result
------

Attempt 4 is the grid of commit fb428bc. Sign-off's ``power`` and ``ir``
checks in A0's release run (``signoff_release.rst``) give VDD 0.84%
(5.88 mV, at the core memory ``g_core[2].u_core.u_imem``) and VSS 0.81%
(5.65 mV, at the parse-graph SRAM), as the scratch analysis had given. The
corner SRAMs are at 4.5 to 5.7 mV. The locked 2% and the block's 1% share
both hold, and the drop-share rows have left ``signoff/pending``.

Per memory
----------

Drop on each memory's supply node before (build of 76336c1), with attempt 1
(the grid of a712690), with attempt 3 (021df40) and with attempt 4
(fb428bc, A0's release run), from ``scripts/drop_table.py`` on the four
runs. Power is per SRAM in the analysis.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Power (mW)
     - Before VDD (mV)
     - Before VSS (mV)
     - Attempt 1 VDD (mV)
     - Attempt 1 VSS (mV)
     - Attempt 3 VDD (mV)
     - Attempt 3 VSS (mV)
     - Attempt 4 VDD (mV)
     - Attempt 4 VSS (mV)
   * - ``g_core[0].u_core.u_dmem``
     - 3.36
     - 8.0
     - 8.3
     - 3.7
     - 4.4
     - 3.7
     - 4.4
     - 3.8
     - 4.4
   * - ``g_core[0].u_core.u_imem``
     - 3.36
     - 8.0
     - 8.2
     - 3.7
     - 4.5
     - 3.7
     - 4.5
     - 3.7
     - 4.5
   * - ``g_core[1].u_core.u_dmem``
     - 3.36
     - 7.7
     - 8.0
     - 3.8
     - 4.4
     - 3.8
     - 4.4
     - 3.8
     - 4.4
   * - ``g_core[1].u_core.u_imem``
     - 3.36
     - 8.0
     - 8.3
     - 3.6
     - 4.4
     - 3.6
     - 4.4
     - 3.6
     - 4.4
   * - ``g_core[2].u_core.u_dmem``
     - 3.36
     - 8.5
     - 8.6
     - 5.8
     - 5.1
     - 5.8
     - 5.1
     - 5.8
     - 5.1
   * - ``g_core[2].u_core.u_imem``
     - 3.36
     - 8.6
     - 8.5
     - 5.9
     - 5.2
     - 5.9
     - 5.2
     - 5.9
     - 5.2
   * - ``g_core[3].u_core.u_dmem``
     - 3.36
     - 8.2
     - 8.2
     - 5.8
     - 5.1
     - 5.8
     - 5.1
     - 5.8
     - 5.1
   * - ``g_core[3].u_core.u_imem``
     - 3.36
     - 8.5
     - 8.7
     - 5.7
     - 5.1
     - 5.7
     - 5.1
     - 5.7
     - 5.2
   * - ``u_delay_buffer.u_sram``
     - 3.38
     - 3.4
     - 3.8
     - 2.4
     - 2.9
     - 2.4
     - 2.9
     - 2.2
     - 2.6
   * - ``u_extractor.u_graph``
     - 3.36
     - 12.0
     - 9.7
     - 7.3
     - 8.3
     - 6.7
     - 7.6
     - 4.6
     - 5.7
   * - ``u_flow_table.g_bank[0].u_bank.u_sram``
     - 3.36
     - 3.3
     - 3.3
     - 1.6
     - 1.8
     - 1.6
     - 1.8
     - 1.6
     - 1.8
   * - ``u_flow_table.g_bank[1].u_bank.u_sram``
     - 3.36
     - 3.2
     - 3.3
     - 1.5
     - 1.8
     - 1.5
     - 1.8
     - 1.5
     - 1.8
   * - ``u_flow_table.g_bank[2].u_bank.u_sram``
     - 3.36
     - 3.4
     - 3.6
     - 1.9
     - 2.2
     - 1.9
     - 2.2
     - 1.9
     - 2.2
   * - ``u_flow_table.g_bank[3].u_bank.u_sram``
     - 3.36
     - 3.2
     - 3.5
     - 1.9
     - 2.2
     - 1.9
     - 2.2
     - 1.9
     - 2.2
   * - ``u_flow_table.g_bank[4].u_bank.u_sram``
     - 3.36
     - 3.5
     - 3.5
     - 1.8
     - 2.1
     - 1.8
     - 2.1
     - 1.8
     - 2.1
   * - ``u_flow_table.g_bank[5].u_bank.u_sram``
     - 3.36
     - 3.4
     - 3.5
     - 1.7
     - 2.1
     - 1.7
     - 2.1
     - 1.7
     - 2.1
   * - ``u_flow_table.g_bank[6].u_bank.u_sram``
     - 3.36
     - 3.5
     - 3.5
     - 1.7
     - 1.9
     - 1.7
     - 1.9
     - 1.7
     - 1.9
   * - ``u_flow_table.g_bank[7].u_bank.u_sram``
     - 3.36
     - 3.3
     - 3.4
     - 1.6
     - 1.8
     - 1.6
     - 1.8
     - 1.6
     - 1.8
   * - ``u_modifier.u_memory``
     - 3.36
     - 11.9
     - 11.8
     - 7.1
     - 8.3
     - 9.3
     - 10.7
     - 4.5
     - 5.3


Drop map
--------

.. image:: drop_map.png

VDD on the left and VSS on the right, attempt 4 (A0's release run), from
``scripts/drop_map.py``: the worst drop in each 1 um square of standard
cells, and each memory in the colour of its own node. The scale runs from no
drop (dark blue) to 7 mV (red), the block's share.

Not checked
-----------

Current density is not judged by sign-off and was not checked here. The
feed rows are the top's plan in ``doc/integration.rst``; a top with other
M8 rows must run the analysis again.
