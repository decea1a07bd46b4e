Placement at full size
======================

The floorplan follows the plan. At commit 00204f9 the core is 269.03 by
207.36 um (1.3:1), sized for 60% utilization from the synthesized netlist
with scan flops. The delay buffer sits in the south-west corner, the
parse-graph memory in the west region, two pairs of flow-table bank columns
flush with the north edge, the cores' memories back to back in the centre,
and the edit-program memory in the east region. Scan flops are swapped in
after the floorplan and stitched by location into eight chains after a first
global placement.

Timing through the memories' pins rests on their one typical view with a
10% derate, so slack on those paths is an estimate.

.. image:: place.png

First run: no timing repair
---------------------------

The placement stage ran only ``repair_design``. Setup at SS missed by 278 ps
(TNS -74.2 ns), spread over the core's memory stage, the modifier's checksum
sums and the flow-table banks' write-data path. Synthesis had reported the
design as met, so its wire estimate was about 250 ps optimistic for this
floorplan.

Fix: the placement stage now runs ``repair_timing -setup`` after
``repair_design``. We also moved the flow-table write data into a bank-side
register before the memory, and took the window multiplexer off the edit
program's branch test, each a register stage that the schedule already had
room for (commit e09e8f3).

Second run: CI flow at commit 00204f9
-------------------------------------

::

    worst slack max 19.35
    tns max 0.00
    worst slack min -15.01
    Design area 35762 um^2 64% utilization.

==============================  ==========  ==========
Figure                          First run   CI flow
==============================  ==========  ==========
WNS at SS (ps)                  -278        +19.4
TNS at SS (ns)                  -74.2       0.0
Hold at FF (ps), before repair  -15.6       -15.0
Utilization after placement     64.3%       64%
==============================  ==========  ==========

The paths named in the design review, in the CI run:

==========================================  ==========
Path                                        Slack (ps)
==========================================  ==========
Extractor offset loop (``base_step``)       +20.7
Type compare to parse-graph address         +19.4
Core branch to imem address                 +21.5
Flow table, worst                           +71.5
Modifier, worst                             +24.5
==========================================  ==========

The hold misses are all at memory input pins, which need 50 ps of hold. They
are left to hold repair after the clock tree. The placed netlist is proved
equivalent to the RTL with ``scan_en`` held low (equivalence check, 58 s).

Not run: clock tree, routing and the sign-off timing with extracted
parasitics. Slack here uses placement estimates with ideal clocks.

Pictures from the CI run: ``floorplan.png``, ``place.png`` and the placement
density map ``place_density.png``.
