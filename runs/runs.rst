Runs
====

One row per run that decided something. Slack is setup at SS with 5% OCV
and 25 ps uncertainty, ideal clocks; hold is at FF before any hold repair.
Area includes the 19 macros (16,324 um2).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - First synthesis, N = 2 to 5
     - RTL of about 06:40
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 24,852 to 33,346
     - ``synthesis.rst``
   * - First placement, no timing repair
     - RTL of about 06:40
     - placement
     - -278
     - -74.2
     - -15.6
     - 
     - 
     - 35,183
     - ``placement.rst``
   * - Placement with setup repair (CI flow)
     - 00204f9
     - placement
     - +19.4
     - 0.0
     - -15.0
     - 
     - 
     - 35,762
     - ``placement.rst``
   * - Clock tree
     - 1d63f06 to 64c5cdd
     - clock tree
     - +33.0
     - 0.0
     - +9.9
     - 
     - 
     - 
     - ``clock_tree_global_route.rst``
   * - Global route
     - 1d63f06 to 64c5cdd
     - global route
     - -100.8
     - -1.80
     - -19.6
     - 16,532 tracks
     - 
     - 
     - ``clock_tree_global_route.rst``
