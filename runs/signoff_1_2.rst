Sign-off of release 1.2
=======================

Release 1.2 is the design of commit 6c94329: the RTL frozen at 0492fa8, the
floorplan, grid, clock gates and tree settings of release 1.1, 76 spare
groups in A0 (``spares.rst``), B0's change order timed on OpenROAD's
extraction (``b0.rst``), and B1, a metal-only change of function on B0
(``b1.rst``).

The figures come from one ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=12`` on a fresh clone of commit 6c94329, with its build linked
to a folder of its own and an empty ``HOME``. It built the three revisions
(synthesis to GDS and views, B1's patched copies and their synthesis),
ran the three whole runs one after the other and then the 17 own scripts,
in 2 h 14 min (8,059 s), with 16.0 GB in the largest process. The three
runs wrote their figures to ``runs/signoff.csv`` (commit 45206f5). The
sign-off script counted one failure: B1's SIGNOFF OPEN.

Figures that rest on the memories' abstract models are estimates: timing
through memory pins (one typical view with a 10% derate), SRAM power and
the drop.

Verdicts
--------

::

  hpe: SIGNOFF PASS hpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (2035 s)
  hpe_b0: SIGNOFF PASS hpe_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record (2552 s)
  hpe_b1: SIGNOFF OPEN hpe_b1 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record (2733 s)

B1's open item (``frozen``)::

  OPEN  frozen       8 of 9 items passed, 490 s
        fail layer/M1: 59 changes: _011047_ (VIA12 new at 242.325 106.299), _011053_ (VIA12 new at 242.055 105.759), ... [open: tool: ...]
        note: clock_tree: frozen.except allows 6 changes

Its reason in ``signoff/pending`` starts with ``tool:``: the item counts
each M1-M2 via of a net as an M1 change, and every cell pin of this kit is
on M1, so a metal-only change that connects a spare fails it whatever its
masks. ``make m1-vias`` stands in: every M1-M2 via that B1 adds or removes
(129 and 97, on 60 nets) has its M1 enclosure inside a pin of its net, and
no signal wire or via differs on V6 or above; it passed in this run.

The goals::

  pass ir_drop_pct: 0.84229 (at most 1)                         (all three)
  pass clock_power_mw: 6.689 / 6.689 / 6.69 (at most 8)         (A0 / B0 / B1)
  pass power_mw: 106.25 (at most 107.5)                         (all three)
  pass changed_cells: 46 (at most 2500)                         (B0)
  pass nets_rerouted: 60 (at most 60)                           (B1)

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
     - B1
   * - Setup WNS, ``func``, SS / TT / FF
     - +31.1 / +154.1 / +216.8 ps
     - +31.1 / +154.1 / +216.8 ps
     - +31.1 / +154.3 / +216.3 ps
   * - Setup WNS, ``shift``, SS / TT / FF
     - +436.2 / +542.4 / +600.7 ps
     - +435.2 / +542.4 / +600.7 ps
     - +435.7 / +542.6 / +600.2 ps
   * - Hold WNS, either mode, SS / TT / FF
     - +18.8 / +12.2 / +7.6 ps (5 ps uncertainty)
     - +14.0 / +9.6 / +4.7 ps (10 ps uncertainty)
     - +14.0 / +9.6 / +4.7 ps (10 ps uncertainty)
   * - Worst transition, SS / TT / FF
     - 126.3 / 85.8 / 73.9 ps (at most 150)
     - 90.0 / 70.8 / 67.5 ps (at most 100)
     - 96.2 / 70.8 / 67.5 ps (at most 100)
   * - Register clock pin slew
     - 48.1 ps
     - 48.1 ps
     - 48.1 ps
   * - Placed cells, cell area
     - 124,627, 19,904 um2
     - 124,673, 19,908 um2
     - 124,673, 19,908 um2
   * - Clock network power (``clock_power_mw``)
     - 6.69 mW
     - 6.69 mW
     - 6.69 mW
   * - Power at the workload (``power_mw``)
     - 106.25 mW
     - 106.25 mW
     - 106.25 mW
   * - Drop, VDD / VSS
     - 0.84% / 0.80%
     - 0.84% / 0.80%
     - 0.84% / 0.80%
   * - Changes against the start (``frozen``)
     -
     - 46 cells added, 91 nets routed again
     - 3 cells renamed (counted as removed and added), 60 nets routed
       again

B1's worst transition at SS is the D pin of ``u_config.cfg_addr[4]`` on
``_036898_``, a net that B1 taps for the ``CTRL`` read and routes again
whole with one more load; in B0 no pin passed 90.0 ps.

Spare power
-----------

From the power check's table of A0 (``power/instances.tsv``, at TT with the
bench's activity): the 152 spare flops draw 0.232 mW, all clock-pin power,
and 0.39 uW of leakage; the 1,748 spare gates and ties draw 0.20 uW of
leakage and nothing else, since their inputs are tied. ``scripts/power_classes.py``
gives the classes:

::

  clock gates                                    1303    0.569
  clock tree, all                                        6.120
  flops                                         26867    6.345
  spares, flops                                   152    0.233
  spares, gates and ties                         1748    0.000
  clock network (tree and gates)                         6.689

Own scripts
-----------

All 17 passed: ``scan-shift`` (A0), ``reset-x``, ``check-slvt``,
``check-floorplan``, ``clock-report`` (port registers 27.99 ps apart at
SS, within 30), ``cell-classes``, ``scan-shift`` of B0's and of B1's
netlist, ``check-slvt`` of B0 and B1 (8.6%), ``eco-report`` (46 added,
0 removed, resized or moved), ``equivalence-b0``, ``equivalence-b1``
(EQUIVALENT), ``m1-vias``, ``spare-reach`` (20.8 um), and the extraction
agreement:

::

  extraction agreement: 42 ends behind 46 added cells, worst difference 0.00 ps (order)        B0
  extraction agreement: 8 ends behind 30 added cells, worst difference 0.00 ps (order)         B1, the used spare gates
  extraction agreement: 42 ends behind 46 added cells, worst difference 3.99 ps at
    g_core[0].u_core.u_imem.u_macro/wd_in[22] (order)                                            B0, the router's own extraction
  FAIL extraction agreement: 3.99 ps at g_core[0].u_core.u_imem.u_macro/wd_in[22], limit 1.0 ps (expected)

The release run
---------------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14`` on a clean
checkout of 45206f5 (6c94329 with this record), with an empty ``HOME``,
rebuilt the three revisions and ran the release runs one after the other:

::

  hpe: SIGNOFF PASS hpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (2465 s)
  hpe_b0: SIGNOFF PASS hpe_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults (2701 s)

Each ``record`` check compared every recorded figure with the record and
passed (19 items in A0, 20 in B0): setup +31.1 ps, hold +7.6 ps (A0) and
+4.7 ps (B0), power 106.25 mW, 124,627 and 124,673 placed cells. The
session ended while B1's release run was in progress, so that run was
stopped unfinished; B1 can't pass a release run while its ``frozen`` item
stands open. The own scripts of ``scripts/signoff.sh`` were run by hand on
the same build beside B1's run, with the same commands: all 17 passed,
among them ``extraction-agreement`` (0.00 ps for B0 at 42 ends and for B1
at 8 ends, on the release run's parasitics) and
``extraction-agreement-before`` (the router's own extraction 3.99 ps off, so
the agreement script fails on it as it must). Until it was stopped, B1's
release run had passed 18 checks (``bench``, ``coverage``, ``equiv``,
``lvs``, ``electrical``, ``parasitics``, ``slack``, ``gatesim`` among them)
and failed ``frozen`` on ``layer/M1``, the open item.
