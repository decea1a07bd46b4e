Design review
=============

The plan was reviewed against the requirements before design work. Each
finding below is given with the case that fails, the fix now in the
specification, and the test or run that covers it. DR-13 to DR-16 came from a
second reading of the plan. DR-17 came from the first global route, and the
floorplan that answers it was reviewed again (DR-18 to DR-21). DR-22 to
DR-26 came from the review of release 1.2's plan: spare cells in the first
revision and B1, a metal-only change of function on the second. DR-27 to
DR-32 came from the review of release 1.3's repair: a ``clk`` reset asserted
through the synchronizer's clear and taken by every unit without a register
of its own, and a fault for taken jumps to misaligned targets.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Header k's results are on the result bus at its deadline, but header
       k+1's deadline rewrites the bus 32 cycles later while k is still being
       edited and has not left.
     - high
     - The modifier captures the bus into a result buffer of two entries,
       selected by the packet number's low bit. An entry lives from cycle 143
       to the end of its edit (about 186), and the next header of the same
       parity comes at least 50 cycles later even at N = 5.
     - Bench run ``workload``: every header's inserted results and
       ``out_meta`` are checked against the reference model at full rate.
   * - DR-02
     - A type field costs three cycles through the flopped parse-graph
       memory. Two VLAN tags, IPv6 and TCP need 27 cycles against a budget of
       24.
     - high
     - Each state carries its own transition rules. A type field comes first
       in its state, the next state is fetched while the rest of the state's
       fields go out, and the next state starts at step
       ``max(t_last + 1, t_resolve + 3)``.
     - Bench case with two VLAN tags, IPv6 and TCP: no ``PARSE_CUT`` and all
       fields present. An assertion in the extractor bounds the walk to 24
       steps.
   * - DR-03
     - One flow at full rate: the lock is held about 34 cycles from grant to
       release, each packet waits 2 cycles longer than the last, and about
       the 18th packet reaches its deadline with its update lost.
     - medium
     - ``UWRITE`` hands the written entry and the lock straight to the oldest
       waiting reader. The specification gives firmware a hold budget of
       ``floor(128/N) - 8`` cycles from grant to release.
     - Bench case ``single flow``: every packet of one flow at full rate, no
       timeout flag, every update present in the final entry.
   * - DR-04
     - An incremental update of UDP checksum 0x0000 after a NAT rewrite gives
       a non-zero checksum, and the receiver drops the datagram.
     - low
     - A UDP checksum of 0x0000 is left unchanged, and a computed 0x0000 is
       sent as 0xFFFF.
     - Bench cases for both rules.
   * - DR-05
     - A core that waits for a lock reaches its deadline, and its queued
       request is granted later to its next packet, which never unlocks.
       Stale responses can also land in the next packet.
     - high
     - At the deadline the pipeline is squashed, the held lock released and
       a waiting request cancelled. Every request and response carries the
       packet number, and a core drops a response for an older packet.
     - Lock-protocol message model with a deadline during a wait
       (``make model``). Bench case ``lock wait across a deadline``.
   * - DR-06
     - A ring read that has reached the clk side is cut when ``rst_n`` falls,
       and nothing answers the ring node, which waits for ever.
     - high
     - While the ring side sees the clk domain in reset, the ring node
       answers every command for this engine with an error, the outstanding
       one included.
     - Bench runs with a ring read across the assertion of ``rst_n`` and one
       in the first ring_clk cycle after its release.
   * - DR-07
     - Five cores with their memories stacked in one column do not fit the
       block's height, and slots of ``ceil(128/5)`` cycles miss the
       throughput.
     - medium
     - Slot lengths are ``floor`` or ``ceil(128/N)`` and add up to 128. Every
       shared-memory access is at a fixed offset that falls in the same slot
       position for every N. Cores sit in two columns.
     - Own simulation at N = 2 and N = 5 (``tests/num_cores``): latency of
       192 cycles and one header per slot.
   * - DR-08
     - A looping parse graph or edit program keeps its unit busy past the
       next header's start.
     - medium
     - The walk is cut after 24 steps and the edit program after 24 fetches.
       A cut edit leaves the header unedited. Both are flagged.
     - Bench cases with a looping parse graph and a looping edit program,
       each followed by a normal header that must come out right.
   * - DR-09
     - Repaired only to A0's 150 ps and 5 ps, A0 leaves more than 2,500
       instances for the B0 hold and slew ECO.
     - high
     - The A0 flow repairs slew to 100 ps and hold to a 10 ps margin where
       that costs no setup, while A0's constraints keep A0's targets.
     - Sign-off's ``slack`` and ``electrical`` checks with B0's limits on the
       routed A0 database of fb428bc: 25 pins over 100 ps at SS, none at
       FF, no hold end under the 10 ps uncertainty. The B0 change order adds
       87 buffers (``runs/b0.rst``).
   * - DR-10
     - Bank nodes in the 10 um channel send every core's buses past the lower
       bank row: 1,080 wires against about 1,027 tracks.
     - medium
     - Bank nodes sit at the centre's edges, inner bank columns face the
       centre, and each bank's buses cross the inner column at that bank's
       own height.
     - Congestion map of the first global route over the flow-table columns
       (not yet run).
   * - DR-11
     - The flop count and cell area were low, and the centre started at 61%
       before repair growth.
     - medium
     - Estimates, outline and region widths were recomputed from about
       22,000 scan flops and 14,600 um2 of cells.
     - First synthesis: flops and area reported against these figures.
   * - DR-12
     - The cycle budget assumed 70 ps of flop overhead, but an LVT scan flop
       at SS costs about 100 ps, so the planned offset loop misses.
     - medium
     - The budget is 660 ps of logic. The offset loop selects a byte first
       and a bit second, and only the low eight bits of a length reach the
       adder. SLVT is allowed there within the 35% cap.
     - Placed timing at SS with scan flops, clock gates, OCV and uncertainty,
       with the offset loop's path reported.
   * - DR-13
     - A core stopped at its deadline leaves an older packet's results in its
       result registers, and the modifier edits them into the header with
       correct checksums.
     - high
     - The core clears its results when it takes a packet. A header whose
       core timed out or faulted is sent unedited with ``EDIT_SKIP``, and the
       software bits of ``out_meta`` are zero.
     - Bench cases for a core timeout and an illegal instruction.
   * - DR-14
     - A truncated header is parsed with bytes left in the window by an older
       header, and its fields can update the wrong flow.
     - high
     - The extractor gets the header's length and ends the walk at the first
       field beyond it (``PARSE_SHORT``). ``PKT_STATUS`` and ``FIELD_VALID``
       tell the program before it starts.
     - Bench case with a truncated IPv4/TCP header behind a full one in the
       same window.
   * - DR-15
     - A clk reset shorter than one ring_clk period is missed by the ring
       side of the bridge, which then waits for ever for an acknowledge.
     - high
     - The clk side holds a reset request until the ring side acknowledges it
       and stays in reset until then. A ring reset is passed the same way.
     - Bench run with a short ``rst_n`` pulse while a ring command is
       outstanding.
   * - DR-16
     - A clk reset in the middle of a header leaves the dispatcher's and the
       packet buffer's streams out of step with the engine.
     - medium
     - The specification states that this engine's clk reset also resets
       the neighbours' stream state for it, and both restart at a first
       beat.
     - Bench run with ``rst_n`` asserted mid-header, with neighbour models
       that follow this rule.
   * - DR-17
     - The core memories stood back to back in the middle of the centre, from
       the north edge down to 41 um. Over that wall M6 was the only
       horizontal layer, and 2,625 nets between the two halves of the centre
       (every core talks to banks on both sides) needed it. The first global
       route overflowed by 16,532 tracks in a band 30 um wide.
     - high
     - Each flank holds a column of core memories in front of its inner bank
       column, facing the centre, which is then free of macros. M6 straps
       every 10.8 um, and global routing keeps 90% of M6.
     - Global route of each layout run, with its congestion count and map in
       runs/.
   * - DR-18
     - The block's share of the drop is 1% (7 mV at 0.7 V). A resistive
       model of the M5 to M7 straps, fed where the top's M8 straps cross
       the M7 straps, put the edit-program SRAM in the north-east corner at
       7.1 mV from the SRAMs' 1.5 mW alone.
     - high
     - Sign-off's drop analysis of the routed block (76336c1) gave 2.29%
       on VSS at the edit-program SRAM, whose nearest ``VSS`` feed row lay
       17 um below the north edge. The top's M8 rows now alternate every
       10.8 um from 3.2 um to 208.4 um, which gave 1.71% (VDD) and 1.68%
       (VSS). M5 straps every 1.08 um over every memory brought the core
       memories to at most 5.9 mV and the block to 1.04% and 1.19%, with
       the two corner SRAMs still over 1%. An extra M7 pair over each corner
       SRAM between the regular pairs (fourth grid, fb428bc) gives each of
       them more than one feed point: 0.84% (VDD) and 0.81% (VSS), the
       worst node now on a core memory (``runs/ir_drop.rst``).
     - Sign-off ``ir`` and the goal on ``ir_drop_pct`` at 1%.
   * - DR-19
     - At five cores the west column would need six core memories, 256 um
       of height in a core of about 201 um. The floorplan script put the
       overflow in a second column inside the centre, against the plan.
     - medium
     - The core count is fixed at four with the RTL. The script stops with
       an error when a column doesn't fit, and each side's keep-out follows
       its own memory count. Another core count needs a new floorplan.
     - Floorplan stage (the error), and the floorplan check in CI.
   * - DR-20
     - From the registers in the specification, the centre was estimated at
       66% cell density against 36% and 38% in the west and east regions, so
       that the placer would push core and bank-node cells over the flanks.
     - medium
     - None needed: the first placement of the full netlist puts 8,398 um2
       of cells in the centre (56% of it), 4,406 um2 in the west region
       (56% of its rows) and 3,883 um2 in the east region (59%).
     - Placement of the CI flow; region areas in runs/routing.rst.
   * - DR-21
     - The plan gave the south strip as about 37 um for every case, while it
       is the core height less the stacked columns.
     - low
     - The plan derives it: 38.4 um under the banks and 36.5 um under the
       core memories at the frozen outline.
     - Floorplan report.
   * - DR-22
     - The scan stage's clean-up destroys every buffer and inverter whose
       output has no load, after the chains are restitched at the tree
       stage, so spare buffers and inverters placed after global placement
       would be gone before routing.
     - high
     - The clean-up skips spares, every spare and tie net is kept from
       repair, and the spares are fixed in place after the first detailed
       placement. Each stage counts the spares by kind and stops when one is
       missing, resized, moved, untied or driving a net.
     - The spare counts in the place, tree, route and B0 logs; the cell-class
       report's spare table on the routed database.
   * - DR-23
     - Every bench run checks that ``INFO`` reads version 0x01, so a B1 that
       reads 0x02 fails the bench, gate simulation, coverage and mutants.
     - high
     - B1's bench patch sets the version that the bench and the model expect
       (0x02, or another with ``+version``).
     - The whole bench on B1's RTL and netlist in its sign-off; the bench
       with ``+version=1`` on the first revision's RTL, where the new cases
       fail.
   * - DR-24
     - Sign-off's parasitics exist only after a whole sign-off run, while
       ``make signoff`` and CI run the change orders before any, and a
       repaired end has new nets. B0 of release 1.1 read +5.3 ps at FF on
       its own extraction where sign-off read +0.7 ps.
     - high
     - Each order's routed DEF is extracted by OpenROAD itself, the
       extraction that sign-off runs, with the kit's via resistances; the
       order reads it for each corner on its own, and reads the constraints
       after it, as sign-off does: the port budgets count from the clock
       arrivals at the port registers, which the parasitics move.
     - ``make extraction-agreement`` after the whole runs: hold at FF behind
       every cell that B0 adds and every spare that B1 uses, within 1 ps of
       sign-off's; ``make extraction-agreement-before``: the router's own
       extraction, which the orders read up to 1.1, misses that limit; hold
       at FF at least +2 ps past 10 ps in both sign-off runs.
   * - DR-25
     - A revision define in ``rtl/`` would change the frozen files, and with
       them the synthesis stamp of A0 and B0.
     - medium
     - B1's RTL and bench differences are patches in ``eco/`` that make
       applies to copies, which B1's design file names.
     - The lock and design checks of A0's and B0's sign-off runs on the
       frozen RTL and bench; B1's ``equiv`` and ``rtl`` on the patched copy.
   * - DR-26
     - The modifier reads a header's flags at its edit start and again as
       its first beat leaves, over 40 cycles apart, so at full rate a header
       is always between the two, and a write of ``SKIP_PARSE_ERR`` in that
       time could skip the edit without setting ``EDIT_SKIP``.
     - medium
     - Each header takes the bit once, at offset 142 as its results enter
       the result buffer, and each entry keeps its skip decision to the last
       beat in a flop of its own.
     - Bench run ``skip_parse``, case ``in_flight``: writes of the bit while
       headers are in flight, each header checked against one value of it.
   * - DR-27
     - A fall of ``rst_n`` reaches the registers at any time within a cycle,
       and at different times at different registers. If it reaches the
       ingress state before an edge but ``in_tready``'s flop only after it,
       a beat can be taken at the next edge by logic that is already in
       reset.
     - high
     - No change of logic: a registered copy of the reset would move the
       reset past the second edge after the fall, where the AXI4-Stream
       rule and the specification put it. The specification states that
       the reset reaches the registers between the first and the second
       rising edge after the fall, that the header of a beat taken or sent
       at those edges is abandoned on both sides, and that ``in_tready`` and
       ``out_tvalid`` are low after the second.
     - Bench run ``reset_edges`` (zero-delay RTL and netlists): the ports
       after falls and rises at many phases of the cycle. A simulation with
       the layout's delays is not run.
   * - DR-28
     - The same spread over the 355 egress flops can send a last beat with
       ``out_tvalid`` high and part of its data already cleared, which the
       packet buffer would take as a whole header.
     - high
     - As DR-27: the integration notes ask the packet buffer to abandon the
       header of a beat that it takes at the first two edges after the fall.
     - The integration notes; not simulated with delays.
   * - DR-29
     - The path from ``rst_n`` through the clear to every reset register is
       not timed: OpenSTA leaves clear arcs out unless told, so the SDC's
       maximum delay from the port bounds only the synchronizer's clear
       pins, and the claim of the second edge rests on nothing.
     - medium
     - The path was timed once with the clear arcs on, on B0 of release
       1.3: 725 ps from the pin to the last reset register at SS, against
       810 ps (833 less the register's setup), so every register has the
       reset by the second edge. The SDC's comment now says what it bounds.
     - ``runs/release_1_3.rst``; not a check of the flow or of sign-off.
   * - DR-30
     - A runt pulse on ``rst_n`` can clear one flop of the synchronizer and
       not the others, so that the reset lasts under a cycle and only the
       registers near it take it.
     - medium
     - The specification bounds the pulse by the clear's minimum width
       (under 45 ps at the slow corner), as every asynchronous pin is.
     - Not simulated: pulses down to 5 ps in the zero-delay bench only.
   * - DR-31
     - Counted at the port, the release lands one edge earlier when the rise
       comes just after an edge that has not yet reached the synchronizer
       through the tree, and one later inside the recovery window.
     - low
     - The specification counts the release at the synchronizer's flops
       and gives the third to fifth edge at the port.
     - Bench runs ``reset_edges`` and ``clk_reset``: the first access after
       the release.
   * - DR-32
     - A ring command whose response the ``clk`` side gives at the edge at
       which the reset lands can still be answered with its data.
     - low
     - The specification says so, for the first two edges after the fall.
     - Bench run ``short_reset``: ring commands across short resets.
