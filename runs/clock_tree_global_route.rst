Clock tree and global route at full size
========================================

The placed block from a clean synthesis of the RTL between commits 1d63f06
and 64c5cdd, with the ring-node fix in progress (90,704 cells,
19 memories, 64% utilization) was taken through the new clock-tree stage
(``flow/cts.tcl``) and the first part of the routing stage
(``flow/route.tcl``). The clock tree meets setup at SS and holds the 10 ps
hold margin of DR-09 at both corners. Global routing overflows over the
cores' memories in the centre, so the routing stage stopped before detailed
routing, as it is meant to.

Timing through the memories' pins rests on their one typical view with a
10% derate, so slack on those paths is an estimate.

Clock tree
----------

Both clocks enter at the south centre. The tree is built with LVT buffers,
clock wires are priced on M5, and the skew is bounded at 30 ps, the window
that sign-off gives registers on port paths. The memories' clock pins are
taken off before the tree and hung on it afterwards, each with a buffer of
its own. The constraints are then read again with ``clock_tree_built`` set,
and repair aims at 100 ps of slew and 10 ps of hold slack, while the
constraints keep 150 ps and 5 ps.

In the first run each memory was joined to the nearest leaf net. Its 25 fF
clock pin and up to 31 um of wire made it the latest sink of the tree, up to
60 ps behind its own input flops::

    165.48         network latency u_flow_table.g_bank[1].u_bank.u_sram.rdata[116]$_DFFE_PP_/CLK
            412.38 network latency u_flow_table.g_bank[0].u_bank.u_sram.u_macro/clk
    [INFO RSZ-0032] Inserted 13886 hold buffers.

Of the 1,869 memory inputs, 1,447 were under 10 ps of hold before repair.
The tree itself was sound (skew 37.8 ps), but the timer put the memories'
inputs at -58.6 ps.

The fix clocks each memory ahead of its input flops. For each memory we take
the flops that drive its inputs and the earliest clock arrival among them at
SS. The memory's own buffer is then fed from the tree net, driven within
50 um of the memory's clock pin, whose arrival lies nearest 120 ps ahead of
that flop. A memory clocked early keeps ample hold at its outputs (its clock
to output is 196 ps at the early derate) and loses no setup, since its
paths have several hundred picoseconds of slack. We tried four ways on the
same placement. Memory inputs are counted before repair, and hold buffers
are those of a trial or, in the last row, of the flow itself:

.. list-table::
   :header-rows: 1

   * - Memory clock taken from
     - Skew bound
     - Memory inputs under 10 ps
     - Hold buffers
   * - Nearest leaf net
     - none
     - 1,447
     - 13,886
   * - Common tree net of the input flops
     - none
     - 46
     - 15,036
   * - Common tree net of the input flops
     - 30 ps
     - 63
     - 11,708
   * - Tree net 90 ps ahead, within 30 um
     - 30 ps
     - 680
     - 9,394
   * - Tree net 120 ps ahead, within 50 um
     - 30 ps
     - 107
     - 8,423

The common net of the input flops cleared the memories but lay high in the
tree for the cores and the flow-table banks, and the long branches to the
memories slowed half of the tree by about 70 ps. The rest of the hold
buffers are at scan inputs (6,179 endpoints under 10 ps at FF before repair)
and register to register paths (726), which need the full 10 ps margin
against 28 to 42 ps of spread between flops.

.. list-table::
   :header-rows: 1

   * - Clock
     - Tree latency (ps)
     - Tree skew (ps)
     - Flops at SS, late (ps)
     - Flops at FF, early (ps)
   * - ``clk``
     - 378 to 402
     - 23.9
     - 397 to 439
     - 201 to 229
   * - ``ring_clk``
     - 109 to 117
     - 8.3
     - 114 to 123
     - 54 to 59

After the tree, setup slack is +33.0 ps at SS (TNS 0) and hold slack is
+9.9 ps at FF and +20.6 ps at SS, on placement estimates. No pin breaks the
150 ps limit. Nine nets are over 100 ps at SS and none at FF, and 66 hold
endpoints are under 10 ps at FF and none at SS, read in a fresh session.

Global route
------------

Global routing on M2 to M7, with the platform's capacity cut of 0.25, ends
with overflow over the cores' memories::

    [INFO GRT-9010] 9520 gcell edges exceed the adjusted capacity by 16532 tracks; all have free tracks.
    [WARNING GRT-9012] 10% of the die asks for more than detailed routing can fill, up to 137% near (135.7, 141.4) um.
    route: 8661 congested gcells, 0 over the west flow-table pair, 1 over the east pair
    route: setup slack -100.8 ps on global routes

.. image:: congestion.png

Almost all of the 8,661 congested gcells are horizontal, in a band from
x = 130 to 160 um. The eight core memories stand back to back there, 16.7 um
wide from y = 41.5 um to the top of the core, and they block M1 to M4, so that
M6 is the only horizontal layer over them. 2,625 nets cross this wall. Many
need not: the placer put 2,468 of core 2's 2,607 registers west of the wall,
while its memories face east, and the wrapper and slot registers of the
west flow-table banks east of it, some at x = 240 um beside the modifier.
383 nets join a west bank's pins to cells east of the wall.

.. image:: spread.png

The picture shows core 2's cells in green and bank 0's in magenta. Global
routing of the placed database, before the tree, already leaves 9,339 edges
over by 14,496 tracks, so the tree and its repairs add to the overflow but do
not cause it. The flow-table pairs themselves carry one congested gcell,
which answers DR-10.

Two trials at global route did not help. A capacity cut of 0.10 on M4 to M7
left 1,311 congested gcells and setup at -129 ps. Placement regions for each
side's cores and banks, given to the placer in a trial copy of the placement
stage, kept every other cell out of them and left setup at -2,405 ps, so a
fix needs all of a core's logic, not just its registers, assigned to its
side. The cause lies in the floorplan and placement stages, and the fix
belongs there.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Tree, first run
     - Tree
     - Global route
   * - Setup WNS at SS (ps)
     - +23.7
     - +5.2
     - +33.0
     - -100.8
   * - Setup TNS (ns)
     - 0.0
     - 0.0
     - 0.0
     - -1.80
   * - Hold at FF (ps)
     - -12.6
     - +9.9
     - +9.9
     - -19.6
   * - Hold buffers added
     - 
     - 14,096
     - 8,423
     - 5,588
   * - Utilization
     - 64%
     - 67%
     - 66%
     - 68%
   * - Congested gcells
     - 
     - 
     - 
     - 8,661

Placement took 84 s, the tree 76 s and the routing stage 91 s up to its
decision, on 8 threads.

Not run and unchecked
---------------------

* Detailed routing, fill, extraction and the DR-09 counts on a routed
  database. The end of the routing stage was run once, in a scratch copy,
  after a single iteration of detailed routing (15,088 violations left), to
  check its commands; its figures are not results.
* Timing with extracted parasitics, sign-off, and the equivalence of the
  netlist after the tree.
* The skew bound is an option of the router that OpenROAD lacks, so it is
  kept in the tool layer.
