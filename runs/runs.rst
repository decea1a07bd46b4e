Runs
====

One row per run that decided something. Slack is setup at SS with 5% OCV
and 25 ps uncertainty, and hold is at FF. Placement rows have ideal clocks
and hold before repair; later rows have the built tree, hold after repair,
and for routed rows the routing stage's own extraction. Area includes the
19 macros (16,324 um2).

Figures that rest on the memories' abstract models are estimates: timing
through memory pins (one typical view with a 10% derate), SRAM power and the
static drop, and DRC and LVS, which see each memory as an empty cell.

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
   * - Core memories on the flanks, first detailed route
     - 0492fa8
     - detailed route
     - +15.3
     - 0.0
     - +8.2
     - 8 tracks
     - 0
     - 37,069
     - ``routing.rst``
   * - scan_en free in the flow, frozen outline
     - 76336c1
     - detailed route
     - +23.9
     - 0.0
     - +8.9
     - 5 tracks
     - 0
     - 37,262
     - ``routing.rst``
   * - Whole sign-off run (sign-off's extraction, SS, TT and FF)
     - 76336c1
     - sign-off
     - +29.8
     - 0.0
     - +8.9
     -
     - 0
     - 37,092
     - ``signoff_first.rst``
   * - Memory grid attempt 1: M5 every 1.08 um over the memories
     - b5e7817 with the grid of a712690
     - detailed route
     - +15.7
     - 0.0
     - +8.2
     - 7 gcells, 1 track
     - 0
     - 37,342
     - ``ir_drop.rst``
   * - Memory grid attempt 2: and M6 every 5.4 um over the memories
     - b5e7817 with that grid
     - global route
     - +7.4
     - 
     - 
     - 22 gcells, 1 track
     - 
     - 
     - ``ir_drop.rst``
   * - Memory grid attempt 3: M6 over the corner memories only
     - 021df40
     - detailed route
     - +9.7
     - 0.0
     - +7.4
     - 6 gcells, 1 track
     - 0
     - 37,243
     - ``ir_drop.rst``
   * - Grid of attempt 1 kept, rebuilt from a clean checkout
     - a712690
     - detailed route
     - +15.7
     - 0.0
     - +8.2
     - 7 gcells, 1 track
     - 0
     - 37,342
     - ``signoff_release.rst``
   * - B0 change order, 10 ps hold uncertainty (hold at FF against it)
     - a712690
     - change order
     - +15.7
     - 0.0
     - +3.2
     - 
     - 0
     - 37,349
     - ``b0.rst``
   * - Whole sign-off run of A0, clean checkout (sign-off's extraction)
     - a712690
     - sign-off
     - +18.3
     - 0.0
     - +7.3
     - 
     - 0
     - 37,172
     - ``signoff_release.rst``
   * - Whole sign-off run of B0, same build (B0's limits; hold against 10 ps)
     - a712690
     - sign-off
     - +18.8
     - 0.0
     - +2.1
     - 
     - 0
     - 37,180
     - ``signoff_release.rst``, ``b0.rst``
   * - Memory grid attempt 4: extra M7 pairs over the corner memories
     - fb428bc
     - detailed route
     - +33.4
     - 0.0
     - +7.9
     - 6 gcells, 1 track
     - 0
     - 37,275
     - ``ir_drop.rst``
   * - B0 change order on attempt 4 (hold at FF against 10 ps)
     - fb428bc
     - change order
     - +33.4
     - 0.0
     - +2.8
     - 
     - 0
     - 37,281
     - ``b0.rst``
   * - A0 records renewed: sign-off ``slack``, ``placement`` and ``power`` with ``--record``
     - fb428bc
     - sign-off
     - +43.7
     - 0.0
     - +9.0
     - 
     - 
     - 37,105
     - ``signoff_release.rst``
   * - Whole sign-off run of B0 with ``--record`` (B0's limits; hold against 10 ps): SIGNOFF PASS
     - fb428bc
     - sign-off
     - +43.7
     - 0.0
     - +4.0
     - 
     - 0
     - 37,112
     - ``signoff_release.rst``, ``b0.rst``
   * - Release run of A0 on a clean checkout: SIGNOFF PASS
     - 3f4c6d4 (design of fb428bc)
     - sign-off
     - +43.7
     - 0.0
     - +9.0
     - 
     - 0
     - 37,105
     - ``signoff_release.rst``
   * - Release run of B0 on the same checkout (hold against 10 ps): SIGNOFF PASS
     - 3f4c6d4 (design of fb428bc)
     - sign-off
     - +43.7
     - 0.0
     - +4.0
     - 
     - 0
     - 37,112
     - ``signoff_release.rst``, ``b0.rst``
   * - Release 1.1, tree: leaves at 70 ps and up to 64 sinks, scan stitched by leaf net, hold repair with padding
     - 9ed56bb
     - detailed route
     - +22.6
     - 0.0
     - +6.6
     - 3 gcells, 1 track
     - 0
     - 36,714
     - ``clock_tree.rst``
   * - Release 1.1, tree: the same with a BUFx24 root and BUFx16f (rejected)
     - scratch settings on 9ed56bb
     - detailed route
     - -3.3
     - 
     - +1.4
     - 4 gcells, 1 track
     - 0
     - 36,662
     - ``clock_tree.rst``
   * - Release 1.1, placement without the placer's repairs (rejected)
     - scratch settings on 9ed56bb
     - detailed route
     - +3.9
     - 0.0
     - +8.4
     - 27 gcells, 2 tracks
     - 0
     - 36,466
     - ``clock_tree.rst``
   * - Release 1.1, memories within 80 um of their tap (rejected)
     - scratch settings on 08c1793
     - global route
     - +13.9
     - 
     - 
     - 14 gcells, 1 track
     - 
     - 
     - ``clock_tree.rst``
   * - Release 1.1: hold repair without padding, 15 ps on global routes
     - 08c1793
     - detailed route
     - +26.2
     - 0.0
     - +7.5
     - 2 gcells, 1 track
     - 0
     - 36,565
     - ``clock_tree.rst``
   * - Whole sign-off run of A0 with ``--record`` on a clean checkout: SIGNOFF OPEN, power goals of 1.1 open
     - f0653fb (design of 025d326)
     - sign-off
     - +34.4
     - 0.0
     - +5.1
     - 
     - 0
     - 36,565
     - ``signoff_1_1.rst``, ``clock_tree.rst``
   * - B0 of f0653fb, hold repaired to 2 ps past its uncertainty: sign-off's ``slack`` reads -0.4 ps at FF (whole run stopped)
     - f0653fb (design of 025d326)
     - sign-off
     - 
     - 
     - -0.4
     - 
     - 0
     - 
     - ``signoff_1_1.rst``
   * - B0, hold repaired to 5 ps past its uncertainty: sign-off's ``slack``, ``electrical`` and ``frozen`` with ``--record``: hold met, one clock-tree pin at 101.1 ps against 100 ps
     - b6a0639
     - sign-off
     - +34.4
     - 0.0
     - +2.9
     - 
     - 0
     - 36,572
     - ``signoff_1_1.rst``, ``b0.rst``
   * - Release 1.1, clock gates of one enable shared up to 64 registers (rejected)
     - scratch synthesis on 14c07da
     - global route
     - +3.6
     - 
     - 
     - 9 gcells, 2 tracks
     - 
     - 
     - ``clock_tree.rst``
   * - Release 1.1, gates shared up to 32 registers (rejected: port registers 31.7 ps apart)
     - scratch synthesis on 14c07da
     - detailed route
     - +21.7
     - 0.0
     - +5.4
     - 7 gcells, 1 track
     - 0
     - 
     - ``clock_tree.rst``
   * - Release 1.1, gates shared up to 24 registers (rejected)
     - scratch synthesis on 14c07da
     - global route
     - +6.4
     - 
     - 
     - 81 gcells, 2 tracks
     - 
     - 
     - ``clock_tree.rst``
   * - Release 1.1, gates shared up to 16 registers, 1.1's tree settings
     - scratch synthesis on 14c07da
     - global route
     - +3.0
     - 
     - 
     - 13 gcells, 1 track
     - 
     - 
     - ``clock_tree.rst``
   * - Release 1.1, tree cells at most 60 um apart, 1.1's netlist (rejected: clock pin wire at 104 ps, port registers 34.9 ps apart)
     - scratch settings on 14c07da
     - detailed route
     - +14.2
     - 0.0
     - +7.4
     - 1 gcell, 1 track
     - 0
     - 36,345
     - ``clock_tree.rst``
   * - Release 1.1, gates up to 32, every clock net at 80 ps (rejected: port registers 33.8 ps apart)
     - scratch settings on 14c07da
     - detailed route
     - +19.6
     - 0.0
     - +9.2
     - 4 gcells, 1 track
     - 0
     - 36,106
     - ``clock_tree.rst``
   * - Release 1.1, gates up to 16, every clock net at 80 ps, hold to 15 ps on global routes (7,383 hold buffers)
     - scratch settings on 14c07da
     - detailed route
     - +11.3
     - 0.0
     - +7.8
     - 6 gcells, 1 track
     - 0
     - 36,250
     - ``clock_tree.rst``
   * - Release 1.1 as built: gates up to 16, every clock net at 80 ps, hold to 13 ps on global routes
     - 813149a
     - detailed route
     - +11.8
     - 0.0
     - +5.5
     - 5 gcells, 1 track
     - 0
     - 36,185
     - ``clock_tree.rst``
   * - Whole sign-off run of A0 with ``--record`` on a clean checkout: SIGNOFF PASS, both power goals met
     - 11a7fc9 (design of 813149a)
     - sign-off
     - +22.8
     - 0.0
     - +5.7
     - 
     - 0
     - 36,185
     - ``signoff_1_1.rst``, ``clock_tree.rst``
   * - Whole sign-off run of B0 with ``--record`` on the same checkout: SIGNOFF PASS, 52 cells added
     - 11a7fc9 (design of 813149a)
     - sign-off
     - +22.0
     - 0.0
     - +0.7
     - 
     - 0
     - 36,189
     - ``signoff_1_1.rst``, ``b0.rst``
   * - Release runs (``--release``) of A0 and B0 on a clean checkout: SIGNOFF PASS for both, every recorded figure matched
     - ddb0d13 (design of 813149a)
     - sign-off
     - +22.8
     - 0.0
     - +5.7 (B0 +0.7)
     - 
     - 0
     - 36,185
     - ``signoff_1_1.rst``
   * - Release 1.2, 76 spare groups (1,900 cells) placed after global placement, A0 routed
     - 255351b
     - detailed route
     - +22.1
     - 0.0
     - +6.8
     - 7 gcells, 1 track
     - 0
     - 36,397
     - ``spares.rst``
   * - Release 1.2, B0's order on that A0 with OpenROAD's extraction: 46 cells added
     - 255351b
     - change order
     - +31.1
     - 0.0
     - +5.2 (10 ps uncertainty)
     - 
     - 0
     - 
     - ``b0.rst``
   * - Release 1.2, B1 on spares, routed on M2 to M4 with tapped nets branched (rejected: 7 cut shorts, 2 shorts, 3 end-of-line faults at sign-off)
     - scratch settings on 09c463f
     - change order
     - +31.1
     - 0.0
     - +5.2 (10 ps uncertainty)
     - 
     - 12
     - 
     - ``b1.rst``
   * - Release 1.2, B1 as built: 33 spares, 60 nets routed again, masks M2 to M4 and V1 to V3
     - 6c94329
     - change order
     - +31.1
     - 0.0
     - +5.2 (10 ps uncertainty)
     - 
     - 0
     - 
     - ``b1.rst``
   * - Whole sign-off run of A0 with ``--record`` on a clean checkout: SIGNOFF PASS, 28 checks
     - 6c94329
     - sign-off
     - +31.1
     - 0.0
     - +7.6
     - 
     - 0
     - 36,397
     - ``signoff_1_2.rst``, ``spares.rst``
   * - Whole sign-off run of B0 with ``--record`` on the same checkout: SIGNOFF PASS, 29 checks, 46 cells added
     - 6c94329
     - sign-off
     - +31.1
     - 0.0
     - +4.7 (10 ps uncertainty)
     - 
     - 0
     - 36,401
     - ``signoff_1_2.rst``, ``b0.rst``
   * - Whole sign-off run of B1 with ``--record`` on the same checkout: SIGNOFF OPEN, 28 checks passed, ``frozen`` open on ``layer/M1`` (a ``tool:`` row)
     - 6c94329
     - sign-off
     - +31.1
     - 0.0
     - +4.7 (10 ps uncertainty)
     - 
     - 0
     - 36,401
     - ``signoff_1_2.rst``, ``b1.rst``
   * - Release runs (``--release``) on a clean checkout: SIGNOFF PASS for A0 (29 checks) and B0 (30 checks), every recorded figure matched; B1's release run stopped unfinished at the session's end
     - 45206f5 (design of 6c94329)
     - sign-off
     - +31.1
     - 0.0
     - +7.6 (B0 +4.7)
     - 
     - 0
     - 36,397
     - ``signoff_1_2.rst``
   * - Release 1.3, A0 from the repaired RTL, synthesis to routing with release 1.2's flow
     - 11f7904
     - routing
     - +27.3
     - 0.0
     - +3.7
     - 
     - 0
     - 36,112
     - ``release_1_3.rst``
   * - Release 1.3, B0's order on it: 86 cells added, 170 nets routed again
     - 11f7904
     - change order
     - +33.2
     - 0.0
     - +5.1 (10 ps uncertainty)
     - 
     - 0
     - 
     - ``release_1_3.rst``
   * - Release 1.3, B1 with release 1.2's clusters on the new nets (rejected: 5 nets over 100 ps)
     - scratch map on 11f7904
     - change order
     - +33.2
     - 0.0
     - +5.1 (10 ps uncertainty)
     - 
     - 10 (scratch layout)
     - 
     - ``release_1_3.rst``
   * - Release 1.3, B1 with the read gates decoding the registers' outputs (rejected: 67 nets routed again against 60)
     - scratch map on 11f7904
     - change order
     - +33.2
     - 0.0
     - +5.1 (10 ps uncertainty)
     - 
     - 
     - 
     - ``release_1_3.rst``
   * - Release 1.3, B1 with 60 nets (rejected: an M1-M2 via past its pin removed, ``make m1-vias``)
     - scratch map on 11f7904
     - change order
     - +33.2
     - 0.0
     - +5.1 (10 ps uncertainty)
     - 
     - 
     - 
     - ``release_1_3.rst``
   * - Release 1.3, B1 as first built: 33 spares, 59 nets routed again, masks M2 to M6 and V1 to V5
     - 11f7904
     - change order
     - +33.2
     - 0.0
     - +5.1 (10 ps uncertainty)
     - 
     - 
     - 
     - ``release_1_3.rst``
   * - Whole sign-off run of A0 with ``--record`` on a clean checkout: SIGNOFF PASS, 28 checks
     - e768eae
     - sign-off
     - +33.6
     - 0.0
     - +4.3
     - 
     - 0
     - 36,112
     - ``release_1_3.rst``
   * - Whole sign-off run of B0 with ``--record`` on the same checkout: SIGNOFF PASS, 29 checks, 86 cells added
     - e768eae
     - sign-off
     - +33.6
     - 0.0
     - +5.1 (10 ps uncertainty)
     - 
     - 0
     - 36,118
     - ``release_1_3.rst``
   * - Whole sign-off run of B1 with ``--record`` on the same checkout: SIGNOFF FAIL, 27 checks passed, ``routing`` failed on 3 V1 cut shorts and 1 V3 cut spacing fault at branch anchors, ``frozen`` open
     - e768eae
     - sign-off
     - +33.6
     - 0.0
     - +5.1 (10 ps uncertainty)
     - 
     - 4 (sign-off's router check)
     - 36,118
     - ``release_1_3.rst``
   * - B1's order with the splice and anchor fix: 59 nets routed again, 5 doubled vias left out
     - 4d3dfcf
     - change order
     - +33.2
     - 0.0
     - +5.1 (10 ps uncertainty)
     - 
     - 
     - 
     - ``release_1_3.rst``
   * - Whole sign-off run of B1 with ``--record`` on the same checkout at 4d3dfcf: SIGNOFF OPEN, 28 checks passed, ``frozen`` open on ``layer/M1`` (a ``tool:`` row)
     - 4d3dfcf
     - sign-off
     - +33.6
     - 0.0
     - +5.2 (10 ps uncertainty)
     - 
     - 0
     - 36,118
     - ``release_1_3.rst``
   * - Release run (``--release``) of A0 on a clean checkout: SIGNOFF PASS, 29 checks, 19 of 19 recorded figures matched
     - f7b2221
     - sign-off
     - +33.6
     - 0.0
     - +4.3
     - 
     - 0
     - 36,112
     - ``release_1_3.rst``
   * - Release run of B0 on the same checkout: SIGNOFF PASS, 30 checks, 20 of 20 recorded figures matched
     - f7b2221
     - sign-off
     - +33.6
     - 0.0
     - +5.1 (10 ps uncertainty)
     - 
     - 0
     - 36,118
     - ``release_1_3.rst``
   * - Release run of B1 on the same checkout: SIGNOFF FAIL, 29 checks passed, ``frozen`` failed on ``layer/M1`` (the ``tool:`` row), 19 of 19 recorded figures matched
     - f7b2221
     - sign-off
     - +33.6
     - 0.0
     - +5.2 (10 ps uncertainty)
     - 
     - 0
     - 36,118
     - ``release_1_3.rst``
