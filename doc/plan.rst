Awning-HPE design plan
======================

The header processing engine takes one packet header at a time from the
dispatcher, extracts its fields into one of ``NUM_CORES`` small RV32I cores,
lets the core read and update per-flow state, and then edits the header and
sends it on, exactly 192 cycles after its first beat came in. Thirty-two
engines serve an 800 GbE SmartNIC. The engine is one hardened level, ``hpe``,
in ASAP7 at 1.2 GHz (833 ps). What is seen at the ports and registers is
specified in the interface specification; this note gives the structure,
the schedule behind it, the physical plan and the derivation of the main
sizes and margins.

Units
-----

Data moves from west to east: ingress, extractor, cores, modifier, egress.
The flow table sits in two pairs of macro columns on either side of the
cores.

.. list-table::
   :header-rows: 1

   * - Module
     - Function
     - Storage
   * - ``hpe_ingress``
     - AXI4-Stream receive on the slot grid, header length and flags, beat
       writes to the extractor window and the delay buffer
     - input registers
   * - ``hpe_slot_timer``
     - frame counter, slot starts, the fixed event offsets of every header in
       flight, drained status
     - eight age counters
   * - ``hpe_delay_buffer``
     - 16 header slots of four beats, read at a fixed slot position
     - 64x256 SRAM
   * - ``hpe_extractor``
     - parse-graph walk, one field of 1 to 32 bits per step, writes into a
       core's register file
     - two 1024-bit windows, 128x64 SRAM
   * - ``hpe_core`` (N)
     - RV32I pipeline, register file with a field write port, MMIO, squash at
       the deadline
     - 256x32 imem, 256x32 dmem
   * - ``hpe_flow_table``
     - N x 8 crossbar, eight bank nodes with per-entry locks and lock hand-off
     - eight 256x128 SRAMs
   * - ``hpe_modifier``
     - result buffer, edit windows, edit program, incremental IPv4 and L4
       checksums, egress registers
     - two 1024-bit windows, 128x64 SRAM
   * - ``hpe_ring_node``, ``hpe_ring_bridge``, ``hpe_config``
     - ring protocol on ring_clk, handshake crossing with reset hand-shake,
       configuration registers and memory access
     -
   * - wrappers
     - ``hpe_sram_*``, ``hpe_clock_gate``, ``hpe_sync``, ``hpe_reset_sync``
     -

Schedule
--------

The frame of 128 cycles holds N slots of ``floor`` or ``ceil(128/N)`` cycles,
so N consecutive slots always take exactly 128 cycles. A header starts only
on a slot's first cycle and goes to core ``k mod N``, so a core's next packet
arrives at least 128 cycles after its last one. Every event of a header is at
a fixed offset from its first beat (offset 0), the same for every N:

.. list-table::
   :header-rows: 1

   * - Offset
     - Event
     - Unit
   * - 0 to 7
     - acceptance window, up to four beats
     - ingress
   * - 2 to 9
     - beat writes to the window and the delay buffer
     - ingress
   * - 7 to 30
     - parse-graph fetches
     - extractor
   * - 9
     - header record (length, beats, flags, ``in_meta``)
     - ingress
   * - 10 to 33
     - extraction steps 0 to 23
     - extractor
   * - 12 to 35
     - fields leave the extractor
     - extractor
   * - 13 to 36
     - fields at the core's port, in the register file a cycle later
     - top, core
   * - 14
     - the core takes the packet (f)
     - core
   * - 38
     - program start
     - core
   * - 141
     - deadline f + 127: squash, lock release, results out
     - core
   * - 143
     - results in the modifier's result buffer
     - modifier
   * - 144 to 147
     - delay-buffer row reads
     - delay buffer
   * - 148 to 151
     - beats written into the edit window
     - modifier
   * - 149 to 172
     - edit-program fetches, executed 152 to 175
     - modifier
   * - 176 to 190
     - patches and checksums applied
     - modifier
   * - 192 to 195
     - output beats
     - modifier

Shared memories are free of conflicts by this schedule:

* Delay buffer: writes reach the macro at slot positions 3 to 10, and the
  reads at offset 144 fall at slot position 16 to 19 for every N (144 is
  128 + 16, and N slots take 128 cycles). The shortest slot (25 cycles at
  N = 5) leaves room for both.
* Parse graph and edit program: each header uses exactly 24 fetch cycles, and
  the next header is at least 25 cycles later.
* Extractor windows (two, by packet parity): a window is written at 2 to 9
  and read until 33, and the next header of the same parity comes at least
  50 cycles later.
* Result buffer (two entries) lives from 143 to about 190, and edit windows
  (two) from 148 to 195; the next header of the same parity is at least 50
  cycles later, so its results arrive at 193 or later and its beats at 198
  or later.
* Core register file: fields of header k are written from offset 14, and the
  previous packet of that core was squashed at its deadline, at most at
  offset 13 of header k.

Throughput is one header per slot: 32 cycles at N = 4, or 37.5 Mpps, and
32 engines give 1.2 Gpps, above the 1.19 Gpps of 800 GbE at 64-byte frames
with preamble and gap.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Count
     - Size (um)
   * - delay buffer
     - fakeram7_64x256
     - 1
     - 33.25 x 46.80
   * - parse graph, edit program
     - fakeram7_128x64
     - 2
     - 16.72 x 21.60
   * - imem, dmem
     - fakeram7_256x32
     - 2N
     - 8.36 x 42.00
   * - flow-table banks
     - fakeram_256x128
     - 8
     - 16.72 x 84.00

That is 11 + 2N macros, 19 at N = 4, with 16,324 um2 of macro area. Each
macro has one port and only a typical timing view (218 ps clock to data,
50 ps setup and hold), so timing derates it by 10%. Every macro input comes
from a flip-flop in its wrapper and every output is captured in one, so a
request in cycle t gives data in cycle t+3. The ring reads and writes memory
contents only while the engine is stopped and drained. The simulation models
of the 64x256 and 128x64 macros are the project's own (``macros/``).

Clocks, resets and modes
------------------------

* ``clk`` (833 ps) drives everything but the ring node. ``ring_clk`` (10 ns)
  is asynchronous to it. The only crossing is the ring bridge: a four-phase
  handshake through two-flop synchronizers with the payload held stable,
  plus a reset request held in each domain until the other acknowledges it.
* ``rst_n`` clears the three flops of its synchronizer directly, so the
  engine's reset rises at once and a pulse between two edges is still seen.
  It falls at the third edge after ``rst_n`` rises, and every unit takes it
  as a synchronous reset without a register of its own, so all units enter
  and leave reset together. ``ring_rst_n`` is sampled by a two-flop
  synchronizer and one more flop. ASAP7 has no scan flop with an
  asynchronous reset: the three flops with a clear are the only flops
  outside the scan chains. Only control state is reset.
* Modes: ``func``, and ``shift`` with ``scan_en`` = 1 and both clocks at
  10 ns. Eight chains: chain 7 holds the ring_clk flops, chains 0 to 6 the
  clk flops, so no chain mixes clocks and no lockup latch is needed. No chain
  ends on a synchronizer's first stage.
* Clock gates: ``hpe_clock_gate`` instances on the extractor and modifier
  windows and on each idle core's pipeline, plus gates inferred by synthesis
  on register enables. The registers of one enable share a gate, up to 16
  of them, because a gate's clock pin (2.27 fF) loads the free-running tree
  as much as four and a half register pins. Their test enable is
  ``scan_en``.
* Clock tree: ``clk`` enters at the south centre, and one tree from the
  port reaches 1,303 clock gates and 3,853 registers that no gate drives,
  balanced against the trees below the gates (the windows and the cores'
  pipelines hold 256 to 523 registers each). Its leaves aim at a 70 ps
  slew and drive up to 64 sinks, and every clock net aims at 80 ps at SS,
  so that the upper nets keep B0's 100 ps limit. The free-running part has
  about 350 buffers. Gates with a second clock pin (ICG*DC, 6.2 fF) are not
  used after the tree. Each memory hangs on its own buffer from the tree
  net within 50 um whose arrival is nearest 120 ps ahead of its first input
  flop.
* Scan order: the chains are stitched by place after the first placement,
  then each chain is ordered again by leaf net once the tree exists, so
  that consecutive flops mostly share a leaf net and their stitch needs no
  hold buffer. The first and last flop of each chain keep their places.

Floorplan
---------

The outline is a 1.3:1 rectangle, longer east to west, sized so that
standard cells, taps and macros fill 60% of the core. The RTL was frozen at
commit 0492fa8, and the outline stays as it was then fixed through release
1.3's repair of the RTL (commit 04aed6e). Its netlist, with every flop
counted as the scan flop that
replaces it, has 16,941 um2 of standard cells and 16,323 um2 of macros.
With the taps, 60% gives a core of 269.136 by 207.36 um (55,808 um2), in
whole sites and in whole steps of both the row height and the memories' M4
pin pitch. With a margin of 2.16 um the die is 273.456 by 211.68 um
(57,885 um2). The floorplan script still computes the outline from the
netlist and reports it beside the frozen one.

* West region: ingress registers at the west pins, extractor windows and
  shifter, the parse-graph SRAM, and the delay buffer in the south-west
  corner with its pins facing east.
* Flanks, one each side of the centre. Each holds a flow-table pair (two
  columns of two stacked banks, flush with the north edge) and, in front of
  its inner column, a column of core memories: the first half of the cores
  on the west flank and the rest on the east, each core's imem above its
  dmem. The outer bank column faces a channel of 10 um between the bank
  columns, which holds only wires. The inner bank column faces a gap of
  4 um behind the core memories, where its pins rise to M6. The core
  memories face the centre. Stacked memories stand 0.96 um apart (20 M4
  tracks), so that a pin at a memory's end keeps its spacing to the next
  memory. Below the flanks a strip runs along the south edge: the core
  height less 168.96 um under the banks (38.4 um) and less 170.88 um under
  the core memories (36.5 um). Macros
  stay in R0 or MY so that their M4 pins stay on a vertical edge.
* Centre: free of macros. The bank nodes lie along both edges, next to the
  core memories' pins, and the cores between them. A soft keep-out of 4 um
  in front of the core memories leaves their pin edge to the pins and to the
  bank buses that come down from M6.
* East region: result buffer, modifier, edit-program SRAM and egress
  registers at the east pins.
* South strip: ring node and bridge near the ring pins, the clock entry, scan
  ports and the header read path's wire stages.
* Power: M1 and M2 rails, M5 straps every 5.4 um, M6 and M7 straps every
  10.8 um, the M7 straps being the block's supply pins under the top's M8
  grid. Over every memory the M5 straps stand every 1.08 um, so that each
  M4 supply bar of the memory is tapped several times. Three more M7 pairs
  stand halfway between the regular ones over the two north-corner
  memories, which cross only one M8 feed row of each net, so that their
  current reaches more than one feed point. Signals use M2 to M7.

Over the flanks M1 to M4 are blocked by the macros, so M6 is the only
horizontal layer there. Each bank's 269 wires and each core memory's wires
cross on M6 at their own height, next to the traffic between the west and
east regions and the centre. Global routing keeps 90% of M6 for this, and
75% of the other layers.

An earlier floorplan put the core memories back to back in the middle of the
centre. That wall left only M6 for every wire between the two halves of the
centre, and global routing overflowed by 16,532 tracks over it (DR-17).

Size
----

The plan started from an estimate of about 80,000 cells at ``NUM_CORES`` =
4. The frozen RTL synthesizes to 89,892 cells (14,679 um2), and the routed
first revision of release 1.1 holds 123,441 (19,692 um2), taps and fill
apart. Release 1.3's repaired RTL synthesizes to 89,419 cells (14,644 um2)
and its routed first revision holds 123,654 (19,789 um2), spares included
(build of commit 11f7904). The table is ``make cell-classes`` on the build
of commit 813149a;
release 1.0 (fb428bc) is given beside it. Release 1.0 synthesized to
91,281 cells, with a clock gate for about every seven registers of an
enable (2,469 gates).

.. list-table::
   :header-rows: 1

   * - Class
     - Synthesis
     - Layout, 1.1
     - Layout, 1.1 (um2)
     - Layout, 1.0
   * - Flops (scan flops in layout)
     - 26,867
     - 26,867
     - 9,831
     - 26,867
   * - Clock gates
     - 1,303
     - 1,303
     - 372
     - 2,469
   * - Other synthesized logic
     - 61,713
     - 59,887
     - 6,453
     - 59,851
   * - Buffers of timing-driven placement
     -
     - 23,309
     - 1,852
     - 26,816
   * - Hold buffers
     -
     - 6,534
     - 513
     - 13,010
   * - Clock tree
     -
     - 2,534
     - 359
     - 2,919
   * - Slew, capacitance and fanout repair after placement
     -
     - 2,141
     - 223
     - 1,279
   * - Port buffers
     -
     - 862
     - 88
     - 863
   * - Tie cells
     - 9
     - 4
     - 0.2
     - 4

The scan swap adds about 2,000 um2 to the same flops (SDFHx1 against
DFFHQNx1). The largest added class is the buffers that global placement
inserts in its timing-driven mode, where it repairs slew, load capacitance
and fanout on its estimated wires and keeps the buffers. They serve the
transition limit and the review's 100 ps repair target (DR-09). A
placement without those repairs and one repair after it needed about
10,000 fewer buffers, but routed with 27 gcells over capacity and a later
clock, so it was not taken (``runs/clock_tree.rst``). Hold buffers are the
second class: 6,534, or 2.6% of cell area, with hold repaired to a 10 ps
margin over the 5 ps uncertainty in the tree stage and to 13 ps on global
routes (DR-09). The plan's figure of about 80,000 cells is replaced by
about 90,000 synthesized and 123,000 placed cells at ``NUM_CORES`` = 4.

Spare cells
-----------

From release 1.2 the first revision carries spare cells, so that a change
of function found after tape-out can be made in metal and vias, without new
base layers for the 32 engines of the chip. They serve any change, not one
that is known.

The spares stand in 76 groups on a grid of 22 um over the core. A grid point
that falls on a memory, its halo or a channel moves to the nearest point
with 4 um of row on either side, or is dropped when none lies within half a
pitch. Every standard cell then has a whole group within 25 um
(``make spare-reach`` measures the farthest). Each group holds:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Reason
   * - ``NAND2x1``, ``NOR2x1``
     - 4 each
     - Any function, and the AND and OR terms of a decode
   * - ``AO21x1``
     - 4
     - The netlist's most common complex form (AND-OR and AND-OR-AND),
       and a 2:1 select or a held enable in two cells
   * - ``OA21x2``
     - 3
     - The OR-AND form; an AND gate with one OR input left tied low
   * - ``INVx2``
     - 3
     - Polarity, since the flops give only ``QN``
   * - ``XOR2x1``
     - 1
     - Compare and parity terms
   * - ``BUFx2``, ``BUFx4``
     - 2 and 1
     - Hold delay, and drive for a long connection
   * - ``SDFHx1``
     - 2
     - A state bit, already on the clock tree and a scan chain
   * - ``TIELOx1``
     - 1
     - Holds every input of the group low

Gates are RVT, as most of the netlist's gates are, and the flops are the
LVT scan flops of the rest of the design. A group is 24 spares and its tie,
1,900 cells and 207 um2 in all, 1.5% of the placed cells. The mix follows
the netlist's own gates: two-level AND-OR logic and inverters make up most
of it, and a change of a few tens of gates needs four of each of the common
kinds near one place.

Every input of a group is tied low through its tie cell and every output is
open. The gates are placed after global placement, legalized with the rest
and then fixed, and no later step moves, resizes, removes or uses them. The
scan stage's clean-up of idle buffers skips them, and repair is kept off
them and off their tie nets. The flops take the clock port and a place in
the nearest chain when they are made, so the tree builder hangs them on the
tree and the chains pass through them, and a change that uses one moves
neither. Each stage reports the spares by kind and stops when one has
changed. The tie net is named apart from its tie cell (``spare_N_low`` for
``spare_N_tie``): sign-off's timing took the nodes of a net that shares an
instance's name for that instance's pins, and counted the net as not
extracted.

Timing budget
-------------

Usable logic per cycle at SS is about 833 - 25 (setup uncertainty) - 48
(5% derate) - 100 (LVT scan flop clock to output and setup) = 660 ps. The
known long paths and their answers in the RTL:

* Extractor offset loop: base, 1024-bit shifter (byte first, then bit),
  length value, ``base + (value[7:0] << shift) + add``, in one cycle. A type
  entry's rule compare and the next fetch address share that cycle.
* Crossbar: a register at each end of every wire that crosses a macro
  column.
* Header paths: a register stage in the centre of the delay-buffer read path
  and one on the field path from the west region to the cores. The
  extractor aligns and masks a field in the cycle after its step, so only
  the byte selection and the length step are in the offset loop.
* Core: branch resolution into the imem address.

Setup closes at SS with 5% OCV and 25 ps uncertainty, hold at SS and FF with
5 ps (A0) or 10 ps (B0). SLVT is held under 35% of cells, with flops and
clock buffers in LVT.

Sizing parameter
----------------

``NUM_CORES`` (2 to 5) sets the crossbar width, the slot lengths and the
macro count. It is set once, after the first synthesis, to the value whose
cell count comes nearest 80,000. That gave 4, at 91,281 cells.
