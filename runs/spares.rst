Spare cells (release 1.2)
=========================

From release 1.2 the first revision carries spare cells, so that a change of
function found after tape-out can be made in metal and vias on every engine
of the chip. The plan is general: ``doc/plan.rst`` ("Spare cells") gives
the mix and its reasons, and ``flow/spares.tcl`` makes, keeps and counts the
spares. B1 (``b1.rst``) is the change that proves it.

Plan
----

* 76 groups on a 22 um grid over the core. A grid point on a memory, its
  halo or a channel moves to the nearest point with 4 um of row on either
  side, or is dropped when none lies within half a pitch.
* Each group: 3 ``INVx2``, 4 ``NAND2x1``, 4 ``NOR2x1``, 4 ``AO21x1``,
  3 ``OA21x2``, 1 ``XOR2x1``, 2 ``BUFx2`` and 1 ``BUFx4`` (all RVT), and 2
  ``SDFHx1`` (LVT, as the design's other flops), with one ``TIELOx1`` that
  holds every input of the group low. Outputs are open.
* Gates are placed after global placement, legalized with the rest and then
  fixed. Repair, the scan stage's clean-up of idle buffers (DR-22) and B0's
  change order leave them alone, and each stage stops when a spare is
  missing, moved, resized, untied or driving a net.
* The flops take the clock port and a place in the nearest scan chain when
  they are made, so the tree builder hangs them on the tree, and a change
  that uses one moves neither the tree nor the chains.

Figures
-------

From the build of the whole runs on a clean checkout of 6c94329
(``signoff_1_2.rst``); the first build of the plan, from the same scripts,
gave the same figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Command
   * - Spares by kind
     - ``AO21x1`` 304, ``NAND2x1`` 304, ``NOR2x1`` 304, ``INVx2`` 228,
       ``OA21x2`` 228, ``BUFx2`` 152, ``BUFx4`` 76, ``XOR2x1`` 76,
       ``SDFHx1`` 152, ties 76
     - ``make cell-classes``
   * - Spares and ties
     - 1,900 cells, 207.2 um2 (1.0% of standard-cell area, 1.5% of the
       124,627 placed cells)
     - ``make cell-classes``
   * - Placed standard cells (taps and fill apart)
     - 124,627 with the spares, 122,727 without (120,000 is the target of
       1.1, open in ``signoff/pending``)
     - ``make cell-classes``
   * - Farthest standard cell from a whole group
     - 20.8 um (``hold40235`` at (21.2, 209.4) um), against 25 um
     - ``make spare-reach``
   * - Spares after each stage
     - the same counts after placement, the tree, routing and B0
     - the ``spares:`` lines of the place, cts, route and B0 logs
   * - Hold buffers in A0
     - 5,946 (2.4% of standard-cell area), against 7,000
     - ``make cell-classes``
   * - SLVT share
     - 8.6% (10,740 of 124,627), against 35%
     - ``make cell-classes``
   * - ``clk`` at the port registers, SS
     - 298.6 to 326.6 ps (28.0 ps window, against 30)
     - ``make clock-report``
   * - Latest ``clk`` arrival at a register, SS
     - 339.5 ps, against 330 (375 ps in 1.1; open in ``signoff/pending``)
     - ``make clock-report``

   * - Spares' power at the workload, TT
     - flops 0.232 mW (clock pins) and 0.39 uW leakage; gates and ties
       0.20 uW leakage
     - sign-off's power table, ``scripts/power_classes.py``
   * - A0 at sign-off with the spares
     - SIGNOFF PASS, 28 checks: setup +31.1 ps at SS, hold +7.6 ps at FF,
       clock network 6.69 mW, block 106.25 mW, drop 0.84%
     - ``make signoff``

``make spare-reach-bad`` runs the reach script on a small layout with one
group and a far flop, where it must fail (``tests/cases/spare_reach_bad.def``).

.. image:: spares.png

The spares over the floorplan (``make spares-picture``): gates and ties in
one colour, the two flops of each group in another, over the memories.

Judged at global route and after routing
----------------------------------------

The groups take 1.0% of the cell area, in spots 2.7 to 3.5 um wide, and
the placer legalizes around them. The last global route of A0 left 7
gcells one track over, by the core memories' edges and none at a group
(``congestion_1_2.png``), against 5 in 1.1; detailed routing ended with 0
violations, and setup at SS on the flow's own extraction was +22.1 ps
(+11.8 ps in 1.1's flow).

.. image:: congestion_1_2.png

.. image:: layout_1_2.png

The routed layout of A0 (``make pictures-route``).
