Release 1.3: reset and jump repair, new layout
==============================================

Release 1.2's RTL had two faults that show at the ports:

* ``rst_n`` was sampled like data by a two-flop synchronizer and one more
  flop, and every unit registered that reset once more. The engine's reset
  began three to four edges after the fall, a pulse shorter than that was
  applied after the pin had risen, and a pulse with no rising ``clk`` edge
  in it was never seen. ``in_tready`` opened slots of the old frame after a
  short pulse, a beat taken after the rise was dropped by the late reset,
  and up to three beats of a cut header left after the rise.
* A taken branch, ``JAL`` or ``JALR`` to a target two bytes past a multiple
  of four did not fault: the core fetched the word at PC bits 9:2 and ran
  on.

Both were in A0 and B0 and in B1's patched copy, and both are mended in the
RTL (commit 04aed6e), so the layout was run again from synthesis, and B0's
and B1's change orders again on it.

The mend
--------

* ``hpe_reset_sync`` has a parameter for the ``clk`` reset: three flops
  that ``rst_n`` clears directly (the kit's ``DFFASRHQNx1``, the only flop
  with a clear, LVT), their first input tied high, and the reset the
  complement of the third. The reset rises as soon as ``rst_n`` falls and
  falls at the third rising edge after it rises. The three flops are the
  only ones outside the scan chains; ``make check-floorplan`` allows them
  by name and no others. ``ring_rst_n`` keeps the sampled synchronizer, as
  its specification requires four cycles low.
* The units' own reset registers (``rst_q`` in config, core, delay buffer,
  extractor, flow table, ingress, modifier and slot timer) are gone, so
  every unit enters and leaves reset at the same edge.
* ``hpe_core``: a taken transfer whose target has bit 1 set (``JAL``'s
  offset bit 1, a taken branch's offset bit 1, bit 1 of ``JALR``'s sum)
  joins the execute stage's stop, as illegal instructions do: no link is
  written, later instructions are squashed, and the status is ``fault``.

The change was reviewed before the layout (``doc/design_review.rst``,
DR-27 to DR-32). The review's alternative, a catcher flop followed by a
plain synchronizer, keeps every D input synchronous but asserts the reset
three to four edges after the fall, which the bench's cases 2 to 4 fail, so
the asynchronous assertion stays and the specification now says what
happens at the edges where it lands.

The path that DR-29 found untimed was timed once, with OpenSTA's clear arcs
turned on, on the routed B0 at SS (``report_checks -from rst_n -through``
the third flop's output): 725 ps from the pin to the last reset register
(``g_core[1].u_core.u_mmio.ft_done``), against 810 ps, 833 less its setup
time. The path is not timed by the flow or by sign-off, which leave clear
arcs out.

::

   0.0   12.2    0.0  398.1 v rst_n (in)
   0.7   22.6   81.0  564.8 ^ u_clk_reset.g_clear.stages[2]$_DFF_PN0_/QN
  15.5   60.5   41.4  718.4 ^ load_slew36518/Y (BUFx3_ASAP7_75t_SL)
   0.6   14.8   12.4 1123.3 ^ _141312_/Y (INVx1_ASAP7_75t_L)
                     1123.4   data arrival time (from 398.1, the port's delay)

Sign-off's ``crossings``, ``structure`` and ``equiv`` checks passed on the
new A0 before the whole runs (the clear counts as the reset scheme's
chain), and so did the equivalence checker on the routed netlist, the scan
flush through all eight chains and the four-state reset simulation.

Layout
------

The layout was run from synthesis with the flow of release 1.2, unchanged
but for the synthesis script's use of the flop with a clear. From the
build of commit 11f7904 (the figures of the route and change-order logs are
the flow's own; the sign-off figures are below):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - Cells after synthesis
     - 89,892
     - 89,419
   * - Placed standard cells (with spares)
     - 124,627
     - 123,654
   * - Setup WNS at SS after the tree (flow)
     - +22.8 ps
     - +5.4 ps
   * - Setup WNS at SS after routing (flow)
     - +22.1 ps
     - +27.3 ps
   * - Router violations
     - 0
     - 0
   * - B0: cells added, nets routed again
     - 46, 91
     - 86, 170
   * - ``clk`` at the port registers, SS (``make clock-report``)
     - 298.6 to 326.6 ps
     - 355.3 to 375.7 ps
   * - Latest ``clk`` arrival at a register, SS
     - 339.5 ps
     - 388.4 ps
   * - ``ring_clk`` at the port registers, SS
     - 110.9 ps and up
     - 163.1 to 168.6 ps
   * - SLVT share (``make check-slvt``)
     - 8.6%
     - 10.1%

The worst path after the tree runs from a core's data-memory read data
through forwarding, the address adder and the execute stage's stop into a
clock gate's enable; routing recovered it. The tree builder made a deeper
tree for both clocks from the same settings (2,351 buffers against 2,510,
but fewer ``BUFx4`` and more ``BUFx8`` levels), and ``clk`` arrives about
50 ps later than in 1.2. Timing closes with it, and the latest register's
arrival stands in ``signoff/pending`` with the new figure. The integration
notes give the new latencies, against which a top must be balanced again.

B1 on the new layout
--------------------

B1's change is the same RTL patch (rebased on the new files), but the net
map of its change order names nets of a routed database, so it was written
again for the new B0 (``eco/b1_patch.tcl``). The map of release 1.2 is
kept as ``eco/release_1_2/b1_patch.tcl`` and runs at commit ec8b1f4. The
new nets were found by their function in terms of register outputs: a
script traced each old net's cone on the 1.2 database and matched it,
evaluated over random register values, against the new database's nets,
and where synthesis had built the logic otherwise the gates were read by
hand. The attempts, each a whole run of ``make b1``:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - 1.2's clusters on the new nets, groups chosen by distance
     - 59 nets; 5 nets over 100 ps: the write data register's output
       (195 ps, the register lies 90 um from the configuration block) and
       the packet number's inverter (154 ps, 20 um to group 18)
   * - Write data and read gates in clusters of their own
     - 3 nets over 100 ps: two inverters of the address decode drove 20 um
       to the read gates, and a spare AO21 40 um to the read data registers
   * - A spare buffer every 30 um
     - 80 nets and setup -104.5 ps at ``bus_rdata[9]``: the buffers came
       from far groups
   * - Read gates decode the address from the registers' outputs
     - no slew fault, 67 nets against 60
   * - Fewer gates: no repeaters on the entries' enables, no buffers on the
       entry flops' outputs, the write data gated beside its register
     - 60 nets, one pin at 100.4 ps
   * - Write data in group 32, beside its register
     - clean on slew and timing, but ``make m1-vias`` failed: the two spare
       flops of group 19 have their outputs within 1 um, so one of the two
       nets was routed whole, and each has an M1-M2 via that reaches past
       its pin
   * - Of two near anchors only the later routed whole, either order
     - the same failure on the other flop's net
   * - Entry 1's flop and the gates that it drives in group 18
     - ``make m1-vias`` passes; 61 nets
   * - As built: a spare buffer every 70 um, so the 135 um from the
       configuration registers to the modifier take two
     - 59 nets, 33 spares, 0 nets over 100 ps, setup +33.2 ps at SS, hold
       +5.1 ps past 10 ps at FF; the change's own ends +68.0 ps setup and
       +28.9 ps hold (+68.2 ps and +29.2 ps with the anchors of commit
       4d3dfcf, below)

The 33 spares used: 11 in group 12 (the read decode and the read data's
gates), 4 in group 13 (the bit's flop, its hold term and update, and the
bit's inverter), 8 in group 19 (the capture of entry 0 and the egress
select), 5 in group 18 (entry 1), the write data's gate in group 32, and
four ``BUFx4`` of groups 13, 16, 24 and 32 on the two long connections.
The three spare flops take the names of the registers that they hold
(``spare_13_sdfhx1_0``, ``spare_19_sdfhx1_0``, ``spare_18_sdfhx1_0``).

The changed nets and the used spares are drawn in ``b1_changes_1_3.png``
(``make b1-picture`` on the final build), and the routed A0 in
``layout_1_3.png`` (``make pictures-route``).

``make m1-vias``: 150 M1-M2 vias added and 110 removed on 59 nets (147
before the fix below), each inside a pin of its net, and no part on V6 or
above. The change draws on
M2 to M6 and V1 to V5, two masks more each way than in 1.2: two nets whose
loads moved to the read gates (``_071141_``, ``_072616_``) ran on M5 and
M6 to the read data registers, and their old wires are gone.

Sign-off
--------

The figures come from one ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=12`` on a fresh clone of commit e768eae, with its build linked
to a folder of its own. It built the three revisions, ran the three whole
runs one after the other and then the 17 own scripts, in 2 h 07 min. Its
sign-off script counted three failures: B1's whole run, and the two
extraction-agreement scripts.

::

  hpe: SIGNOFF PASS hpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (2082 s)
  hpe_b0: SIGNOFF PASS hpe_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record (2244 s)
  hpe_b1: SIGNOFF FAIL hpe_b1 (not signed off): 27 passed; failed: routing; open: frozen; not applicable: antenna, rebuilt, levels, faults, record (2554 s)

B1's routing check found four faults of the router's rules, all at
anchors of tapped nets::

  FAIL  routing      5 of 7 items passed, 2536 s
        fail rules/Cut_Short/V1: 3 in .../hpe_b1/routing/violations.txt: _018619_ at 62.991 23.679 um, _064478_ at 83.835 33.399 um, spare_13_sdfhx1_0_QN at 82.539 36.945 um
        fail rules/Lef58CutSpacingTable/V3: 1 in .../hpe_b1/routing/violations.txt: _018620_ at 65.871 27.132 um

A tapped net keeps its wires, and its branch is routed in a scratch layout
from which the held via on the anchor pin is left out, so that the branch
can reach the pin. The splice then drops a branch via that the held wiring
has already. It missed the three vias above because each was the held
wiring's last part, which carries the net's closing ``;``, so each cut was
drawn twice in one place. The fourth anchor was the ``SI`` pin of a scan
flop, which has an M2 shape: the branch reached it 36 nm from the held via
stack, closer than the V3 cut spacing. The splice now compares the parts
without the ``;``, and a pin with an M2 shape anchors no branch (commit
4d3dfcf). Two tapped nets took other anchors (``_018620_`` the register's
``QN``, ``_045112_`` a gate's output), the splice left 5 doubled vias out,
and the order's figures stayed as they were: 59 nets routed again, setup
+33.2 ps at SS, hold +5.1 ps past 10 ps at FF, the change's ends +68.2 ps
and +29.2 ps. ``make m1-vias`` passed with 150 vias added and 110 removed.
The checkout was moved to 4d3dfcf, which differs from e768eae only by
this fix and the extraction agreement's below, B1 was built again (``make
b1-gds b1-views``) and its whole run repeated with
``--record``::

  hpe_b1: SIGNOFF OPEN hpe_b1 (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record (2577 s)
  PASS  routing      6 of 6 items passed, 2463 s
  OPEN  frozen       8 of 9 items passed, 490 s
        fail layer/M1: 59 changes: _011178_ (VIA12 new at 216.513 36.531), _011184_ (VIA12 new at 216.297 36.567), ... [open: tool: ...]
        note: clock_tree: frozen.except allows 6 changes

The ``frozen`` item ``layer/M1`` was tried again in both B1 runs and still
counts each M1-M2 via of a changed net as an M1 change, so its
``signoff/pending`` row stays, with ``make m1-vias`` in its place.

The extraction agreement stopped with an error (``find_timing_paths has
nothing to report on``): B0's order of 1.3 buffers hold paths to output
ports, and the script looked each end up as a pin. It now takes a port
where there is no pin (commit 63a3438). On this build it compares 81 ends
behind 86 added cells, 0.00 ps apart for B0, and fails the router's own
extraction, as it must, by 7.93 ps at ``out_meta[13]``.

The goals::

  pass ir_drop_pct: 0.83929 (at most 1)                        (all three)
  pass clock_power_mw: 7.1256 / 7.1257 / 7.127 (at most 8)     (A0 / B0 / B1)
  pass power_mw: 106.74 / 106.74 / 106.75 (at most 107.5)      (A0 / B0 / B1)
  pass changed_cells: 86 (at most 2500)                        (B0)
  pass nets_rerouted: 59 (at most 60)                          (B1)

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
     - B1
   * - Setup WNS, ``func``, SS / TT / FF
     - +33.6 / +161.0 / +219.2 ps
     - +33.6 / +162.5 / +219.7 ps
     - +33.6 / +160.7 / +219.9 ps
   * - Setup WNS, ``shift``, SS / TT / FF
     - +372.3 / +499.3 / +568.9 ps
     - +370.3 / +500.7 / +569.4 ps
     - +371.6 / +499.2 / +569.9 ps
   * - Hold WNS, either mode, SS / TT / FF
     - +17.2 / +11.4 / +4.3 ps (5 ps uncertainty)
     - +12.2 / +9.9 / +5.1 ps (10 ps uncertainty)
     - +12.3 / +10.0 / +5.2 ps (10 ps uncertainty)
   * - Worst transition, SS / TT / FF
     - 100.7 / 74.6 / 71.0 ps (at most 150)
     - 90.0 / 74.6 / 71.0 ps (at most 100)
     - 98.3 / 74.6 / 71.0 ps (at most 100)
   * - Recovery of the clear, ``rst_n`` to the first synchronizer flop, SS
     - +372.3 ps
     - +370.3 ps
     - +371.6 ps
   * - Placed cells, cell area
     - 123,654, 19,789 um2
     - 123,740, 19,795 um2
     - 123,740, 19,795 um2
   * - Clock network power (``clock_power_mw``)
     - 7.13 mW
     - 7.13 mW
     - 7.13 mW
   * - Power at the workload (``power_mw``)
     - 106.74 mW
     - 106.74 mW
     - 106.75 mW
   * - Drop, VDD / VSS
     - 0.84% / 0.81%
     - 0.84% / 0.81%
     - 0.84% / 0.81%
   * - Coverage, lines / branches; mutants killed, all / control
     - 98.97% / 98.39%; 90.0% / 95.0%
     - the same
     - 98.97% / 98.39%; 93.3% / 95.0%
   * - Changes against the start (``frozen``)
     -
     - 86 cells added, 182 nets routed again
     - 3 cells renamed (counted as removed and added), 59 nets routed
       again

B1's worst transition at SS is the input of the spare inverter
``spare_12_invx2_1``, on ``_018620_``, which B1 taps for the address decode
of ``CTRL``.

Own scripts
-----------

All 17 passed on the final build: ``scan-shift`` (A0), ``reset-x``,
``check-slvt`` (10.1%), ``check-floorplan`` (the three flops with a clear
allowed by name, 27,008 of 27,008 scan flops in 8 chains),
``clock-report`` (port registers 20.46 ps apart at SS, within 30),
``cell-classes`` (5,265 hold buffers, 2.1% of cell area), ``scan-shift`` of
B0's and of B1's netlist, ``check-slvt`` of B0 and B1 (12,497 of 123,740),
``eco-report`` (86 added, 0 removed, resized or moved; hold buffers 2.1%),
``equivalence-b0``, ``equivalence-b1``, ``m1-vias``, ``spare-reach`` (20.1
um), and the extraction agreement::

  extraction agreement: 81 ends behind 86 added cells, worst difference 0.00 ps (order)        B0
  extraction agreement: 8 ends behind 30 added cells, worst difference 0.00 ps (order)         B1, the used spare gates
  extraction agreement: 81 ends behind 86 added cells, worst difference -7.93 ps at out_meta[13] (order)
                                                                                                B0, the router's own extraction
  FAIL extraction agreement: -7.93 ps at out_meta[13], limit 1.0 ps (expected)

The A0 and B0 scripts ran in the record run; B1's five (``scan-shift``,
``check-slvt``, ``equivalence-b1``, ``m1-vias`` and the B1 part of the
agreement) and the two agreement scripts ran again after the fixes, on the
same build. Three added cells of B0 (``load_slew49251`` and two more) have
no hold path through them and are left out of the agreement, as the script
reports.

Port margins (``make worst-paths``, setup at SS and hold at FF, in the
budgets):

.. list-table::
   :header-rows: 1

   * - Ports
     - A0
     - B0
     - B1
   * - Ingress inputs
     - +47.1 / +11.9 ps
     - +49.6 / +6.6 ps
     - +48.1 / +6.5 ps
   * - ``in_tready``
     - +191.5 / +74.6 ps
     - +213.6 / +72.7 ps
     - +198.4 / +69.1 ps
   * - Egress outputs
     - +180.9 / +31.1 ps
     - +158.0 / +22.9 ps
     - +156.9 / +25.7 ps
   * - Ring inputs
     - +4,340.4 / +13.4 ps
     - +4,340.4 / +8.4 ps
     - +4,340.4 / +8.4 ps
   * - Ring outputs
     - +4,769.1 / +46.1 ps
     - +4,769.1 / +41.1 ps
     - +4,769.1 / +41.1 ps

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` on a fresh clone
of commit f7b2221 (4d3dfcf with this release's records), with an empty
HOME and its build linked to a folder of its own, built the three
revisions and ran the three release runs and the 17 own scripts in 4 h 13
min::

  hpe: SIGNOFF PASS hpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (4474 s)
  hpe_b0: SIGNOFF PASS hpe_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults (4227 s)
  hpe_b1: SIGNOFF FAIL hpe_b1 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults (4911 s)

  PASS  record       19 of 19 items passed, 0 s     (A0)
  PASS  record       20 of 20 items passed, 0 s     (B0)
  PASS  record       19 of 19 items passed, 0 s     (B1)
  FAIL  frozen       8 of 9 items passed, 752 s     (B1)
        fail layer/M1: 59 changes: _011178_ (VIA12 new at 216.513 36.531), _011184_ (VIA12 new at 216.297 36.567), ... [open: tool: ...]

The ``record`` check matched every figure of ``signoff.csv`` in all three
runs, so the fresh build reproduced the recorded one. A release run
accepts no open item, so B1's ``frozen`` item, which the whole run with
``--record`` left open on its ``tool:`` row, fails here. It was also run
alone on this build (``--only frozen``) before the release run, with the
same 59 changes. All 17 own scripts passed, with the figures above (the
extraction agreement 0.00 ps for B0 and B1, and -7.93 ps at
``out_meta[13]`` with the router's own extraction, which fails as it
must). Release 1.3 is signed off for A0 and B0 and not for B1.

Byte and halfword load cost
---------------------------

The interface specification's row for byte and halfword loads said only "1
more than a word load". The core stalls a consumer of a byte or halfword
load one stage longer than a consumer of a word load, because the value is
aligned in W and is read through the register file after it. The row now
gives the case. The costs were measured on the RTL of this release (A0,
with 4 and with 2 cores, the same figures) with a copy of the testbench
that was not kept: each sequence ran on every core between two loads of
``CYCLE``, followed by four ``NOP``, and the count is over one cycle an
instruction.

============================================  ==============  ======
Load at 0x40 to 0x43                          Byte or half    Word
============================================  ==============  ======
Result not used (``lb``, ``lw``)              0               0
Used by the next instruction (``lhu``)        3               2
Used by the second after it (``lbu``)         2               1
Used by the third after it (``lbu``)          1               0
Used by the fourth after it (``lh``)          0               0
============================================  ==============  ======

B1's patch does not touch the core, so the same costs hold there. B1 was
not simulated for this.

Not run or not checked
----------------------

* The path from ``rst_n`` through the clear to the reset registers is
  timed once, outside the flow (above). Sign-off times the clear's recovery
  and leaves the clear arc out.
* The edges at which the reset lands are checked in zero-delay simulation
  only.
* B1's masks: M2 to M6 and V1 to V5 change, against M2 to M4 and V1 to V3
  in 1.2.
* B1's release run fails on ``frozen`` (``layer/M1``), the ``tool:`` row,
  so B1 of release 1.3 is not signed off.
