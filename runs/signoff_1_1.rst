Sign-off of release 1.1
=======================

Release 1.1 is the design of commit 813149a: the RTL frozen at 0492fa8, the
floorplan and power grid of release 1.0, clock gates shared by up to 16
registers of one enable, and the clock tree, scan order and hold repair of
``clock_tree.rst``. B0's change order repairs hold to 5 ps past its 10 ps
uncertainty.

The figures come from one ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=14`` on a fresh clone of commit 11a7fc9 (813149a with its
first records), with its build linked to a folder of its own. The build
(synthesis to both revisions' GDS and views) took about 7 minutes; the two
whole runs and the own scripts then took 1 h 22 min, with 15.0 GB in the
largest process. Both runs wrote their figures to ``runs/signoff.csv``.

Figures that rest on the memories' abstract models are estimates: timing
through memory pins (one typical view with a 10% derate), SRAM power and
the drop.

Verdicts
--------

::

  hpe: SIGNOFF PASS hpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (2651 s)
  hpe_b0: SIGNOFF PASS hpe_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record (2203 s)

The goals of both configurations::

  pass clock_power_mw: 6.3639 (at most 8)
  pass power_mw: 105.66 (at most 107.5)
  pass ir_drop_pct: 0.84229 (at most 1)
  pass changed_cells: 52 (at most 2500)      (B0)

.. list-table::
   :header-rows: 1

   * - Figure
     - First 1.1 build, A0 (f0653fb)
     - 1.1, A0
     - 1.1, B0
   * - Setup WNS, ``func``, SS / TT / FF
     - +34.4 / +162.7 / +216.0 ps
     - +22.8 / +167.3 / +226.7 ps
     - +22.0 / +169.4 / +226.8 ps
   * - Setup WNS, ``shift``, SS / TT / FF
     - +421.9 / +530.9 / +591.0 ps
     - +397.9 / +516.0 / +582.0 ps
     - +397.9 / +518.1 / +582.0 ps
   * - Hold WNS, either mode, SS / TT / FF
     - +24.2 / +14.1 / +5.1 ps
     - +17.1 / +10.4 / +5.7 ps
     - +17.0 / +9.6 / +0.7 ps (10 ps uncertainty)
   * - Worst transition, SS / TT / FF
     - 132.8 / 91.8 / 84.2 ps
     - 104.0 / 71.1 / 67.2 ps
     - 94.6 / 71.1 / 67.2 ps
   * - Register clock pin slew at TT (at most 60 ps)
     -
     - 46.8 ps
     - 46.8 ps
   * - Port registers from their mean, SS (at most 41.65 ps)
     -
     - 14.8 ps
     - 14.8 ps
   * - Placed cells, cell area
     - 126,570, 20,072 um2
     - 123,441, 19,692 um2
     - 123,493, 19,696 um2
   * - Clock network power (``clock_power_mw``)
     - 9.40 mW
     - 6.36 mW
     - 6.36 mW
   * - Power at the workload (``power_mw``)
     - 108.62 mW
     - 105.66 mW
     - 105.66 mW
   * - Drop, VDD / VSS
     - 0.84% / 0.81%
     - 0.84% / 0.80%
     - 0.84% / 0.80%
   * - Coverage, lines / branches; mutants, all / control
     -
     - 99.0% / 98.4%; 90% / 95%
     -
   * - Router and deck violations
     - 0 and 0
     - 0 and 0
     - 0 and 0

The worst A0 hold end at FF is the ingress input ``in_meta[50]`` into
``u_ingress.cur_meta[50]`` (+5.9 ps in ``make worst-paths``, +5.7 ps in the
run); the flow's own extraction gave +5.5 ps for its worst end. On B0 the
same end holds with +0.9 ps in ``make worst-paths`` and +0.7 ps in the run
against the 10 ps uncertainty, where the change order's own extraction
reads +5.3 ps for its worst end. The order repairs on the flow's
extraction, which reads these ingress inputs about 4 ps better than
sign-off, so B0 passes with less than the 5 ps that it aims at. Setup at
SS is 11 ps better in sign-off than in the flow (+22.8 against +11.8 ps).

The ``rtl`` check again leaves 20 of its 82,890 compare points
(``u_ingress.rec_len`` and 17 more) to 20,000 random cycles; the equivalence
checker proves both netlists equal to the RTL.

Port margins, from ``make worst-paths`` on each revision's routed database
with the parasitics of its run:

.. list-table::
   :header-rows: 1

   * - Port group
     - A0 setup at SS
     - A0 hold at FF
     - B0 hold at FF
   * - Ingress inputs (375 ps)
     - +59.4 ps
     - +5.9 ps
     - +0.9 ps
   * - ``in_tready`` (333 ps)
     - +208.6 ps
     - +71.7 ps
     - +66.7 ps
   * - Egress outputs (333 ps)
     - +117.8 ps
     - +27.5 ps
     - +22.5 ps
   * - Ring inputs (5 ns)
     - +4,435.8 ps
     - +10.9 ps
     - +5.9 ps
   * - Ring outputs (5 ns)
     - +4,796.8 ps
     - +46.9 ps
     - +41.9 ps

Egress setup fell from +181.1 to +117.8 ps, because the registers now get
their clock later (375 against 352 ps at the latest) while the output
budget counts from the mean arrival.

Own scripts
-----------

All 10 pass after the two whole runs::

  PASS scan-shift
  PASS reset-x
  PASS check-slvt
  PASS check-floorplan
  PASS clock-report
  PASS cell-classes
  PASS scan-shift-b0
  PASS check-slvt-b0
  PASS eco-report
  PASS equivalence-b0

``eco-report``: 52 added, 0 removed, 0 resized, 0 moved; hold buffers 2.6%
of standard-cell area; SLVT 10,562 of 123,493 standard cells (8.6%).

Release runs
------------

After the records were committed (ddb0d13), ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14`` ran on a fresh clone of ddb0d13
with a build folder of its own. It built both revisions (the routed DEFs of
A0 and B0 are byte for byte those of the recorded runs' build), ran both
release runs and the own scripts in 1 h 26 min, with 16.1 GB in the
largest process::

  hpe: SIGNOFF PASS hpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (2400 s)
  hpe_b0: SIGNOFF PASS hpe_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults (2448 s)
  0 failing

The release runs add the ``record`` check, which compares each figure with
``runs/signoff.csv``: 19 of 19 figures of A0 and 20 of 20 of B0 passed,
among them A0's
``setup_slack_ns`` 0.022791, ``hold_slack_ns`` 0.005732, ``power_mw``
105.66 and ``synth_cells`` 89,892, each equal to the record. All 10 own
scripts passed again.

The first build
---------------

The first 1.1 build (design of 025d326, with a clock gate for about every
seven registers of an enable) was recorded from a clean checkout of
f0653fb. Its records follow; its figures in ``runs/signoff.csv`` were
replaced by the runs above.

First build, A0
---------------

::

  SIGNOFF OPEN hpe (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record (5549 s)

Passed: ``lock``, ``design``, ``size``, ``structure``, ``placement``,
``grid``, ``bench``, ``coverage``, ``crossings``, ``equiv``, ``lvs``,
``macros``, ``gatesim``, ``electrical``, ``parasitics``, ``corners``,
``slack``, ``mutants``, ``rtl``, ``power``, ``drc``, ``ir``, ``routing``,
``exceptions``, ``constrained``, ``clocks``, ``sdc``. Open: ``goals``, on
the two power goals of release 1.1 alone::

  fail clock_power_mw: 9.4023 (at most 8)
  fail power_mw: 108.62 (at most 107.5)

.. list-table::
   :header-rows: 1

   * - Figure (A0)
     - Release 1.0 (3f4c6d4)
     - Release 1.1 (f0653fb)
   * - Setup WNS, ``func``, SS / TT / FF
     - +43.7 / +153.2 / +204.9 ps
     - +34.4 / +162.7 / +216.0 ps
   * - Hold WNS, ``func``, SS / TT / FF
     - +21.4 / +14.3 / +9.0 ps
     - +24.2 / +14.1 / +5.1 ps
   * - Worst transition, SS / TT / FF
     - 125.9 / 91.4 / 78.0 ps
     - 132.8 / 91.8 / 84.2 ps
   * - Placed cells, cell area
     - 134,078, 20,782 um2
     - 126,570, 20,072 um2
   * - Clock network power (``clock_power_mw``)
     - 11.07 mW
     - 9.40 mW
   * - Power at the workload (``power_mw``)
     - 110.26 mW
     - 108.62 mW
   * - Drop, VDD / VSS
     - 0.84% / 0.81%
     - 0.84% / 0.81%
   * - Router and deck violations
     - 0 and 0
     - 0 and 0

The worst hold end at FF is the ingress input ``in_tdata[194]`` into
``u_ingress.beat_data[194]`` (+5.1 ps); the flow's own extraction gave
+7.5 ps for the worst end, so sign-off read hold up to 2.4 ps lower on this
build, where it read about 1 ps higher on release 1.0. Setup at SS is
8 ps better in sign-off than in the flow (+34.4 against +26.2 ps).

The ``rtl`` check again leaves 20 of its 82,890 compare points
(``u_ingress.rec_len`` and 17 more) to 20,000 random cycles; the equivalence
checker proves the netlist equal to the RTL.

Port margins, from ``make worst-paths`` on A0's routed database with the
parasitics of this run:

.. list-table::
   :header-rows: 1

   * - Port group
     - Setup at SS
     - Hold at FF
   * - Ingress inputs (375 ps)
     - +50.0 ps
     - +4.3 ps
   * - ``in_tready`` (333 ps)
     - +261.5 ps
     - +43.4 ps
   * - Egress outputs (333 ps)
     - +181.1 ps
     - +36.0 ps
   * - Ring inputs (5 ns)
     - +4,200.7 ps
     - +16.7 ps
   * - Ring outputs (5 ns)
     - +4,802.4 ps
     - +45.0 ps

First build, B0
---------------

B0's whole run on the same checkout (its change order then repaired hold
to 2 ps past the uncertainty and added 79 buffers) had passed ``lock``,
``size``, ``design``, ``structure``, ``placement``, ``bench``,
``coverage``, ``crossings``, ``equiv``, ``frozen``, ``grid``, ``lvs`` and
``gatesim`` when a separate ``slack`` run on the same B0 read hold at FF of
-0.4 ps against the 10 ps uncertainty, from ``in_tdata[194]`` into
``u_ingress.beat_data[194]``. The whole run was stopped there, and the
change order now repairs hold to 5 ps past the uncertainty (b6a0639,
``b0.rst``).

On B0 of b6a0639, rebuilt on the same checkout, ``signoff run
signoff/hpe_b0.toml --only slack,electrical,frozen --record`` gives::

  SIGNOFF FAIL hpe_b0 (not signed off): 2 passed; failed: electrical; not applicable: record
  fail slew/func/SS: 1 pins over; worst clkbuf_leaf_55_clk/A 0.1011 ns (at most 0.1)
  fail slew/shift/SS: 1 pins over; worst clkbuf_leaf_55_clk/A 0.1011 ns (at most 0.1)

The checkout's ``signoff/pending`` did not list that pin yet, so the run
failed rather than stood open, and it wrote no record: B0's rows of
``runs/signoff.csv`` still hold release 1.0's figures.

.. list-table::
   :header-rows: 1

   * - Figure (B0, b6a0639)
     - SS
     - TT
     - FF
   * - Setup WNS, ``func``
     - +34.4 ps
     - +163.7 ps
     - +215.7 ps
   * - Setup WNS, ``shift``
     - +424.4 ps
     - +531.8 ps
     - +590.7 ps
   * - Hold WNS, either mode, against 10 ps
     - +19.2 ps
     - +11.4 ps
     - +2.9 ps
   * - Pins over 100 ps
     - 1 (``clkbuf_leaf_55_clk/A``, 101.1 ps)
     - 0
     - 0

``frozen`` passed (7 of 7). The one pin over B0's slew limit is the input
of a leaf buffer of A0's clock tree, which B0 keeps frozen; the change
order's own extraction reads it under 100 ps. It stands in
``signoff/pending`` (``hpe_b0:electrical:slew/func/SS`` and
``slew/shift/SS``). Its fix belongs in A0's tree stage, which would repair
clock nets to the same 99 ps as signal nets, and needs new whole runs of
both configurations.

First build, own scripts
------------------------

``make signoff`` runs the own scripts after both whole runs. Since B0's
whole run was stopped, they were run on their own, with the same commands,
on the clean checkout once it was at b6a0639 and B0 was rebuilt: all 10
pass.

::

  PASS scan-shift
  PASS reset-x
  PASS check-slvt
  PASS check-floorplan
  PASS clock-report
  PASS cell-classes
  PASS scan-shift-b0
  PASS check-slvt-b0
  PASS eco-report
  PASS equivalence-b0

``eco-report``: 94 added, 0 removed, 0 resized, 0 moved; hold buffers 2.8%
of standard-cell area; SLVT 8,476 of 126,664 standard cells (6.7%).

First build, not run
--------------------

- A release run (``--release``) of either configuration: the power goals
  of 1.1 are open, and the release bars allow no open item.
- A whole run of the final B0 (b6a0639). Its ``lock``, ``design``, ``size``,
  ``structure``, ``placement``, ``bench``, ``coverage``, ``crossings``,
  ``equiv``, ``frozen``, ``grid``, ``lvs`` and ``gatesim`` checks passed on
  the B0 of f0653fb, whose change order added 79 buffers where the final
  one adds 94; its ``power``, ``ir``, ``drc``, ``routing``, ``rtl``,
  ``mutants``, constraint and record checks did not run on either B0.
