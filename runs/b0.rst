Second revision: hold and slew change order
===========================================

B0 is the routed A0 database with a change order for aging: 10 ps of hold
uncertainty at SS and FF in both modes instead of 5 ps, and 100 ps of
maximum transition instead of 150 ps, with setup still at 833 ps, 25 ps
uncertainty and 5% OCV. The RTL, A0's constraints and A0's scripts are
unchanged, so ``make`` rebuilds A0 as it was signed off. B0's constraints
are A0's of each mode followed by ``eco/hpe_b0.sdc``, which sets only those
two values.

Timing through memory pins rests on the memories' one typical view with a
10% derate, so slack on those paths is an estimate.

Before
------

The A0 flow already repairs slew to 99 ps and hold to a 10 ps margin where
that costs no setup (DR-09). Sign-off's ``slack`` and ``electrical`` checks
with B0's configuration on the routed A0 database of fb428bc (``signoff run
signoff/hpe_b0.toml --only slack,electrical -D revision=final``) give the
work that is left:

.. list-table::
   :header-rows: 1

   * - Figure, with B0's limits
     - SS
     - FF
   * - Pins over 100 ps
     - 25, worst 125.9 ps
     - 0, worst 78.0 ps
   * - Hold ends under the 10 ps uncertainty, either mode
     - 0 (worst hold slack +16.4 ps)
     - 0 (worst hold slack +4.0 ps)
   * - Setup slack, ``func``
     - +43.7 ps
     - +204.9 ps

Sign-off's report::

  fail slew/func/SS: 25 pins over; worst _143105_/A 0.1259 ns (at most 0.1), rebuffer18510/A 0.1259 ns (at most 0.1)
  fail slew/shift/SS: 25 pins over; worst _143105_/A 0.1259 ns (at most 0.1), rebuffer18510/A 0.1259 ns (at most 0.1)

The flow's own count on its extraction finds 9 nets over 100 ps at SS, none
at FF, and no hold end that misses the 10 ps uncertainty. So the change
order has only slew to mend, and hold must not get worse.

Change order
------------

``eco/b0.tcl`` (``make b0``) reads the routed A0 database and A0's own
extraction. On A0 with B0's limits that extraction gives hold at FF of
+2.9 ps and setup at SS of +33.4 ps, where sign-off's gives +4.0 and
+43.7 ps: hold within 1.1 ps, and setup 10 ps lower in the flow. On the
earlier grid (a712690) the two agreed within 1 and 3 ps. It locks every
placed cell, marks the clock-tree buffers and clock gates as untouchable,
repairs slew to 90 ps and then hold, and repairs setup if any end misses.
New cells are placed by legalization alone. The wires of every net on a new
or changed cell are taken up, and only those nets are routed again
(incremental global route, then detailed route), before fill and
extraction.

The hold repair pads ends that meet hold narrowly unless its margin is
below zero (``tools/README.rst``). With a margin of 2 ps it added 3,054
buffers on the first A0 layout, and with a margin just under zero it adds
only what misses the 10 ps uncertainty in the flow's extraction.

After
-----

The B0 change order adds 87 buffers and changes nothing else: sign-off's
``frozen`` check, against the routed A0 DEF, finds the clock tree, the
placement of every A0 cell, the logic, ports, pins, pin order and outline
unchanged (cells_added = 87, cells_resized = 0, cells_moved = 0,
cells_removed = 0, nets_rerouted = 179). The flow's own log::

  b0 before: slow: 9 nets over 100 ps, 0 hold ends under the uncertainty, setup slack 33.4 ps, hold slack 14.9 ps
  b0 before: fast: 0 nets over 100 ps, 0 hold ends under the uncertainty, setup slack 202.0 ps, hold slack 2.9 ps
  b0: 134078 cells locked, 5388 clock-tree cells kept
  b0: 87 cells added, 0 resized, 0 moved, 0 removed, 173 nets to route again
  b0: 0 violations left by the router
  b0 after: slow: 0 nets over 100 ps, 0 hold ends under the uncertainty, setup slack 33.4 ps, hold slack 15.0 ps
  b0 after: fast: 0 nets over 100 ps, 0 hold ends under the uncertainty, setup slack 202.0 ps, hold slack 2.8 ps

Slew repair found 97 slew violations over 90 ps and buffered 86 nets. Its 11 resized
instances are among those new buffers, so sign-off counts none as resized.
Hold repair added one buffer, on a scan stitch that the flow's extraction
put 3.6 ps under the 10 ps uncertainty. The run takes about 3 minutes.

Before and after, from sign-off with B0's limits (``hpe_b0``) and the own
scripts (``make eco-report``, ``make check-slvt``, ``make cell-classes``):

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 database, B0 limits
     - B0
   * - Pins over 100 ps at SS
     - 25, worst 125.9 ps
     - 0, worst 91.4 ps
   * - Pins over 100 ps at FF
     - 0, worst 78.0 ps
     - 0, worst 78.0 ps
   * - Hold ends under the 10 ps uncertainty
     - 0
     - 0
   * - Setup WNS, ``func``, SS
     - +43.7 ps (e)
     - +43.7 ps (e)
   * - Hold WNS, SS / FF
     - +16.4 / +4.0 ps (e)
     - +16.5 / +4.0 ps (e)
   * - Changed instances
     -
     - 87 added, 0 resized (at most 2,500)
   * - Hold buffers, share of cell area
     - 5.0%
     - 4.9% (under 7%)
   * - SLVT share
     - 7.0% (9,444 of 134,078)
     - 7.0% (9,454 of 134,165) (at most 35%)
   * - Router violations
     - 0
     - 0

B0's whole run (``signoff run signoff/hpe_b0.toml -j 12 --record``, 5,450 s)
ended with SIGNOFF PASS, 29 checks passed, among them ``frozen``, ``goals``
(87 changed cells against 2,500, drop 0.84% against the 1% share),
``electrical`` at 100 ps and ``slack`` with the 10 ps hold uncertainty;
``signoff_release.rst`` lists them. On the same parasitics, ``make
worst-paths`` finds the worst hold ends at FF on scan stitches with no cell
between two flops, in the modifier's window and the ingress (+4.0 ps), the
same ends as in A0.

On the earlier grid (a712690) the change order added 103 buffers for 3
nets over 100 ps at SS; that run's figures are in the history of this
record.

The picture of those cells is in the history of this record; the one
below is release 1.1's.

Not checked
-----------

* The hold repair's margin is just under zero, so B0 keeps A0's narrow
  hold ends (+4.0 ps against the 10 ps uncertainty at FF) instead of
  padding them; a margin of 2 ps would have cost about 3,000 buffers.
* Current density and the drop of the 87 buffers were not looked at apart;
  B0's drop comes from its own whole run.

Release 1.1
-----------

Release 1.1 rebuilt A0's clock tree and hold repair (``clock_tree.rst``),
so the change order ran again on the new A0. On the order's own extraction
A0 had 8 nets over 100 ps at SS and no hold end under the 10 ps uncertainty
(worst +2.5 ps at FF). With hold repaired to 2 ps past the uncertainty the
order added 79 buffers and left +2.5 ps, but sign-off's ``slack`` check on
that B0 (clean checkout of f0653fb) read -0.4 ps at FF from the ingress
input ``in_tdata[194]`` into ``u_ingress.beat_data[194]``, 2.9 ps below the
order's figure for the same end. A0's whole run on that checkout had shown
the same gap on that end (+5.1 ps in sign-off against +7.5 ps in the flow).
The order now repairs hold to 5 ps past the uncertainty (b6a0639): 94
buffers added, 0 resized, moved or removed, no pin over 100 ps, hold
+5.2 ps at FF on its own extraction, 7,009 hold buffers (2.8% of cell
area) and 8,476 SLVT cells (6.7%). Sign-off's ``slack``, ``electrical`` and ``frozen`` checks on this B0 give
hold +2.9 ps at FF and setup +34.4 ps at SS, and one pin over 100 ps: the
input of the clock-tree leaf buffer ``clkbuf_leaf_55_clk`` at 101.1 ps at
SS. The tree is A0's and frozen in B0, so that pin is open
(``signoff_1_1.rst``).

The second 1.1 build shares each clock gate among up to 16 registers of one
enable and aims every clock net at 80 ps (813149a), so the change order ran
again on its A0. On the order's own extraction that A0 had one net over
100 ps at SS and hold +0.5 ps at FF against B0's 10 ps uncertainty. The
order added 52 buffers and resized, moved and removed none. It left no pin
over 100 ps, hold +5.3 ps at FF and setup +13.5 ps at SS, 2.6% of cell area
in hold buffers and 10,562 SLVT cells (8.6%, ``make eco-report``). The
highest clock-tree pin of that A0 reads 71.5 ps at SS in the flow, against
the 87.5 ps that became 101.1 ps at sign-off on the first build.

B0's whole sign-off run on a clean checkout of 11a7fc9 gave SIGNOFF PASS
(29 checks, and 30 in the release run of ddb0d13), with no pin over 100 ps
(worst 94.6 ps at SS) and hold +0.7 ps at FF against the 10 ps uncertainty
(``signoff_1_1.rst``). The worst end is the ingress input ``in_meta[50]``
into ``u_ingress.cur_meta[50]`` (+0.9 ps in ``make worst-paths``), where
the order's own extraction reads about 4 ps more. So B0 keeps less than
the 5 ps that the order aims at. A larger order margin would cover the gap,
but was not run.

.. image:: b0_changes.png

The cells that this B0 adds, each marked with a cross (``make b0-picture``).

Release 1.2
-----------

Release 1.2 adds spare cells to A0 (``spares.rst``), so the change order
ran again on that A0. The order now keeps every spare as it is, and it no
longer extracts its result in the router: the routed DEF is extracted by
OpenROAD with the kit's via resistances, the extraction that sign-off
runs, and read for each corner before the constraints, as sign-off reads
them (DR-24). On its own extraction the 1.2 A0 had 2 nets over 100 ps at
SS and hold +2.6 ps past B0's 10 ps uncertainty at FF. The order added 46
buffers (41 ``BUFx2``, 4 ``BUFx3``, 1 ``BUFx5``) and resized, moved and
removed none (``make eco-report``); 91 nets were routed again. It left no
pin over 100 ps, setup +31.1 ps at SS and hold +5.2 ps past the
uncertainty at FF.

B0's whole run on a clean checkout of 6c94329 gave SIGNOFF PASS with 29
checks (``signoff_1_2.rst``): hold +4.7 ps past the 10 ps uncertainty at
FF, at the ring input ``ring_in_data[6]`` into
``u_ring_node.cmd_wdata[6]`` (+4.8 ps in ``make worst-paths``), against the
+2 ps that 1.2 asks; worst transition 90.0 ps at SS.

Agreement of the order's extraction with sign-off's, hold at FF at the ends
behind the cells that the order adds (``make extraction-agreement`` and
``make extraction-agreement-before`` after the whole runs, on sign-off's
parasitics of the same layout):

.. list-table::
   :header-rows: 1

   * - Extraction that the order reads
     - Ends
     - Worst difference from sign-off's
   * - The router's own, read once, before the constraints were moved
       (release 1.1's method)
     - ends behind 88 cells
     - 4.29 ps (``AGREE_STYLE=single``, on an earlier 1.2 B0 of 88 cells;
       that build is not kept)
   * - The router's own, read for each corner before the constraints
     - 42 behind 46 cells
     - 3.99 ps at ``g_core[0].u_core.u_imem.u_macro/wd_in[22]``
   * - OpenROAD's, read for each corner before the constraints (as built)
     - 42 behind 46 cells
     - 0.00 ps (B1: 0.00 ps at 8 ends behind its 30 used spare gates)
