Sign-off of A0 and B0 from a clean checkout
===========================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14`` ran on a fresh clone
of commit a712690 with an empty build folder. It synthesized, laid out and
routed A0, merged its GDS and wrote its views, ran the B0 change order and
built B0's GDS and views, then ran the whole sign-off run of A0
(``signoff/hpe.toml``), the whole run of B0 (``signoff/hpe_b0.toml``), both
with ``--record``, and the own scripts.

Figures that rest on the memories' abstract models are estimates: timing
through memory pins (one typical view with a 10% derate), SRAM power and the
static drop, and DRC and LVS, which see each memory as an empty cell.

The run
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Commit
     - a712690, cloned into an empty folder with an empty build folder
   * - Command
     - ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14``
   * - Rebuild of both revisions to GDS and views
     - 10 minutes (synthesis, layout at 8 threads, GDS, views, B0 change order, its GDS and views)
   * - A0 whole sign-off run
     - 4,985 s, SIGNOFF OPEN (27 passed, goals open on the drop share)
   * - B0 whole sign-off run
     - 5,013 s, SIGNOFF OPEN hpe_b0, run alone after ``make signoff`` (see below)
   * - Own scripts
     - all 10 pass: scan shift of A0 and B0, four-state reset, SLVT share of A0 and B0, floorplan targets, clock report, cell classes, B0 change report, B0 equivalence
   * - Wall time of ``make signoff``
     - 5,836 s (1 h 37 min), with B0's whole run stopped as below; B0's run alone took 5,013 s more
   * - Peak memory
     - 16.1 GB in the largest process (sign-off's own); 37.5 GB in use on the machine at most, while a CI rehearsal ran beside the A0 run, and 26.8 GB at most after it ended
   * - Verdict of ``make signoff``
     - exit 2, "2 failing": A0's SIGNOFF OPEN, which is not a pass, and B0's run that was stopped

The A0 run's parts took longest in the timing audits (``sdc``,
``constrained``, ``exceptions`` and ``clocks``, single-threaded, 4,960 s)
and the routing check (4,043 s). To finish B0 within the session, B0's
whole run was first started by hand 60 minutes into A0's, in the same
checkout with the same command and its own output folder, held to 24 GB of
memory so that it could not take A0's. The run that ``make signoff`` then
started for B0 was stopped after 6 s, and ``make signoff`` went on to the
own scripts. The run beside it reached the 24 GB bound 18 minutes in, when
the memory bound's own out-of-memory handler stopped sign-off's main
process (11.6 GB) after ``lock``, ``design``, ``size``, ``placement``,
``bench``, ``coverage``, ``grid``, ``crossings`` and ``equiv`` had passed.
B0's whole run was then run alone in the same checkout, after ``make
signoff`` had ended: ``signoff run signoff/hpe_b0.toml -j 14 --record --out
build/signoff/hpe_b0``. So this pass of ``make signoff`` shows A0's run and
every own script, and B0's verdict is that of the run after it, on the same
build.

The routed A0 DEF of this run is byte for byte the DEF of the grid's first
trial (attempt 1 in ``ir_drop.rst``), and B0's DEF equals the one that
``make b0`` gave in the working tree, so the records that quote those
builds hold for this run.

An earlier pass on commit ac410d1, with the grid of attempt 3, rebuilt
everything in 715 s and passed all own scripts, but sign-off refused both
runs: a release compares figures with the record, so ``--record`` and
``--release`` can't share a run. That pass took no further part.

A0
--

``signoff run signoff/hpe.toml -j 14 --record`` took 4,985 s and ended with
SIGNOFF OPEN: 27 checks pass, the ``goals`` check misses one goal, and the
miss is the one listed in ``signoff/pending``::

  OPEN  goals        3 of 4 items passed, 0 s
  SIGNOFF OPEN hpe (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals that pass are the throughput (32 cycles per header, at most 32)
and the frozen outline (57,885 um2). The goal that misses is the block's
1% share of the drop: ``1.1919 (at most 1)`` on VSS, from ``ir``::

  ir pass 1.0383 % (at most 2), 7.27 mV at u_extractor.u_graph.u_macro (10.52, 198.72)
  ir pass 1.1919 % (at most 2), 8.34 mV at u_modifier.u_memory.u_macro (262.936, 198.336)

Not applicable: ``frozen`` (A0 freezes nothing), ``antenna`` (the kit has
no antenna rules), ``rebuilt`` (no committed view), ``levels`` (one level),
``faults`` (none listed) and ``record``, which wrote 17 figures to
``runs/signoff.csv`` instead of comparing them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ``func``, SS / TT / FF
     - +18.3 / +144.9 / +201.5 ps (e)
   * - Setup slack, ``shift``, SS / TT / FF
     - +427.6 / +534.4 / +594.6 ps (e)
   * - Hold slack, both modes, SS / TT / FF (5 ps uncertainty)
     - +22.0 / +14.4 / +7.3 ps (e)
   * - Worst transition, SS / FF (150 ps)
     - 120.7 / 80.9 ps
   * - Farthest ``clk`` port register from the registers' mean arrival, SS (at most 41.7 ps)
     - 10.1 ps
   * - Clock slew at the registers, TT (60 ps)
     - 31.8 ps
   * - Placed cells, cell area, utilization
     - 135,441, 20,849 um2, 66.9%
   * - Router and DRC deck violations
     - 0 and 0
   * - Power at the workload, TT
     - 110.1 mW, SRAMs 92.3 mW (e)
   * - Static drop, VDD / VSS (2%; share 1%)
     - 1.04% / 1.19% (e)
   * - Coverage, lines / branches
     - 99.0% / 98.4%
   * - Mutants, all / control logic
     - 90% / 95%

(e) marks an estimate, as above.

B0
--

``signoff run signoff/hpe_b0.toml -j 14 --record`` on the same build took
5,013 s and ended with::

  SIGNOFF OPEN hpe_b0 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Passed: ``lock``, ``design``, ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``size``, ``equiv``, ``rtl``, ``structure``, ``crossings``, ``frozen``, ``placement``, ``macros``, ``grid``, ``routing``, ``power``, ``ir``, ``drc``, ``lvs``, ``corners``, ``parasitics``, ``slack``, ``clocks``, ``electrical``, ``sdc``, ``constrained``, ``exceptions``.
Open: ``goals``. Failed: none.
Not applicable: ``antenna``, ``rebuilt``, ``levels``, ``faults``, ``record``.

The goals of B0::

  32 (at most 32)
  57885 (at least 57885)
  57885 (at most 57886)
  1.1919 (at most 1)
  103 (at most 2500)

The drop::

  1.0383 % (at most 2), 7.27 mV at u_extractor.u_graph.u_macro (10.52, 198.72)
  1.1919 % (at most 2), 8.34 mV at u_modifier.u_memory.u_macro (262.936, 198.336)

The frozen table, against A0's routed DEF::

  clock_tree: 0 changes
  placement: 0 changes
  logic: 0 changes
  ports: 0 changes
  pins: 0 changes
  pin_order: 0 changes
  outline: 0 changes

Setup slack at SS in ``func`` is +18.8 ps (e), hold slack at FF with the
10 ps uncertainty +2.1 ps (e), power 110.1 mW (e).
``runs/b0.rst`` has the before-and-after table.

Worst paths
-----------

From ``make worst-paths`` on A0's routed database with the sign-off run's
own parasitics (its worst setup slack is 0.3 ps from sign-off's). Depth
counts the cells after the launching register, buffers included. Places are
the lower-left corners of the start and end cells, in um.

Setup at SS, ``func``:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Depth
     - Start
     - At
     - End
     - At
   * - +18.6
     - 12
     - ``in_tvalid``
     - port 0,122
     - ``u_ingress.in_tready$_DFF_P_/D``
     - 24,122
   * - +20.3
     - 9
     - ``in_tvalid``
     - port 0,122
     - ``u_ingress.discard$_DFF_P_/D``
     - 22,123
   * - +28.0
     - 19
     - ``g_core[1].u_core.fwd_b_x[0]$_DFF_P_/QN``
     - 35,84
     - ``g_core[1].u_core.result_m1[28]$_DFF_P_/D``
     - 27,95
   * - +28.6
     - 18
     - ``g_core[1].u_core.fwd_b_x[0]$_DFF_P_/QN``
     - 35,84
     - ``g_core[1].u_core.result_m1[29]$_DFF_P_/D``
     - 27,95
   * - +30.0
     - 19
     - ``u_modifier.u_program.e2_terms[72]$_DFFE_PP_/QN``
     - 240,23
     - ``u_modifier.u_program.sum_value[18]$_DFFE_PP_/D``
     - 230,13

Hold at FF, ``func``:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Depth
     - Start
     - At
     - End
     - At
   * - +7.3
     - 0
     - ``g_core[1].u_core.u_mmio.ft_rdata[60]$_DFF_P_/QN``
     - 145,86
     - ``u_flow_table.u_xbar.rsp_data[444]$_DFF_P_/SI``
     - 147,86
   * - +7.9
     - 0
     - ``g_core[1].u_core.u_mmio.ometa_lo[31]$_DFF_P_/QN``
     - 149,70
     - ``g_core[0].u_core.u_mmio.hdr_trunc$_DFFE_PP_/SI``
     - 149,70
   * - +8.7
     - 0
     - ``g_core[0].u_core.u_mmio.meta[25]$_DFFE_PP_/QN``
     - 131,76
     - ``u_flow_table.g_bank[5].u_bank.write_data_b[17]$_DFF_P_/SI``
     - 131,79
   * - +8.7
     - 0
     - ``u_extractor.g_window[1].g_beat[2].row[100]$_DFF_P_/QN``
     - 47,156
     - ``u_extractor.g_window[1].g_beat[1].row[100]$_DFF_P_/SI``
     - 47,157
   * - +8.9
     - 0
     - ``u_flow_table.g_bank[0].u_bank.u_sram.rdata[37]$_DFFE_PP_/QN``
     - 145,82
     - ``u_flow_table.g_bank[2].u_bank.u_sram.rdata[41]$_DFFE_PP_/SI``
     - 147,77

Hold at FF, ``shift``:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Depth
     - Start
     - At
     - End
     - At
   * - +7.3
     - 0
     - ``g_core[1].u_core.u_mmio.ft_rdata[60]$_DFF_P_/QN``
     - 145,86
     - ``u_flow_table.u_xbar.rsp_data[444]$_DFF_P_/SI``
     - 147,86
   * - +7.9
     - 0
     - ``g_core[1].u_core.u_mmio.ometa_lo[31]$_DFF_P_/QN``
     - 149,70
     - ``g_core[0].u_core.u_mmio.hdr_trunc$_DFFE_PP_/SI``
     - 149,70
   * - +8.7
     - 0
     - ``g_core[0].u_core.u_mmio.meta[25]$_DFFE_PP_/QN``
     - 131,76
     - ``u_flow_table.g_bank[5].u_bank.write_data_b[17]$_DFF_P_/SI``
     - 131,79
   * - +8.7
     - 0
     - ``u_extractor.g_window[1].g_beat[2].row[100]$_DFF_P_/QN``
     - 47,156
     - ``u_extractor.g_window[1].g_beat[1].row[100]$_DFF_P_/SI``
     - 47,157
   * - +8.9
     - 0
     - ``u_flow_table.g_bank[0].u_bank.u_sram.rdata[37]$_DFFE_PP_/QN``
     - 145,82
     - ``u_flow_table.g_bank[2].u_bank.u_sram.rdata[41]$_DFFE_PP_/SI``
     - 147,77

What limits the clock. The two worst setup ends are the ingress
acceptance: ``in_tvalid`` arrives 375 ps after the clock at the west pins
and decides, through 9 to 12 cells, whether the next beat is taken
(``in_tready``) or dropped. The next ones, 10 ps behind, are logic of 19
cells inside the core (the forwarded operand into the execute result) and
the modifier (the checksum sum of the edit program). The offset loop of the
extractor, which the plan expected to bind, is not among the five. A faster
speed grade would have to take ``in_tvalid`` out of the same-cycle
acceptance decision (register it, or take the input budget below 375 ps)
and split the core's forward-and-execute path and the modifier's checksum
sum over two cycles. SLVT, at 7.2% of cells against the 35% cap, is a
reserve that this build leaves unused; its gain on these paths was not
measured.

The core whose execute path is third (``g_core[1]``) has those registers
in the west region, beyond the west flank, beside the extractor. The placer
put part of that core there, while its memories stand in the west flank's
column; the path itself is local.

The five worst hold ends are the same in both modes: scan stitches from one
flop's output to the next flop's scan input, with no cell between, in the
centre and the extractor windows. Hold is repaired to a 10 ps margin over
the 5 ps uncertainty in the flow, and these ends keep 7 to 9 ps.

Against the README
------------------

The README's table now quotes this run. Against the figures that it gave
before, from the build of 76336c1 and its whole run:

.. list-table::
   :header-rows: 1

   * - Figure
     - 76336c1
     - a712690 (this run)
     - Why it moved
   * - Setup slack, ``func``, SS
     - +29.8 ps
     - +18.3 ps
     - The memory grid changed the placement: the worst path is now the ingress acceptance
   * - Hold slack, FF
     - +8.9 ps
     - +7.3 ps
     - Same cause; both meet the 5 ps uncertainty
   * - Static drop, VDD / VSS
     - 1.71% / 1.68% (after the new feed rows)
     - 1.04% / 1.19%
     - Memory grid (``ir_drop.rst``)
   * - Placed cells
     - 133,301
     - 135,441
     - More hold buffers (15,465 against 12,734)
   * - Hold buffers, share of cell area
     - 4.8%
     - 5.9%
     - As above
   * - SLVT share
     - 8.2%
     - 7.2%
     -
   * - Power at the workload
     - 111.6 mW
     - 110.1 mW
     - Clock power 10.9 against 12.4 mW; not analysed further
   * - Coverage, mutants
     - 99.0% / 98.4%, 90% / 95%
     - the same
     - Same RTL and bench

Not run
-------

* ``signoff run --release`` on either configuration. Sign-off compares a
  release with the recorded figures, so a release needs a recorded whole
  run first (``--record`` and ``--release`` can't share a run), and a third
  and fourth whole run did not fit this session. With the drop share open,
  a release run would fail on it in any case.
* A single ``make signoff`` pass that runs B0's whole run itself; see above.
* Current density in the grid, which sign-off leaves to the project.
