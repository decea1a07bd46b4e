Sign-off of release 1.0
=======================

Release 1.0 is the design of commit fb428bc: the RTL frozen at 0492fa8 and
the fourth memory grid (``ir_drop.rst``). The grid change moved the
placement, and with it setup at SS from +18.3 to +43.7 ps, more than the 2%
of the period (16.7 ps) by which a release may differ from the recorded
figures. The figures were therefore recorded again before the release runs:

* A0: ``signoff run signoff/hpe.toml --only slack,placement --record``
  (1,639 s) and ``--only power --record`` (2,618 s). These renew A0's
  slack, cell area and power. A0's other recorded figures (bench cycles,
  cell count after synthesis, die, wire length, endpoints, exceptions)
  come from the whole run of a712690 and are compared by the release run.
* B0: ``signoff run signoff/hpe_b0.toml -j 12 --record``, a whole run on
  the working build of fb428bc (5,450 s, 17.8 GB in the largest process):
  SIGNOFF PASS.

The release runs then came from ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=14`` on a fresh clone of commit 3f4c6d4 (fb428bc with the
records), whose build folder already held both revisions from ``make gds
views b0-gds b0-views`` on the same clone (26.7 minutes, beside the sign-off
runs above). That build's routed A0 DEF, B0 DEF and A0 GDS are byte for
byte those of the working build on which the records were made.

Figures that rest on the memories' abstract models are estimates: timing
through memory pins (one typical view with a 10% derate), SRAM power and the
static drop, and DRC and LVS, which see each memory as an empty cell.

.. list-table::
   :header-rows: 1

   * - Run
     - Time
     - Verdict
   * - A0, ``--only slack,placement --record``
     - 1,639 s
     - SIGNOFF PARTIAL, both pass
   * - A0, ``--only power --record``
     - 2,618 s
     - SIGNOFF PARTIAL, power passes
   * - B0, whole run, ``--record``
     - 5,450 s
     - SIGNOFF PASS, 29 passed
   * - Clean clone, ``make gds views b0-gds b0-views``
     - 1,601 s
     - byte-identical DEF and GDS
   * - A0, whole run, ``--release``
     - 5,219 s
     - SIGNOFF PASS hpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   * - B0, whole run, ``--release``
     - 4,624 s
     - SIGNOFF PASS hpe_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   * - Own scripts of ``make signoff``
     - 
     - 10 of 10 pass
   * - ``make signoff`` in all, both release runs and the own scripts
     - 10,044 s
     - exit 0; 19.1 GB in the largest process

A0
--

The release run of ``signoff/hpe.toml``::

  SIGNOFF PASS hpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Passed: ``lock``, ``design``, ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``size``, ``equiv``, ``rtl``, ``structure``, ``crossings``, ``placement``, ``macros``, ``grid``, ``routing``, ``power``, ``ir``, ``drc``, ``lvs``, ``corners``, ``parasitics``, ``slack``, ``clocks``, ``electrical``, ``sdc``, ``constrained``, ``exceptions``, ``goals``, ``record``.
Open: none. Failed: none.
Not applicable: ``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults``.

The drop::

  0.84029 % (at most 2), 5.88 mV at g_core[2].u_core.u_imem.u_macro (184.034, 188.688)
  0.80771 % (at most 2), 5.65 mV at u_extractor.u_graph.u_macro (10.52, 198.336)

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ``func``, SS / TT / FF
     - +43.7 / +153.2 / +204.9 ps (e)
   * - Setup slack, ``shift``, SS / TT / FF
     - +356.6 / +483.1 / +554.5 ps (e)
   * - Hold slack, both modes, SS / TT / FF
     - +21.4 / +14.3 / +9.0 ps (e)
   * - Worst transition, SS / FF
     - 125.9 / 78.0 ps
   * - Farthest ``clk`` port register from the registers' mean arrival
     - 14.5 ps
   * - Clock slew at the registers, TT
     - 26.1 ps
   * - Placed cells, cell area, utilization
     - 134,078, 20,782 um2, 66.8%
   * - Router and DRC deck violations
     - 0 and 0
   * - Power at the workload, TT
     - 110.3 mW, SRAMs 92.3 mW, clock 11.1 mW (e)
   * - Static drop, VDD / VSS (2%; share 1%)
     - 0.84% / 0.81% (e)
   * - Coverage, lines / branches
     - 99.0% / 98.4%
   * - Mutants, all / control logic
     - 90% / 95%

(e) marks an estimate, as above.

The release compared each recorded figure with ``runs/signoff.csv``::

  listed: 0 figures are not in runs/signoff.csv (--record writes them)
  measured: 0 recorded figures were not measured
  bench_cycles: 73881, recorded as 73881 (within 1.48e+03)
  bench_cycles_per_header: 32, recorded as 32 (within 0.64)
  bench_workload_end_ns: 49868, recorded as 49868 (within 997)
  bench_workload_start_ns: 44553, recorded as 44553 (within 891)
  cell_area_um2: 20782, recorded as 20782 (within 416)
  core_area_um2: 55808, recorded as 55808 (within 1.12e+03)
  die_area_um2: 57885, recorded as 57885 (within 1.16e+03)
  excepted_endpoints: 352, recorded as 352 (within 0.02)
  exceptions: 14, recorded as 14 (within 0.02)
  hold_slack_ns: 0.00901, recorded as 0.00901 (within 0.0167)
  max_delays_ns: 0.833, recorded as 0.833 (within 0.0167)
  period_ns: 0.833, recorded as 0.833 (within 0.0167)
  power_mw: 110.26, recorded as 110.26 (within 2.21)
  setup_slack_ns: 0.043719, recorded as 0.043719 (within 0.0167)
  synth_cells: 91281, recorded as 91281 (within 1.83e+03)
  timed_endpoints: 1.1695e+05, recorded as 1.1695e+05 (within 2.34e+03)
  wire_length_um: 1.4818e+06, recorded as 1.4768e+06 (within 2.95e+04)

B0
--

The whole run with ``--record``::

  SIGNOFF PASS hpe_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Passed: ``lock``, ``design``, ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``size``, ``equiv``, ``rtl``, ``structure``, ``crossings``, ``frozen``, ``placement``, ``macros``, ``grid``, ``routing``, ``power``, ``ir``, ``drc``, ``lvs``, ``corners``, ``parasitics``, ``slack``, ``clocks``, ``electrical``, ``sdc``, ``constrained``, ``exceptions``, ``goals``.
Open: none. Failed: none.
Not applicable: ``antenna``, ``rebuilt``, ``levels``, ``faults``, ``record``.

Its goals (throughput, frozen outline twice, drop share, changed cells)::

  32 (at most 32)
  57885 (at least 57885)
  57885 (at most 57886)
  0.84029 (at most 1)
  87 (at most 2500)

The frozen table against A0's routed DEF: 0 changes in each of
``clock_tree``, ``placement``, ``logic``, ``ports``, ``pins``,
``pin_order`` and ``outline``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ``func``, SS / TT / FF
     - +43.7 / +152.9 / +204.9 ps (e)
   * - Setup slack, ``shift``, SS / TT / FF
     - +356.6 / +482.8 / +554.5 ps (e)
   * - Hold slack, both modes, SS / TT / FF
     - +16.5 / +9.4 / +4.0 ps (e)
   * - Worst transition, SS / FF
     - 91.4 / 78.0 ps
   * - Farthest ``clk`` port register from the registers' mean arrival
     - 14.5 ps
   * - Clock slew at the registers, TT
     - 26.1 ps
   * - Placed cells, cell area, utilization
     - 134,165, 20,789 um2, 66.8%
   * - Router and DRC deck violations
     - 0 and 0
   * - Power at the workload, TT
     - 110.3 mW, SRAMs 92.3 mW, clock 11.1 mW (e)
   * - Static drop, VDD / VSS (2%; share 1%)
     - 0.84% / 0.81% (e)
   * - Coverage, lines / branches
     - 99.0% / 98.4%
   * - Mutants, all / control logic
     - 90% / 95%

The release run of ``signoff/hpe_b0.toml``::

  SIGNOFF PASS hpe_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Passed: ``lock``, ``design``, ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``size``, ``equiv``, ``rtl``, ``structure``, ``crossings``, ``frozen``, ``placement``, ``macros``, ``grid``, ``routing``, ``power``, ``ir``, ``drc``, ``lvs``, ``corners``, ``parasitics``, ``slack``, ``clocks``, ``electrical``, ``sdc``, ``constrained``, ``exceptions``, ``goals``, ``record``.
Open: none. Failed: none.
Not applicable: ``antenna``, ``rebuilt``, ``levels``, ``faults``.

Its comparison with the record::

  listed: 0 figures are not in runs/signoff.csv (--record writes them)
  measured: 0 recorded figures were not measured
  bench_cycles: 73881, recorded as 73881 (within 1.48e+03)
  bench_cycles_per_header: 32, recorded as 32 (within 0.64)
  bench_workload_end_ns: 49868, recorded as 49868 (within 997)
  bench_workload_start_ns: 44553, recorded as 44553 (within 891)
  cell_area_um2: 20789, recorded as 20789 (within 416)
  changed_cells: 87, recorded as 87 (within 1.74)
  core_area_um2: 55808, recorded as 55808 (within 1.12e+03)
  die_area_um2: 57885, recorded as 57885 (within 1.16e+03)
  excepted_endpoints: 352, recorded as 352 (within 0.02)
  exceptions: 14, recorded as 14 (within 0.02)
  hold_slack_ns: 0.004011, recorded as 0.004011 (within 0.0167)
  max_delays_ns: 0.833, recorded as 0.833 (within 0.0167)
  period_ns: 0.833, recorded as 0.833 (within 0.0167)
  power_mw: 110.26, recorded as 110.26 (within 2.21)
  setup_slack_ns: 0.043727, recorded as 0.043727 (within 0.0167)
  synth_cells: 91281, recorded as 91281 (within 1.83e+03)
  timed_endpoints: 1.1695e+05, recorded as 1.1695e+05 (within 2.34e+03)
  wire_length_um: 1.482e+06, recorded as 1.482e+06 (within 2.96e+04)

``runs/b0.rst`` has the before-and-after table.

Worst paths
-----------

From ``make worst-paths`` on A0's routed database with the parasitics of
the A0 slack run above (its worst setup slack is 0.2 ps from sign-off's).
Depth counts the cells after the launching register, buffers included.
Places are the lower-left corners of the start and end cells, in um.

Setup at SS, ``func``:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Depth
     - Start
     - At
     - End
     - At
   * - +43.5
     - 21
     - ``g_core[3].u_core.fwd_a_x[3]$_DFF_P_/QN``
     - 90,22
     - ``clockgate$_347/ENA``
     - 161,27
   * - +45.1
     - 23
     - ``u_extractor.u_graph.rdata[54]$_DFFE_PP_/QN``
     - 23,165
     - ``u_extractor.u_graph.addr_q[0]$_DFFE_PP_/D``
     - 29,177
   * - +45.3
     - 23
     - ``u_extractor.u_graph.rdata[54]$_DFFE_PP_/QN``
     - 23,165
     - ``u_extractor.u_graph.addr_q[5]$_DFFE_PP_/D``
     - 30,176
   * - +45.3
     - 22
     - ``u_extractor.u_graph.rdata[54]$_DFFE_PP_/QN``
     - 23,165
     - ``u_extractor.u_graph.addr_q[4]$_DFFE_PP_/D``
     - 30,174
   * - +46.6
     - 23
     - ``u_extractor.u_graph.rdata[54]$_DFFE_PP_/QN``
     - 23,165
     - ``u_extractor.u_graph.addr_q[2]$_DFFE_PP_/D``
     - 29,175

Hold at FF, ``func``:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Depth
     - Start
     - At
     - End
     - At
   * - +9.0
     - 0
     - ``u_modifier.g_window[1].u_window.g_beat[2].row[116]$_DFFE_PP_/QN``
     - 268,8
     - ``u_modifier.g_window[0].u_window.g_beat[1].row[116]$_DFFE_PP_/SI``
     - 266,8
   * - +9.0
     - 0
     - ``u_ingress.beat_data[136]$_DFFE_PP_/QN``
     - 7,64
     - ``u_ingress.win_data[134]$_DFFE_PP_/SI``
     - 8,64
   * - +9.1
     - 0
     - ``u_flow_table.wdata[444]$_DFFE_PP_/QN``
     - 146,85
     - ``u_flow_table.u_xbar.rsp_data[412]$_DFF_P_/SI``
     - 146,88
   * - +9.4
     - 0
     - ``g_core[1].u_core.u_regfile.g_reg[21].value[27]$_DFF_P_/QN``
     - 23,77
     - ``g_core[1].u_core.u_regfile.g_reg[23].value[26]$_DFF_P_/SI``
     - 22,76
   * - +9.5
     - 0
     - ``u_modifier.entry_data[452]$_DFFE_PP_/QN``
     - 183,19
     - ``bus_res_data[7]$_DFF_P_/SI``
     - 182,19

Hold at FF, ``shift``:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Depth
     - Start
     - At
     - End
     - At
   * - +9.0
     - 0
     - ``u_modifier.g_window[1].u_window.g_beat[2].row[116]$_DFFE_PP_/QN``
     - 268,8
     - ``u_modifier.g_window[0].u_window.g_beat[1].row[116]$_DFFE_PP_/SI``
     - 266,8
   * - +9.0
     - 0
     - ``u_ingress.beat_data[136]$_DFFE_PP_/QN``
     - 7,64
     - ``u_ingress.win_data[134]$_DFFE_PP_/SI``
     - 8,64
   * - +9.1
     - 0
     - ``u_flow_table.wdata[444]$_DFFE_PP_/QN``
     - 146,85
     - ``u_flow_table.u_xbar.rsp_data[412]$_DFF_P_/SI``
     - 146,88
   * - +9.4
     - 0
     - ``g_core[1].u_core.u_regfile.g_reg[21].value[27]$_DFF_P_/QN``
     - 23,77
     - ``g_core[1].u_core.u_regfile.g_reg[23].value[26]$_DFF_P_/SI``
     - 22,76
   * - +9.5
     - 0
     - ``u_modifier.entry_data[452]$_DFFE_PP_/QN``
     - 183,19
     - ``bus_res_data[7]$_DFF_P_/SI``
     - 182,19


What limits the clock. The worst setup end is now a clock gate's enable
in core 3, 21 cells from the forwarded operand, whose registers lie 71 um
apart; the next four are the extractor's parse-graph read data into the
next fetch address (the type field's next state, DR-02), 23 cells. The
ingress acceptance from ``in_tvalid``, which was the worst path on the
earlier grid, keeps 49.2 ps in its port budget. Compared with a712690, the
clock tree is larger (2,919 cells against 1,757) and its latency at the
port registers 60 ps longer at SS, as the tree builder followed the moved
placement; the port budgets count from the registers' mean arrival, and
every port group keeps its margin (README). SLVT, at 7.0% of cells against
the 35% cap, is a reserve that this build leaves unused.

The five worst hold ends are the same in both modes: scan stitches from one
flop's output to the next flop's scan input, with no cell between, in the
modifier, the ingress, the crossbar and a core's register file. Hold is
repaired to a 10 ps margin over the 5 ps uncertainty in the flow, and these
ends keep 9.0 to 9.5 ps.

Against the previous record
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - a712690
     - fb428bc
     - Why it moved
   * - Static drop, VDD / VSS
     - 1.04% / 1.19%
     - 0.84% / 0.81%
     - Extra M7 pairs over the corner SRAMs (``ir_drop.rst``)
   * - Setup slack, ``func``, SS
     - +18.3 ps
     - +43.7 ps
     - The placement moved with the router's capacity under the new M7 straps
   * - Hold slack, FF
     - +7.3 ps
     - +9.0 ps
     - Same cause
   * - Clock tree cells, ``clk`` latency at the port registers (SS)
     - 1,757, 316 to 331 ps
     - 2,919, 377 to 400 ps
     - Same cause; the tree builder made more, smaller clusters
   * - Hold buffers, share of cell area
     - 15,465, 5.9%
     - 13,010, 5.0%
     - Same cause
   * - Placed cells
     - 135,441
     - 134,078
     - Fewer hold buffers, more clock buffers
   * - Power at the workload
     - 110.1 mW
     - 110.3 mW
     -
   * - B0 cells added
     - 103
     - 87
     - 25 pins over 100 ps at SS before the change order, against 11

Not run or not proved
---------------------

* A whole A0 run with ``--record`` on fb428bc: the records were renewed by
  the partial runs above, and the release run is A0's whole run.
* Current density in the grid, which sign-off leaves to the project.
* Sign-off's ``rtl`` check passes in the whole runs above, but notes that 20 of
  its 82,890 compare points (``u_ingress.rec_len`` and 17 more) rest on
  20,000 random cycles, not on a proof. The equivalence checker proves the
  routed A0 netlist (CI) and the B0 netlist (``make equivalence-b0``) equal
  to the RTL, with scan shift held off.
