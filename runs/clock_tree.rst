Clock tree, hold and buffer recovery (release 1.1)
==================================================

Release 1.0 met timing, but its clock network and repair buffers were far
larger than a block placed 32 times on the chip should carry. Release 1.1
keeps the RTL (0492fa8), the outline, the pins, the floorplan and the power
grid of 1.0, and changes the clock gates that synthesis infers, the clock
tree stage, the scan order and hold repair. Its targets, on the routed A0:

- latest ``clk`` arrival at a register at SS at most 330 ps (project's clock
  report), port registers within their 30 ps window
- clock network at most 8.0 mW, block at most 107.5 mW at the workload
  (sign-off's ``clock_power_mw`` and ``power_mw``)
- at most 7,000 hold buffers in A0, with the 10 ps repair margin
- at most 120,000 placed standard cells, taps and fill apart

Release 1.0 as built
--------------------

The tree of 1.0 had nine or ten levels. The builder placed its upper levels
as an H-tree from the die centre, so a path to a register near the south
clock pin went north to the centre and came back, and every branch was
padded with delay buffers up to the deepest gated branch (the modifier's
and extractor's window gates and the cores' pipeline gates, 256 to 523
registers each). Its leaves aimed at a 37.5 ps slew, so most drove four to
seven sinks. Sign-off's power table of the 1.0 release run, split by the
activity at each buffer's input, shows where the clock power goes:

.. list-table::
   :header-rows: 1

   * - Part (release 1.0, TT, workload)
     - Cells
     - Power
   * - Tree buffers on the free-running clock
     - 978 (125 BUFx12, 489 BUFx8, 364 BUFx4)
     - 9.97 mW
   * - Tree buffers behind clock gates
     - 1,941
     - 0.11 mW
   * - Clock gates
     - 2,469
     - 0.98 mW
   * - Registers behind no gate
     - 3,853
     - 5.84 mW
   * - Other registers
     - 23,014
     - 0.40 mW

Gated branches cost almost nothing, because the gates are mostly shut.
The free-running tree drives 2,469 gate clock pins of 2.27 fF and 3,853
register clock pins of 0.49 fF, 7.5 pF in all, which is 4.4 mW at TT
before any wire or buffer. 3,704 of the registers behind no gate are plain
pipeline registers without an enable (1,784 in the bank nodes, 560 in the
crossbar), which the RTL gives no gate.

Hold: the tree stage found 7,458 ends under the 10 ps margin at FF, 6,179
of them scan inputs, and added 9,499 buffers. The chains had been stitched
by place before the tree existed, so neighbours in a chain often hung on
different leaf nets 28 to 42 ps apart. The route stage's repair then added
more, and also padded ends that already met the margin.

Attempts
--------

Each idea was judged at the tree stage (placement parasitics, latency as
the builder's own CTS-0901 line and as the midpoint of early and late
arrival at the registers, clock power from the workload's activity on the
placement parasitics) and the adopted ones at global and detailed route.
Attempts A, B and the settings study of C were run with scratch scripts on
the placed database of release 1.0, which are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Latency at the tree (CTS-0901)
     - Tree cells
     - Clock network (est.)
     - Result
   * - 1.0 settings, for reference
     - 401 to 424 ps
     - 2,900
     - 11.0 mW
     - as released
   * - A: own trunk (root at the pin, a centre buffer, 16 taps at the
       centres of sink groups of equal count), the builder below each tap
       and each gate
     - registers 233 to 468 ps
     - 4,531
     - not run
     - rejected: the builder makes each listed net a tree of its own (1,001
       trees), so gated branches are not balanced against the rest
   * - B: trees below the gates first, then the tree from the port over them
     - 385 to 449 ps, skew 64 ps
     - 4,855
     - not run
     - rejected: 3,600 large buffers below the gates, and no earlier clock
   * - C: the builder from the port, with leaves planned at 70 ps and up to
       64 sinks, a 30 ps skew bound, double-clock gates barred
     - 330 to 357 ps
     - 2,158
     - 9.7 mW
     - adopted
   * - C with 48 sinks and a 45 ps skew bound
     - 341 to 384 ps in the flow, 307 to 349 ps in the scratch run
     - 1,370 (scratch run)
     - 9.0 mW (scratch run)
     - not taken: later in the flow, and the port registers need the
       30 ps window
   * - C at 48 sinks and 45 ps, with clock gates copied by the builder
     - 346 to 380 ps
     - 765
     - 12.1 mW
     - rejected: every copy adds a gate clock pin to the free-running tree
   * - C at 48 sinks and 45 ps, with clock gates moved to the centre of
       their registers
     - 312 to 349 ps
     - 1,384
     - 8.3 mW
     - not taken: the same move at 64 sinks and 30 ps gave 395 to 426 ps,
       and twice the data hold ends under the margin
   * - D: C with a BUFx24 root and BUFx16f allowed in the tree
     - 310 to 345 ps
     - not counted
     - not run
     - rejected: after routing, setup -3.3 ps at SS and hold +1.4 ps at FF

Leaves at 70 ps drive up to 64 sinks, which roughly halves the free-running
tree (532 cells against 978) and removes a level. A slower slew at the
registers costs little: register power rose from 6.24 to 6.31 mW. The
double-clock gates (ICG*DC) that repair used to pick have 6.2 fF of clock
pin against 2.3 fF, so they are barred after the tree.

The builder's result moves by tens of picoseconds with small changes of its
inputs (the same settings gave 325 to 359 ps on one run and 395 to 426 ps
after the gates were moved), so we took no setting on a single run's gain
unless it also had a reason that holds in general.

Scan order and hold
-------------------

After the tree is built and the memories hang on it, ``scan_order_by_leaf``
in ``flow/scan.tcl`` puts each chain's flops in order of their leaf nets:
the flops of one leaf net follow each other, nearest first, and the next
leaf net is the nearest one whose clock comes no later than the last, at a
cost of 1 um per ps of later clock. The first and last flop of each chain
keep their places, so the ports and the chain ends stay. After the tree
stage 21,431 stitches join two flops of one leaf net directly, each with
at least 10 ps of hold slack at FF.

Hold repair in both stages now keeps nothing in hand at ends that already
meet the margin. Without the padding the route stage added 251 buffers
instead of 2,646, but detailed routing then took up to 9 ps from ends that
met 10 ps on global routes (hold +1.0 ps at FF after routing). The route
stage therefore aims at 15 ps on global routes.

.. list-table::
   :header-rows: 1

   * - Hold ends under 10 ps at FF before repair, tree stage
     - Scan inputs
     - Data inputs
     - Memory inputs
     - All
   * - Release 1.0
     - 6,179
     - 1,279 (data and memory)
     -
     - 7,458
   * - Release 1.1
     - 1,886
     - 1,280
     - 617
     - 3,783

.. list-table::
   :header-rows: 1

   * - Hold buffers
     - Added at placement
     - Added in the tree stage
     - Added in the route stage
     - In the routed build
   * - Release 1.0
     - 146
     - 9,575
     - 3,291
     - 13,010
   * - 1.1 with padding (commit 9ed56bb)
     - 146
     - 5,850
     - 2,671
     - 8,665
   * - Release 1.1
     - 146
     - 5,147
     - 1,702
     - 6,993

A few buffers of each build are taken out again by later repairs, and in
1.1 those that fed scan inputs alone go with the new stitches.

The memories hang on the tree net whose arrival is nearest 120 ps ahead of
their first input flop, within 50 um. With the larger leaf nets fewer nets
lie that near, and two banks end after their first input flop (bank 4 by
30 ps, bank 0 by 14 ps), so their inputs take more hold buffers. A reach of
80 um gave every memory a lead of 85 to 135 ps at the tree and 6,418 hold
buffers added in the tree and route stages, but 14 congested gcells at
global route, so it was not taken.

Placed cells
------------

Of the 134,078 cells of release 1.0, 26,816 were buffers that the placer's
own repairs made while cells still spread. Two placements tried to cut them
(both rejected):

- The placer without its repairs, with one repair after placement: 109,180
  placed standard cells (was 119,518) and setup +27.6 ps at placement; with
  the tree and hold repair of 1.1, 121,046 cells routed, but the latest
  register clock at 393 ps, and 27 to 32 gcells up to two tracks over at
  global route.
- The placer's late repair pass alone: 118,169 placed standard cells, 1,349
  fewer than 1.0, not worth a new placement.

First 1.1 build
---------------

Commit 08c1793 (the design that f0653fb's sign-off run recorded), ``make
route`` and the project's clock report on the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (fb428bc)
     - Release 1.1 (08c1793)
     - Target
   * - Latest ``clk`` arrival at a register, SS
     - 428 ps
     - 352 ps
     - 330 ps
   * - ``clk`` at registers, SS
     - 370 to 428 ps
     - 315 to 352 ps
     -
   * - ``clk`` at port registers, SS (window)
     - 377 to 400 ps (23.0 ps)
     - 321 to 337 ps (16.2 ps)
     - 30 ps
   * - ``clk`` at registers, FF
     - 220 to 252 ps
     - 188 to 216 ps
     -
   * - ``clk`` at port registers, FF (window)
     - 221 to 240 ps (18.5 ps)
     - 193 to 203 ps (10.0 ps)
     - 30 ps
   * - ``clk`` at memories, SS
     - 307 to 372 ps
     - 240 to 351 ps
     -
   * - Tree cells
     - 2,919 (478 BUFx12, 936 BUFx8, 1,505 BUFx4)
     - 2,158 (432 BUFx12, 750 BUFx8, 976 BUFx4)
     -
   * - Tree cells on the free-running clock
     - 978
     - 532 (102 BUFx12, 363 BUFx8, 67 BUFx4)
     -
   * - Hold buffers
     - 13,010
     - 6,993
     - 7,000
   * - Placed standard cells (taps and fill apart)
     - 134,078
     - 126,570
     - 120,000
   * - Setup WNS at SS, flow extraction
     - +33.4 ps
     - +26.2 ps
     -
   * - Hold WNS at FF, flow extraction
     - +7.9 ps
     - +7.5 ps
     -

Placed cells by class in that build: 26,867 scan flops, 2,469
clock gates, 59,700 other logic cells, 2,158 tree cells, 6,993 hold buffers,
1,479 slew and load repair buffers, 26,038 buffers of the placer's repairs
and 862 port buffers.

Clock gates by enable
---------------------

The sign-off run of the first 1.1 build (f0653fb) left the clock network at
9.40 mW against 8.0. Its power table put 4.4 mW into the pins that the
free-running tree drives, and 5.6 pF of those 7.5 pF were the clock pins of
2,469 clock gates at 2.27 fF each. Synthesis had given them to only 763
enables. Left to the gate's drive, it split each enable into gates of about
seven registers (1,068 gates of seven, 696 of four, 443 of six), so a
register bank of 32 bits took five gate clock pins on the free-running tree.
A gate pin costs as much as four and a half register pins, while the
registers behind one enable switch together whether they share a gate or
not.

Synthesis now gives the registers of one enable a shared gate up to a limit
(``set_clock_gating -max_bits`` in ``tools/synth.tcl``), and the tree
builder buffers behind each gate as its load needs. The limit was chosen at
the tree and at global route from the same RTL, in scratch builds that are
not kept in the repository (7 or 8 threads, 1.1's tree settings unless
named). The free-running tree's power is the timer's at TT on the routed
extraction, with the clock's own activity; it equals sign-off's figure for
those cells within 1% on the first 1.1 build (8.38 against 8.28 mW).

.. list-table::
   :header-rows: 1

   * - Build
     - Gates
     - Free-running tree
     - Port registers, SS
     - Latest register, SS
     - Result
   * - First 1.1 build, no limit
     - 2,469
     - 531 cells, 8.38 mW
     - 16.2 ps
     - 352 ps
     - as recorded
   * - Limit 64
     - 833
     - 443 cells, 5.30 mW at the tree
     - not routed
     - not routed
     - rejected: 9,176 hold ends under 10 ps before repair (scan 7,310)
       and 13,700 hold buffers at the tree; 9 congested gcells
   * - Limit 32
     - 978
     - 237 cells, 4.92 mW
     - 31.7 ps
     - 412 ps
     - rejected: port registers over their 30 ps window, gate clock pins
       at 108 ps at SS
   * - Limit 24
     - 1,088
     - 463 cells, 5.80 mW at the tree
     - not routed
     - not routed
     - rejected: 81 congested gcells, two tracks over
   * - Limit 16
     - 1,303
     - 370 cells, 5.73 mW at the tree
     - not routed
     - not routed
     - 13 congested gcells, one track over; taken on with the clock-net
       slew below

The port registers' window and the clock nets' slew were then worked on
with the larger gates:

- Tree cells at most 60 um apart (``-distance_between_buffers``): the
  builder moved its root buffer 76 um from the clock pin, whose wire then
  read 104 ps at SS. On 1.1's netlist the latest register came at 421 ps
  and the port registers 34.9 ps apart. Rejected.
- Clock nets buffered past 60 um (``repair_clock_nets -max_wire_length``)
  after the tree: 82 buffers on 45 nets unbalanced the tree, and hold
  repair added 9,369 buffers with setup at -4.8 ps. Rejected.
- A slew target on every clock net (``set_max_transition -clock_path``)
  with the limit of 32: at 60, 70 and 80 ps the port registers came 30.6,
  40.2 and 33.8 ps apart. The upper nets stayed under 67 ps at SS, where the
  first 1.1 build had a leaf buffer's input at 87.5 ps in the flow and
  101.1 ps at sign-off.
- A tighter skew bound for the builder (20 and 15 ps, with the limit of 32
  and 80 ps): 20 gave the same tree, 15 gave 13 congested gcells.
- A buffer for each leaf net's early port registers, at the tree and again
  on global routes: the estimates do not rank the registers as the routed
  extraction does. The placement estimate put the port registers 19 ps
  apart and global routing 44 ps, where routing gave 34, and each round of
  buffers moved the latest register further out. Rejected.

The limit of 16 with the 80 ps slew target on every clock net met the
window (20.9 ps) and routed with 6 congested gcells. Its route stage added
2,331 hold buffers on global routes at the 15 ps margin, 7,383 in all. Scan
orders that weigh a later leaf net at 2 and 4 um per ps gave 7,436 and
7,315. The route stage's margin on global routes was then lowered to 13 ps:
6,534 hold buffers, with hold at FF after routing +5.5 ps in the flow
(+7.8 ps at 15 ps, +5.0 ps at 12 ps). The tree stage keeps its 10 ps
margin.

Release 1.1 as built
--------------------

Commit 813149a, ``make route``, the project's clock report and ``make
cell-classes`` on the flow's extraction. Tree cells on the free-running
clock are counted here by the tree's structure, from the clock port to the
first gate; the power table below counts them by activity.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (fb428bc)
     - First 1.1 build (08c1793)
     - Release 1.1 (813149a)
     - Target
   * - Latest ``clk`` arrival at a register, SS
     - 428 ps
     - 352 ps
     - 375 ps
     - 330 ps
   * - ``clk`` at registers, SS
     - 370 to 428 ps
     - 315 to 352 ps
     - 320 to 375 ps
     -
   * - ``clk`` at port registers, SS (window)
     - 377 to 400 ps (23.0 ps)
     - 321 to 337 ps (16.2 ps)
     - 331 to 352 ps (21.2 ps)
     - 30 ps
   * - ``clk`` at registers, FF
     - 220 to 252 ps
     - 188 to 216 ps
     - 185 to 222 ps
     -
   * - ``clk`` at port registers, FF (window)
     - 221 to 240 ps (18.5 ps)
     - 193 to 203 ps (10.0 ps)
     - 192 to 212 ps (20.3 ps)
     - 30 ps
   * - ``clk`` at memories, SS
     - 307 to 372 ps
     - 240 to 351 ps
     - 260 to 361 ps
     -
   * - Clock gates
     - 2,469
     - 2,469
     - 1,303
     -
   * - Tree cells
     - 2,919 (478 BUFx12, 936 BUFx8, 1,505 BUFx4)
     - 2,158 (432 BUFx12, 750 BUFx8, 976 BUFx4)
     - 2,534 (580 BUFx12, 339 BUFx8, 1,615 BUFx4)
     -
   * - Tree cells on the free-running clock
     - 978
     - 532 (102 BUFx12, 363 BUFx8, 67 BUFx4)
     - 350 (98 BUFx12, 132 BUFx8, 120 BUFx4)
     -
   * - Hold buffers
     - 13,010
     - 6,993
     - 6,534
     - 7,000
   * - Placed standard cells (taps and fill apart)
     - 134,078
     - 126,570
     - 123,441
     - 120,000
   * - Setup WNS at SS, flow extraction
     - +33.4 ps
     - +26.2 ps
     - +11.8 ps
     -
   * - Hold WNS at FF, flow extraction
     - +7.9 ps
     - +7.5 ps
     - +5.5 ps
     -

The tree has more cells than the first 1.1 build, all of them behind the
gates, where they switch only with their enable. The free-running part lost
182 buffers. The latest register clock comes 23 ps later, because the
deepest branches now run through a gate and one or two buffers behind it,
and the builder balances every branch against them.

Power by class at the workload, TT, from sign-off's power table of the
whole A0 runs (``scripts/power_classes.py``; 1.0 from the release run of
3f4c6d4, the first 1.1 build from the run of f0653fb, 1.1 from the run of
11a7fc9). A tree buffer counts as free-running where its input toggles at
least once a nanosecond. The memories' rows hold their Liberty power only;
sign-off's ``power_mw`` adds the specification's 1.5 mW for each of them.

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0 cells
     - 1.0 power
     - First 1.1 cells
     - First 1.1 power
     - 1.1 cells
     - 1.1 power
   * - Tree, free-running, BUFx12
     - 125
     - 2.211 mW
     - 102
     - 2.047 mW
     - 99
     - 2.119 mW
   * - Tree, free-running, BUFx8
     - 489
     - 5.584 mW
     - 363
     - 5.522 mW
     - 134
     - 2.138 mW
   * - Tree, free-running, BUFx4
     - 364
     - 2.177 mW
     - 67
     - 0.711 mW
     - 130
     - 1.398 mW
   * - Tree, behind clock gates
     - 1,941
     - 0.114 mW
     - 1,626
     - 0.110 mW
     - 2,171
     - 0.124 mW
   * - Clock gates
     - 2,469
     - 0.979 mW
     - 2,469
     - 1.012 mW
     - 1,303
     - 0.586 mW
   * - Clock network (``clock_power_mw``)
     -
     - 11.07 mW
     -
     - 9.40 mW
     -
     - 6.36 mW
   * - Flops
     - 26,867
     - 6.244 mW
     - 26,867
     - 6.301 mW
     - 26,867
     - 6.337 mW
   * - Hold buffers
     - 13,010
     - 0.022 mW
     - 6,993
     - 0.013 mW
     - 6,534
     - 0.013 mW
   * - Other cells
     - 88,813
     - 0.596 mW
     - 88,083
     - 0.567 mW
     - 86,203
     - 0.603 mW
   * - Memories (Liberty)
     - 19
     - 63.832 mW
     - 19
     - 63.832 mW
     - 19
     - 63.844 mW

With a shared gate for up to 16 registers, the free-running tree drives
1,166 fewer gate clock pins (2.6 pF), and its leaves are BUFx4 and BUFx8
where they were mostly BUFx8. The free-running tree fell from 8.28 to
5.66 mW and the gates from 1.01 to 0.59 mW. The 545 more buffers behind
the gates cost 0.01 mW, because they switch only with their enable, and
the flops' power is unchanged, since the same enables gate them. The
clock network is 6.36 mW against the goal of 8.0, and the block 105.66 mW
against 107.5.

The picture shows the clock nets over the floorplan (``make
pictures-route``).

.. image:: clock_tree.png

Open
----

- The latest register clock is 375 ps against 330 (352 ps in the first 1.1
  build). The builder balances every branch against its deepest gated one,
  which now runs through a shared gate and one or two buffers behind it.
  Our own trunk could not make it balance the gated branches below it.
- 123,441 placed cells against 120,000. The placer's repairs keep 23,309
  buffers, and the placement without them did not route as well.
- Both stand in ``signoff/pending`` with these figures.
