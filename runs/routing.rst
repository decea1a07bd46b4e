First detailed route
====================

The wall of core memories in the centre overflowed global routing by 16,532
tracks (``clock_tree_global_route.rst``). We moved the core memories to the
flanks and took the block through detailed routing, extraction and the GDS
merge. All figures below are from the run of commit 0492fa8 (RTL with the
ring-bridge change, M6 straps every 10.8 um), made with ``make gds views``
on 8 threads.

Figures that rest on the memories' abstract models are estimates: timing
through memory pins (one typical view with a 10% derate), SRAM power and the
static drop, and DRC and LVS, which see each memory as an empty cell.

Floorplan change
----------------

Each flank now holds its flow-table pair and, in front of the inner bank
column, a column of four core memories facing the centre (cores 0 and 1 on
the west, 2 and 3 on the east). The centre is free of macros, so the
crossbar and the header fields cross it on every layer.

.. image:: floorplan_flanks.png

Three smaller changes followed from reading the congestion report of each
trial at global route:

* The first trial left 1,582 gcells over, all horizontal and over the core
  memory columns, where M6 is the only horizontal layer. Global routing now
  keeps 90% of M6 instead of 75%, since M6 over the flanks carries long
  straight runs with no pin access (29 gcells over).
* The rest sat at the memories' pin edge, where the pins leave on M4 and the
  bank buses come down from M6. A soft keep-out of 4 um in front of the
  memories keeps cells off that edge (5 gcells over).
* The first detailed route left 16 violations, all M4 spacing and shorts at
  the ends of stacked macros, where a pin at one memory's end met the next
  memory's obstruction. Stacked memories now stand 0.96 um (20 M4 tracks)
  apart, and the router closed with none.

With the ring-bridge change the placement moved and 20 gcells were one track
over, above the limit of 10 that the routing stage sets before detailed
routing. The M6 straps then went from every 5.4 um to every 10.8 um, like
the M7 straps, which gave back about 7% of M6:

::

    [INFO GRT-9010] 8 gcell edges exceed the adjusted capacity by 8 tracks; all have free tracks.
    route: 8 congested gcells, at most 1 tracks over, 0 over the west flow-table pair, 3 over the east pair
    route: setup slack 11.0 ps on global routes
    route: 0 violations left by the router

.. image:: congestion_flanks.png

Results
-------

The first column is the wall of the earlier floorplan. The second is the run
of commit 0492fa8, which the first whole sign-off run read
(``signoff_first.rst``). The third is the run of commit 76336c1, in which the
flow reads the constraints with ``scan_en`` free, so that repair builds the
scan_en tree to the slew limit, with the outline frozen at the same size.

.. list-table::
   :header-rows: 1

   * - Figure
     - Wall in the centre
     - 0492fa8
     - 76336c1
   * - Congested gcells at global route
     - 8,661
     - 8
     - 5
   * - Overflow (tracks)
     - 16,532
     - 8
     - 5
   * - Setup WNS on global routes (ps)
     - -100.8
     - +11.0
     - +12.2
   * - Router violations
     - not run
     - 0
     - 0
   * - Setup WNS at SS, extracted (ps)
     -
     - +15.3
     - +23.9
   * - Hold WNS at FF / SS, extracted (ps)
     -
     - +8.2 / +19.0
     - +8.9 / +20.6
   * - Nets over 100 ps at SS / FF
     -
     - 8 / 2
     - 2 / 0
   * - Hold ends under 10 ps at SS / FF
     -
     - 0 / 17
     - 0 / 20
   * - Placed cells (no taps or fill)
     -
     - 132,545
     - 133,301
   * - Cell area (um2, no taps, fill or macros)
     -
     - 20,576
     - 20,769
   * - Hold buffers
     -
     - 13,640 (1,079 um2, 5.2%)
     - 12,734 (1,002 um2, 4.8%)
   * - SLVT share
     -
     -
     - 8.2%
   * - Utilization after routing
     -
     - 66%
     - 67%

The slack and the counts come from the routing stage's own extraction
(``rcx_patterns.rules``) with both corners loaded. The nets over 100 ps and
the hold ends under 10 ps answer DR-09: the A0 flow repairs slew to 100 ps
and hold to a 10 ps margin, and leaves these for the B0 ECO. Note that the
routing stage counts slew on what its constraints time: with ``scan_en``
under case analysis (0492fa8) the scan_en tree was not counted, and sign-off
later found 4,119 pins over 150 ps on it. A session with the FF corner
alone, used to write the FF timing model, gives hold +8.1 ps (0492fa8).

The placed cells of 0492fa8 fall into the regions as planned (DR-20): 8,398
um2 in the centre (56% of it), 4,406 um2 in the west region and 3,883 um2 in
the east region (56% and 59% of their rows).

The routed netlist of 76336c1 is equivalent to the RTL with ``scan_en`` held
low (55 s). Its clock report gives 18.3 ps of skew at SS and 14.1 ps at FF
over the clk port registers.

Each stage took, on 8 threads: synthesis 38 s, floorplan and placement
2.5 min, clock tree 1.5 min, routing with extraction 2.5 min, GDS 1.5 min,
and the three timing models 3 min.

Not run and unchecked
---------------------

* Timing at TT, and timing with sign-off's own extraction and derates: see
  the sign-off record.
* The GDS holds the memories as empty cells, since the kit has no layout
  for them; sign-off's DRC and LVS read it as the kit's own flow leaves it.
