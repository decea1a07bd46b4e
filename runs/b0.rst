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
with B0's configuration on the routed A0 database (``signoff run
signoff/hpe_b0.toml --only slack,electrical -D revision=final``) give the
work that is left:

.. list-table::
   :header-rows: 1

   * - Figure, with B0's limits
     - SS
     - FF
   * - Nets over 100 ps (pins)
     - 3 (11), worst 120.7 ps
     - 0, worst 83.3 ps
   * - Hold ends under the 10 ps uncertainty, either mode
     - 0 (worst hold slack +17.0 ps)
     - 0 (worst hold slack +2.3 ps)
   * - Setup slack, ``func``
     - +18.3 ps
     - +201.5 ps

Sign-off's report of the three nets::

  fail slew/func/SS: 11 pins over; worst _131346_/A3 0.1207 ns (at most 0.1), _131346_/A2 0.1207 ns (at most 0.1)
  fail slew/shift/SS: 11 pins over; worst _131346_/A3 0.1207 ns (at most 0.1), _131346_/A2 0.1207 ns (at most 0.1)

The flow's own count on its extraction agrees: 3 nets over 100 ps at SS,
none at FF, and no hold end that misses the 10 ps uncertainty. So the
change order has only slew to mend, and hold must not get worse.

Change order
------------

``eco/b0.tcl`` (``make b0``) reads the routed A0 database and A0's own
extraction. On A0 with B0's limits that extraction gives hold at FF of
+3.2 ps and setup at SS of +15.7 ps, where sign-off's gives +2.3 and
+18.3 ps: hold within 1 ps, and setup within 3 ps, lower in the flow. It locks every placed
cell, marks the clock-tree buffers and clock gates as untouchable, repairs
slew to 90 ps and then hold, and repairs setup if any end misses. New cells
are placed by legalization alone. The wires of every net on a new or
changed cell are taken up, and only those nets are routed again
(incremental global route, then detailed route), before fill and
extraction.

The hold repair pads ends that meet hold narrowly unless its margin is
below zero (``tools/README.rst``). With a margin of 2 ps it added 3,054
buffers on the first A0 layout, and with a margin just under zero it adds
only what misses the 10 ps uncertainty, which on A0 is nothing.

After
-----

The B0 change order adds 103 buffers and changes nothing
else: sign-off's ``frozen`` check, against the routed A0 DEF, finds the
clock tree, the placement of every A0 cell, the logic, ports, pins, pin
order and outline unchanged (cells_added = 103, cells_resized =
0, cells_moved = 0, cells_removed = 0, nets_rerouted =
209). The flow's own log::

  b0 before: slow: 3 nets over 100 ps, 0 hold ends under the uncertainty, setup slack 15.7 ps, hold slack 18.2 ps
  b0 before: fast: 0 nets over 100 ps, 0 hold ends under the uncertainty, setup slack 206.4 ps, hold slack 3.2 ps
  b0: 135441 cells locked, 4226 clock-tree cells kept
  b0: 103 cells added, 0 resized, 0 moved, 0 removed, 203 nets to route again
  b0: 0 violations left by the router
  b0 after: slow: 0 nets over 100 ps, 0 hold ends under the uncertainty, setup slack 15.7 ps, hold slack 18.2 ps
  b0 after: fast: 0 nets over 100 ps, 0 hold ends under the uncertainty, setup slack 206.4 ps, hold slack 3.2 ps

Repair found 100 nets over 90 ps and buffered them with 102 buffers, and
hold repair added one. The run takes about 3 minutes.

Before and after, from sign-off with B0's limits (``hpe_b0``), and the own
scripts (``make eco-report``, ``make check-slvt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 database, B0 limits
     - B0
   * - Nets over 100 ps at SS (pins)
     - 3 (11), worst 120.7 ps
     - 0 pins over, worst 92.8 ps
   * - Nets over 100 ps at FF
     - 0, worst 83.3 ps
     - 0 pins over, worst 80.9 ps
   * - Hold ends under the 10 ps uncertainty
     - 0
     - 0
   * - Setup WNS, ``func``, SS
     - +18.3 ps (e)
     - +18.8 ps (e)
   * - Hold WNS, SS / FF
     - +17.0 / +2.3 ps (e)
     - +17.0 / +2.1 ps (e)
   * - Changed instances
     -
     - 103 added, 0 resized (at most 2,500)
   * - Hold buffers, share of cell area
     - 5.9%
     - 5.9% (under 7%)
   * - SLVT share
     - 7.2%
     - 7.2% (at most 35%)
   * - Router violations
     - 0
     - 0

B0's whole run (``signoff run signoff/hpe_b0.toml``) ended with SIGNOFF
OPEN, the drop share being its only open item; ``signoff_release.rst``
lists its checks. On the same
parasitics, ``make worst-paths`` finds the worst hold end at FF on a scan
stitch with one cell in it, from ``g_core[2].u_core.u_mmio.ft_rdata[97]``
to ``u_flow_table.g_bank[1].u_bank.write_data_b[40]`` (+2.1 ps), where A0's
worst was +2.3 ps on another stitch.

.. image:: b0_changes.png

The cells that B0 adds, each marked with a cross (``make b0-picture``). They
are spread over the block, mostly on long nets in the south strip and the
centre.

Not checked
-----------

* ``signoff run signoff/hpe_b0.toml --release`` was not run (see
  ``signoff_release.rst``).
* The hold repair's margin is just under zero, so B0 keeps A0's narrow
  hold ends (about +2 ps against the 10 ps uncertainty at FF) instead of
  padding them; a margin of 2 ps would have cost about 3,000 buffers.
* Current density and the drop of the 103 buffers were not looked at apart;
  B0's drop comes from its own whole run.
