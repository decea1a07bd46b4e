First whole sign-off runs
=========================

The routed A0 database was signed off twice with ``signoff run
signoff/hpe.toml`` (all checks, both modes, SS, TT and FF, sign-off's own
extraction, 5% OCV). The first run read the build of commit 0492fa8
(``routing.rst``), took 86 minutes on 8 threads and ended with SIGNOFF FAIL.
Its failures led to two changes, and the second run read the build of
commit 76336c1.

Figures that rest on the memories' abstract models are estimates: timing
through memory pins (one typical view with a 10% derate), SRAM power and the
static drop, and DRC and LVS, which see each memory as an empty cell.

First run
---------

22 checks passed, among them timing in both modes at all three corners,
routing, DRC, LVS, crossings, equivalence and the RTL match, coverage and
mutants::

    PASS  slack        36 of 36 items passed, 2336 s
    PASS  routing      6 of 6 items passed, 3769 s
    PASS  drc          3 of 3 items passed, 4054 s
    PASS  mutants      2 of 2 items passed, 4349 s
    PASS  clocks       16 of 16 items passed, 5139 s
    SIGNOFF FAIL hpe (not signed off): 22 passed; failed: gatesim, power, ir, electrical, exceptions, goals, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS / TT / FF, func (ps)
     - +20.5 / +152.1 / +215.3
   * - Hold slack at SS / TT / FF (ps)
     - +19.9 / +13.7 / +8.5
   * - Port skew, clock skew, clock latency at SS (ps)
     - 19.8, 58.7, 349.2
   * - Lines, branches covered
     - 99.0%, 98.4%
   * - Mutants caught, all / control
     - 90%, 95%
   * - Synthesized cells, placed cells, registers
     - 91,281, 132,545, 26,867
   * - Core, die (um2)
     - 55,808, 57,885
   * - Utilization
     - 66.4%
   * - Wire length (um), vias
     - 1,433,594, 1,512,150
   * - Router violations, DRC violations
     - 0, 0

Failures by class:

* Function (``gatesim``): every bench run failed on the final netlist, on
  its first cycle: ``BENCH FAIL 200 errors, first: scan_out not tied low``.
  The bench required ``scan_out`` to stay zero, which holds only in the RTL.
  The specification now leaves ``scan_out`` free while ``scan_en`` is low,
  and the bench no longer checks it (``doc/verification.rst``). ``power``
  and ``ir`` use the workload run on the final netlist, so they could not
  run, and the drop goal had no figure.
* Electrical: ``slew/func/SS: 4119 pins over; worst
  g_core[1].u_core.u_mmio.field_mask[27]$_DFF_P_/SE 0.3826 ns (at most
  0.15)``, and 1,413 at TT and 112 at FF. Every pin over was on the
  ``scan_en`` tree. The flow read the constraints with ``scan_en`` under
  case analysis, so repair saw a constant and left the tree unbuffered. The
  flow now reads them with ``scan_en`` free, and the routing stage of
  76336c1 counts 2 nets over 100 ps at SS.
* Exceptions: ``3 of 14 exceptions have no reason`` and ``6 of 20 exceptions
  match no path in any mode``. The constraints file gained four lines while
  this run was going, so the line numbers that the check reports point at
  the wrong lines. The second run reads an unchanged file.
* Record: ``runs/signoff.csv has no row for hpe``. The figures are recorded
  once the open items close.

Second run
----------

The second run read the build of commit 76336c1, which a clean checkout
rebuilds to the same DEF. It took 120 minutes on 8 threads, beside other
runs, and ended with 26 checks passed::

    PASS  electrical   13 of 13 items passed, 1924 s
    PASS  slack        36 of 36 items passed, 1981 s
    PASS  gatesim      14 of 14 items passed, 2471 s
    PASS  power        4 of 4 items passed, 3708 s
    FAIL  ir           1 of 2 items passed, 5402 s
            fail drop/VSS: 2.2854 % (at most 2), 16 mV at u_modifier.u_memory.u_macro (262.936, 198.336)
    PASS  exceptions   3 of 3 items passed, 7163 s
    FAIL  goals        1 of 2 items passed, 0 s
            fail ir_drop_pct: 2.2854 (at most 1)
    SIGNOFF FAIL hpe (not signed off): 26 passed; failed: ir, goals, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (0492fa8)
     - Second run (76336c1)
   * - Setup slack at SS / TT / FF, func (ps)
     - +20.5 / +152.1 / +215.3
     - +29.8 / +149.3 / +208.5
   * - Hold slack at SS / TT / FF, func (ps)
     - +19.9 / +13.7 / +8.5
     - +21.4 / +12.9 / +8.9
   * - Port skew, clock skew, clock latency at SS (ps)
     - 19.8, 58.7, 349.2
     - 11.6, 40.3, 343.9
   * - Pins over the slew limit
     - 4,119 at SS
     - none
   * - Placed cells, utilization
     - 132,545, 66.4%
     - 133,301, 66.8%
   * - Wire length (um), vias
     - 1,433,594, 1,512,150
     - 1,483,926, 1,529,219
   * - Power at TT on the workload (mW)
     - not run
     - 111.6, of which 92.3 in the macros and 12.4 in the clock
   * - Static drop, VDD / VSS
     - not run
     - 1.90% / 2.29%

The exceptions check passed on the unchanged constraints, which confirms
that its failures in the first run came from the file changing during the
run.

Drop
----

Every SRAM draws 3.36 mW in this analysis: 1.73 mW of internal power and
0.13 mW of leakage from its Liberty file, and the 1.5 mW that the locked
``[power]`` table adds to each instance. The specification gives 1.5 mW
per SRAM at full rate for this analysis, so the locked table counts each
SRAM about twice. Standard cells see at most 5.0 mV (0.72%). The worst
points are the parse-graph and edit-program SRAMs in the north corners
(13 to 16 mV), and every core memory sees 9 to 10 mV.

The first feed points put a ``VSS`` strap of the top's M8 grid every 21.6 um
from 21.6 um up, so the last one lay 17 um below the north edge, over the
corner SRAMs. The feed points now follow M8 straps placed so that rows of
both nets alternate every 10.8 um from 3.2 um to 208.4 um, and a run of
``power`` and ``ir`` alone on the same build (48 minutes) passes the locked
2%::

    PASS  ir           2 of 2 items passed, 2872 s
            note: static, with ideal supplies: VDD at the 250 points of power.sources; VSS at the 250 points of power.sources

.. list-table::
   :header-rows: 1

   * - Feed points
     - VDD drop
     - VSS drop
   * - First (``VSS`` rows from 21.6 um, 225 points)
     - 1.90% (13.3 mV)
     - 2.29% (16.0 mV)
   * - Alternating every 10.8 um from 3.2 um (250 points each)
     - 1.71%
     - 1.68%

The block's share of 1% (7 mV) is still missed at the two corner SRAMs (up
to 12.0 mV) and at the eight core memories (7.7 to 8.7 mV). The flow-table
banks and the delay buffer stay under it, and standard cells see at most
5.5 mV. The next step is more
strap metal from the memories' M4 bars up to M7, and the double count of
SRAM power in the locked table is listed with the goal in
``signoff/pending``.

Not run
-------

* ``record``: ``runs/signoff.csv`` is written by a whole run with
  ``--record`` once the open items close.
* ``make signoff`` was run from a clean checkout: it rebuilt the GDS and the
  views in 15 minutes, to the same DEF as the build above, and its own
  scripts passed (scan shift, four-state reset check, SLVT share, floorplan
  targets, clock report). Its whole sign-off run was stopped, since the
  second run above had already read the same build, and memory was needed
  for the drop trial.
