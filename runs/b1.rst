Third revision: B1, a change of function in metal
=================================================

B1 is B0's routed database with one change of function, made in metal and
vias alone on the spares of the first revision (``spares.rst``): the
``CTRL.SKIP_PARSE_ERR`` bit and version 0x02 in ``INFO``, as the interface
specification gives them ("Skipping headers that failed to parse (B1)").
It keeps B0's limits: 10 ps of hold uncertainty and 100 ps of maximum
transition. This record is of release 1.2 (commit 6c94329). Release 1.3
made the same change on its new layout (``release_1_3.rst``).

The change
----------

A header takes the bit once, at offset 142, as its results enter the
modifier's result buffer, and keeps it to its last beat in a flop of its
result-buffer entry (DR-26). A header that took it at 1 and whose parse
ended with ``PARSE_SHORT`` or ``PARSE_CUT`` is sent unedited with
``EDIT_SKIP``. The RTL and bench differences are patches that make applies
to copies (DR-25): ``eco/b1_rtl.patch`` (``hpe_config``: the bit, written
and cleared as ``CTRL.run`` is, read at ``CTRL[1]``, version 0x02;
``hpe_modifier``: the entries' flops, the edit start's skip and
``out_meta[63]``; ``hpe``: the wiring) and ``eco/b1_bench.patch`` (the
version that the bench and model expect, and the run ``skip_parse``).

The change order
----------------

``eco/b1.tcl`` starts from B0's routed database and maps the change, given
as a table of spare gates on B0's nets (``eco/b1_patch.tcl``), onto spares
alone: no cell is added, removed, moved or resized, which the order checks
before it writes anything. Each cluster takes the nearest spare group that
holds its kinds. The used spares' inputs leave their tie nets, the three
spare flops take the names of the registers that they hold (so that
equivalence pairs them; ``frozen.except`` lists them), and the long
connection from the configuration block to the modifier (about 200 um) is
driven through four spare ``BUFx4``, one at least every 60 um.

The changed nets are routed in a scratch layout in which every other net is
a special net with its wires fixed, on M2 to M4 alone
(``eco/b1_route.tcl``), and the routes are spliced back
(``eco/b1_wires.py``). A net that the change only taps keeps its wires and
gains a branch from its nearest pin when its wires reach above M4 or its
anchor pin lies apart from the others; the rest are routed again whole
(``eco/b1_settings.tcl`` gives the reasons). OpenROAD then extracts the
result, and ``eco/margins.tcl`` times it on that extraction, read for each
corner before the constraints.

Spares used
-----------

33 spares of four groups (3 in the configuration block, 36 and 44 by the
modifier's result buffer and egress, 52 by the entries' enable), and three
``BUFx4`` of groups 16, 19 and 27 on the long connection:

.. list-table::
   :header-rows: 1

   * - Group
     - Spares
     - Function
   * - 3
     - ``SDFHx1`` 0 (now ``u_config.skip_parse_err$_DFFE_PP_``), ``NOR2x1``
       0 and 1, ``AO21x1`` 0, ``INVx2`` 0
     - The bit: written from ``wdata[1]`` on a ``CTRL`` write, cleared by
       the engine reset, held otherwise; its true value
   * - 3
     - ``NOR2x1`` 2 and 3, ``OA21x2`` 0 and 1, ``AO21x1`` 1 and 2,
       ``NAND2x1`` 0
     - ``CTRL`` read with the bit at 1; ``INFO[9:8]`` from 01 to 10, bit 8
       by gating the register's old data
   * - 3, 16, 27, 19
     - ``BUFx4`` one of each
     - The bit carried to the modifier
   * - 36
     - ``OA21x2`` 0, ``NOR2x1`` 0 and 1, ``AO21x1`` 0 and 1, ``SDFHx1`` 0
       and 1 (now ``u_modifier.entry_parse_skip[0]`` and ``[1]``),
       ``BUFx2`` 0 and 1
     - A parse error taken with the bit at 1, kept in each result-buffer
       entry from its results' write on
   * - 44
     - ``OA21x2`` 0 and 1, ``NOR2x1`` 0 and 1, ``AO21x1`` 0 and 1,
       ``BUFx2`` 0
     - The edit start's skip for each entry, ``out_meta[63]`` for the
       leaving entry, a repeater for entry 1's enable
   * - 52
     - ``BUFx4`` 0
     - A repeater for entry 0's enable beside its driver

``scripts/cell_classes.py`` on B1's DEF counts the spares by kind as on
A0's, but for 149 flops: the used gates keep their spare names, and the
three used flops count as flops under their registers' names.

.. image:: b1_changes.png

The 60 nets that B1 routes again, with their wires, and the 33 spares that
it uses, over the macros (``make b1-picture``): the configuration block's
cluster at the bottom left of the core's middle, the buffered connection
across, and the modifier's clusters on the right.

Masks and nets
--------------

From ``make b1``, ``make m1-vias`` and sign-off's ``frozen`` check on the
build of commit 6c94329:

* 60 nets routed again (sign-off's ``nets_rerouted``, against 60): 30 new
  nets (26 between the change's gates and 4 stretches of the buffered
  connection), 7 tie nets that release inputs, 6 nets whose loads moved to
  the change's gates, 8 tapped nets routed whole and 9 tapped nets that
  keep their wires and gain a branch.
* The signal wiring differs from B0's on M2 to M4 and V1 to V3 alone:
  1,177, 1,104 and 392 wire and via parts on M2, M3 and M4 and 226, 429 and
  257 cuts on V1, V2 and V3 added or removed. V4 and up, M5 and up, and the
  supply layers are B0's. 129 M1-M2 vias are added and 97 removed, each with
  its M1 enclosure inside a pin of its net, so the M1 mask is B0's.
* Cells: 0 added, resized, moved or removed; sign-off counts the three
  renamed flops as 3 removed and 3 added, which ``frozen.except`` names.
* Sign-off's ``frozen`` passes 8 of its 9 items (base layers, placement,
  clock tree, pins, pin order, outline, V6, M7). Its item ``layer/M1``
  counts each M1-M2 via as an M1 change, since the via draws on M1, so any
  pin that a metal-only change connects or releases fails it on this kit,
  whose pins are on M1. The item stands in ``signoff/pending`` with a
  reason that starts with ``tool:``, and ``make m1-vias`` stands in for
  it (it fails on ``tests/cases/m1_vias_*.def``, a via past its pin and a
  via on V6).

Five routings were tried, the first three before the routing of the
changed areas was checked at sign-off:

.. list-table::
   :header-rows: 1

   * - Routing of the change
     - Result
   * - M2 to M6, tapped nets branched
     - 60 nets; changes M2 to M6 and V1 to V5; setup at the change's ends
       +80.1 ps at SS, hold +29.9 ps at FF
   * - M2 to M5, tapped nets branched
     - changes M2 to M5 and V1 to V4; +80.0 / +30.3 ps
   * - M2 to M4, tapped nets branched
     - changes M2 to M4 and V1 to V3; +78.6 / +30.4 ps; sign-off's
       ``routing`` found 7 cut shorts (a branch's via drawn again on its
       anchor pin), 2 shorts and 3 end-of-line faults (two anchors on pins
       of one cell, each branch routed over the other's hidden wire)
   * - M2 to M4, every tapped net routed whole
     - routing clean in the changed areas, but six tapped nets lost their
       M5 to M7 wires and one an M1-M2 via that reaches past its pin
       (``make m1-vias`` failed)
   * - M2 to M4, as built: doubled vias left out, nets with near anchors
       routed whole unless their wires reach above M4
     - sign-off's ``routing`` and ``drc`` pass; +78.6 / +30.7 ps

Timing
------

On the order's own extraction (OpenROAD, read for each corner):

.. list-table::
   :header-rows: 1

   * - Figure
     - B0
     - B1
   * - Setup WNS, SS
     - +31.1 ps
     - +31.1 ps
   * - Hold WNS past the 10 ps uncertainty, SS / FF
     - +14.0 / +5.2 ps
     - +14.0 / +5.2 ps
   * - Pins over 100 ps
     - 0
     - 0
   * - Worst end of the change's own paths, setup at SS
     -
     - +78.6 ps, ``u_config.bus_rdata[8]$_DFFE_PP_/D``
   * - Worst end of the change's own paths, hold at FF
     -
     - +30.7 ps, ``u_config.skip_parse_err$_DFFE_PP_/D``

The order found no hold end under its margin, so no spare buffer was
spent on hold.

Tests
-----

* ``make bench-b1``: sign-off's ``bench`` check on B1's copies, all eight
  runs pass; the run ``skip_parse`` takes 13,089 cycles, with its six
  cases (version, read back, parse errors among good headers, the bit
  written between headers and while headers are in flight, a ``clk``
  reset).
* ``make b1-cases-on-a0``: each of the six cases fails on A0's RTL with
  ``+version=1``:

  ::

    version fails: ERROR INFO reads 00000104 (err 0), B1 has version 02
    read_back fails: ERROR read of 0000: 00000001, expected 00000003
    parse_errors fails: ERROR base past byte 127 (id 1, k 1): out_meta 040000005a15f494, model 840000005a15f494
    between_headers fails: ERROR deep word past the end (id 1, k 1): out_meta 040000005acff494, model 840000005acff494
    in_flight fails: ERROR looping walk (id 10, k 10): out_meta 0800000038f49469, model 8800000038f49469
    clk_reset fails: ERROR read of 0000: 00000001, expected 00000003

  ``make b1-cases-on-a0-bad`` runs them on B1's RTL, where all pass, and
  the check fails as it must.
* Sign-off's ``coverage``, ``mutants`` and ``gatesim`` on B1 passed in a
  partial run before the whole run, which repeats them. The mutants' survivors are the four of
  A0's draw (``doc/verification.rst``): ``next_cut`` on an early walk, the
  unused read of edit instruction 0 for a skipped header, and two in the
  flow-table arbiter.
* ``make equivalence-b1``: the equivalence checker proves B1's netlist
  equal to its patched RTL (EQUIVALENT, with ``scan_en`` at 0). Sign-off's
  ``equiv`` (against B1's patched RTL, synthesized) and ``rtl`` pass; ``rtl``
  leaves 21 of 82,979 compare points to random cycles, as in A0.
* ``make scan-shift`` on B1's netlist: every chain flushes, the three
  used spare flops included.

Sign-off
--------

B1's whole run on a clean checkout of 6c94329 (``signoff_1_2.rst``) gave
SIGNOFF OPEN: 28 checks passed, among them ``bench``, ``coverage``,
``mutants`` and ``gatesim`` on B1's copies and netlist, ``equiv`` and
``rtl``, ``routing``, ``drc``, ``lvs``, ``slack`` and ``electrical`` with
B0's limits, ``power``, ``ir`` and ``goals`` (``nets_rerouted`` 60 against
60, clock network 6.69 mW, block 106.25 mW, drop 0.84%); ``frozen`` is
open on its item ``layer/M1`` alone, a ``tool:`` row in
``signoff/pending`` (see Masks and nets). Setup +31.1 ps at SS and hold
+4.7 ps past the 10 ps uncertainty at FF, as in B0; worst transition
96.2 ps at SS. The own extraction agreed with sign-off's within 0.00 ps at
the 8 hold ends behind the 30 spare gates that B1 uses.

Not covered
-----------

* The case ``in_flight`` writes the bit while headers are in flight and
  checks each header against the value that it took at offset 142, but a
  write lands among only a few headers, so a design that took the bit some
  tens of cycles earlier or later could pass it too.
* The bit's effect is checked at the ports only; the entries' flops are
  not observed on their own.
