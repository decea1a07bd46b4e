Integration notes
=================

The engine is delivered as one hard macro, ``hpe``, with its GDS, LEF,
Liberty for the SS, TT and FF corners, netlist, SPEF and SDC. Thirty-two
copies sit between the dispatcher and the packet buffer. This note lists what
the chip top must provide and what it can rely on.

Edges and pins
--------------

=========  ====================================================  =========
Edge       Pins                                                  Layers
=========  ====================================================  =========
West       ``in_tvalid``, ``in_tready``, ``in_tdata``,           M4, M6
           ``in_tkeep``, ``in_tlast``, ``in_meta``
East       ``out_tvalid``, ``out_tdata``, ``out_tkeep``,         M4, M6
           ``out_tlast``, ``out_meta``
South      ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``,     M5
           ``ring_*``, ``ring_node_id``, ``scan_*``
=========  ====================================================  =========

Signals use M2 to M7 inside the block. M8 and M9 are left to the top's grid.

Supply
------

The block's supply pins are its M7 straps for ``VDD`` and ``VSS``, each net
at a pitch of 10.8 um. The block's grid below (M1 and M2 rails, M5 and M6
straps) is complete on its own. The top connects the M7 straps from its M8
straps, which run east to west with one ``VDD`` and one ``VSS`` strap in every
21.6 um. The first ``VDD`` strap lies 3.2 um above the block's south edge
and each ``VSS`` strap 10.8 um above its ``VDD`` strap, so that the last
``VSS`` strap lies 3.28 um below the north edge and both north corners,
where the parse-graph and edit-program SRAMs sit, are fed from both sides. Every crossing of an
M8 strap with an M7 strap of its net is a feed point, and the block's drop
analysis is fed at exactly these points.

Static IR drop is a shared budget. The limit of 2% per rail applies to the
sum of the top's drop and the block's, and we split it evenly: the block is
signed off at 1% per rail, measured from the feed points, and the top keeps
1% down to them. Each SRAM is counted at 1.5 mW at full rate.

Clocks and resets
-----------------

=============  ==========  ==============================================
Port           Period      Notes
=============  ==========  ==============================================
``clk``        833 ps      enters at the south centre
``ring_clk``   10 ns       asynchronous to ``clk``
``rst_n``      async       synchronized inside, release within 3 cycles
``ring_rst_n`` async       synchronized inside, release within 3 cycles
=============  ==========  ==============================================

In scan shift both clocks run at 10 ns with ``scan_en`` = 1. Chain 7 is
clocked by ``ring_clk`` and chains 0 to 6 by ``clk``.

A reset of ``clk`` alone drops every header in flight. The dispatcher and the
packet buffer must reset their stream state for this engine with it and
restart at a first beat.

Timing budgets
--------------

Budgets count from the mean clock arrival at the block's port registers.

==================  ==========  =========
Ports               Input       Output
==================  ==========  =========
``in_*``            375 ps      333 ps
``out_*``                       333 ps
``ring_*``          5 ns        5 ns
every port, shift   5 ns        5 ns
==================  ==========  =========

Every output comes straight from a flip-flop, and every input goes straight
into one, so the top sees one register stage at each pin. The 256-bit header
paths between engines and their neighbours should be planned with a
register at the top's end as well.
