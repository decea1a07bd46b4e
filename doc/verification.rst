Verification plan
=================

The engine is verified as a black box, through its ports and the
configuration ring, against the interface specification. One self-checking
testbench, ``hpe_tb``, runs in Verilator as the sign-off tool runs it: nine
runs selected by ``+test=``, each from the project's root, with the clock
period from ``+period_ns``. A small second simulation in ``tests/num_cores``
covers the core counts that the sign-off bench cannot set.

Testbench
---------

``hpe_tb`` holds the engine at its default ``NUM_CORES`` of 4, with models of
its neighbours and the reference model as scoreboard.

* Clocks: ``clk`` at the period given, ``ring_clk`` at 10 ns from an
  unrelated phase. Resets are asserted and released at times that fall on
  neither clock.
* Dispatcher: an AXI4-Stream source that holds each beat until ``in_tready``,
  with idle cycles between beats where a case asks for them. At a ``clk``
  reset it abandons a header it has started and restarts at the next header's
  first beat, as the specification requires of the neighbours. In
  ``reset_edges`` it drives that beat from the first rising edge at which
  ``rst_n`` is high, as AXI4-Stream allows, and elsewhere six cycles after
  the fall at the earliest.
* Ingress monitor: follows the acceptance rule cycle by cycle and fails on
  any ``in_tready`` that differs from it (slot starts, offsets 0 to 7,
  discarding, stopped, in reset). It builds each header as the engine keeps
  it, with its length, ``HDR_TRUNC`` and ``HDR_LONG``, and hands it to the
  model in arrival order. Slot starts must fall four rising edges after a
  release of ``rst_n``, or a whole number of slots later: the engine is held
  in reset at the first three edges and its frame starts in the cycle after
  them.
* Egress monitor: each header must start exactly 192 cycles after its first
  beat came in, with as many beats as were kept, back to back, the right
  ``out_tkeep`` and ``out_tlast`` and one ``out_meta`` on every beat. Data
  bytes and ``out_meta`` are compared with the model. Every egress output
  must be zero while ``out_tvalid`` is low.
* Reset watch: after ``rst_n`` falls while the engine runs, ``in_tready``
  and ``out_tvalid`` must be low from the second rising edge (E2) until the
  bench sets run again, so no beat of a header from before the reset can
  follow, whether ``rst_n`` is still low or already high. In a zero-delay
  simulation the engine takes the reset at the first rising edge after the
  fall (E1). The specification allows the second edge for the delay of a
  real reset path, but a unit that registered the reset again would take it
  at E2 in simulation and after E2 in silicon, so the bench holds the
  simulation to E1. Each port is reported once a reset, with the edge.
* Ring master: commands with tags, and a free slot after every flit for the
  node's responses. A command that comes back unconsumed is sent again. Every
  command must get exactly one response within 300 ring cycles, a flit for
  another node must come back unchanged one cycle later, and a response may
  only take the place of an empty slot. Invalid flits carry a command for
  the node with a tag that is never used, so a node that ignores
  ``ring_in_valid`` is caught.
* Configuration is written over the ring as software would, and every write
  that is accepted goes to the model too. Single words (instruction memory)
  are written three at a time; wider memories one command at a time, since
  their low words share a staging register.
* Watchdog: a run that has not ended after 150 us of simulated time fails.
  Waits for traffic have their own limits, so a stuck engine fails with a
  message.

Besides the model, the bench predicts the normal program itself for whole
headers: the NAT address and port written into IPv4 flows, ``out_meta``
(``FIELD_VALID`` in the software bits and no flags) and the flow entries,
which it reads back over the ring at the end of a run. It also checks that
the IPv4 header checksum and the TCP and UDP checksums of every normal header
still verify after the edit.

Programs and tables
-------------------

The core program, the parse graph and the edit program are in
``tests/cases``, with ``gen.py``, which makes the images that the bench loads
(``tests/cases/README.rst``). The normal program computes a flow index and tag
from the 5-tuple, takes the entry with ``LREAD``, creates it on a miss or
counts the packet and records its TCP flags on a hit, and writes it back with
``UWRITE`` twelve instructions after the ``LREAD``. Headers that are not flows
select test modes through ``in_meta``: loops, faults, lock holding, a late
lock request, an instruction mix and flow-table operations.

A ring command takes about seven ring_clk cycles (70 ns), so the bench keeps
configuration short: the test modes are loaded only in the ``errors`` run and
only into the cores that get their headers, only the flow entries that the
programs read are written, and the reset runs load a minimal configuration
(one parse entry that ends the walk, ``END`` and ``ECALL``), under which
every header must leave unedited with ``out_meta`` zero.

Reference model
---------------

``model/hpe_model_pkg.sv`` computes each header's output and ``out_meta``
from the configuration, in arrival order: the walk, the core program with
its flow-table requests, the edit program and the checksums. It has no time
inside a core. A program that retires more than 45 instructions (each
flow-table request counts four more) may or may not end before its deadline,
so the model leaves such a header open, as it does a program that reads
``CYCLE``. The normal program stays inside that bound (36 instructions and
two requests). For headers the model leaves open, the bench checks only what
it predicts itself and the case's own expectations. After a ``clk`` reset the
model forgets every location that a header in flight may have written. A
jump or taken branch to an address that is not a multiple of four faults
before it writes its link, as RV32I's instruction-address-misaligned
exception does, where the model used to leave the header open.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 58 28

   * - Run
     - Checks
     - Covers
   * - ``workload``
     - 200 headers at full rate over 11 flows: Ethernet, one and two VLAN
       tags (0x8100 and 0x88A8), IPv4 with and without options, IPv6, TCP,
       UDP, ICMP, NAT from preset and from new entries, UDP checksums of
       0x0000 and ones whose update computes to zero. Each header's edit and
       ``out_meta`` against the model and the bench's prediction, and the
       192-cycle latency; ``cycles_per_header`` from the accepted headers at
       steady state. Then two VLAN tags with IPv6 and TCP or UDP (no
       ``PARSE_CUT``, all fields in ``FIELD_VALID``), a looping parse graph
       and a base past byte 127, each followed by a normal header, and the
       malformed headers: 10 bytes, six beats back to back and with the last
       one after the next slot start, gaps inside the window, the window
       closing before ``in_tlast``, ``in_tlast`` long after the window,
       IPv4/TCP headers truncated at 30, 40 and 46 bytes behind full headers
       in both windows, and one beat of an IPv4/TCP header. At the end the
       counters, the flow entries, memory reads, refused accesses (memory
       while running, unmapped addresses, ring ops 2 and 3), flits for other
       nodes and a burst of commands that come back.
     - Slot grid and schedule, acceptance rule, field extraction, field
       modifier, configuration ring; DR-01, DR-02, DR-04, DR-08, DR-14
   * - ``errors``
     - 96 packets of one flow at full rate: no timeout, and the entry read
       back after the engine drained holds all 96 updates and every flag.
       On core 0, a program that loops, ``EBREAK``, an unmapped load and an
       undefined word: ``CORE_TIMEOUT`` or ``CORE_FAULT`` with ``EDIT_SKIP``,
       the header unedited and the software bits of ``out_meta`` zero,
       although the program filled ``RES`` and ``OMETA``. A looping edit
       program with SETs in the loop: ``EDIT_CUT``, header unedited. A mix of
       the RV32I instructions that the normal program does not use. Lock
       hand-off: a packet of entry E waits while the packet before it holds
       E, and takes it at the holder's deadline (with a fresh read), at its
       ``UWRITE`` (with the written entry) and at its ``UNLOCK``. Twice,
       core 0 asks late for entry E, which core 1 (the next packet) holds to
       its deadline: both time out, the next packets of all cores are right
       and a packet of E's flow takes the lock again. Last, ``READ``, a
       command while busy, ``WRITE``, a refused second ``LREAD`` and
       ``UNLOCK``. Each case is followed by normal headers.
     - Cores, lock rules, firmware budget; DR-03, DR-05, DR-08, DR-13
   * - ``clk_reset``
     - ``rst_n`` alone in the middle of a header, three times. Headers in
       flight are dropped, the dispatcher restarts at a first beat, the
       waiting header goes into the first slot after ``CTRL.run`` is set
       again, and every header after the reset is right.
     - Resets; DR-16
   * - ``ring_reset``
     - ``ring_rst_n`` alone while 80 headers pass, four times, three of them
       with a write in flight, and a read in the first ring_clk cycle after
       each release. No header is lost or changed, the dropped write's
       response never appears, and the read is answered.
     - Resets
   * - ``reset_read``
     - A ring read in flight across the assertion of ``rst_n``, at six
       delays, and a read in the first ring_clk cycle after each release:
       exactly one response each, ``err`` or the right data.
     - Resets; DR-06
   * - ``short_reset``
     - ``rst_n`` pulses of 2.5 ns, shorter than a ring_clk period, while a
       command is outstanding, six times: one response each, and the node
       and the engine work afterwards.
     - Resets; DR-15
   * - ``reset_edges``
     - ``rst_n`` against single ``clk`` edges, with one header a slot and
       the minimal configuration, in four cases (``+case=NAME`` runs one).
       ``short_pulse``: pulses of 154, 650 and 5 ps between two rising
       edges, with headers in flight and a ring read outstanding at the
       node, which must be answered with ``err``. ``first_beat``: ``rst_n``
       low at one edge, two to four edges before a slot start, with a
       four-beat header waiting, whose first beat is driven from the next
       edge. ``output_release``: a four-beat header due to leave, with
       ``rst_n`` low at one to four edges and released up to three beats
       into the output. ``output_fall``: ``rst_n`` falls before the edge that
       drives the first to fourth beat and stays low for 8 to 41 cycles.
       After each reset ``CTRL`` and ``HDR_IN`` read 0, the reset watch
       holds, and the waiting headers are taken after run is set and leave
       right.
     - Resets, slot grid; AXI4-Stream reset rules
   * - ``jumps``
     - On every core, ``JAL``, ``JALR`` after ``AUIPC`` and a taken ``BEQ``
       to an address two bytes past a multiple of four: ``CORE_FAULT`` and
       ``EDIT_SKIP``, the header unedited and the software bits zero,
       although the program had set ``RES0``, which the edit program writes
       over bytes 0 to 3, and ``OMETA``. The next header on the core shows
       that ``ra`` kept its value and that the store after the jump did not
       happen. A ``BNE`` that is not taken and a ``JALR`` whose target is
       aligned once bit 0 is cleared do not fault. The run loads its own
       small image, since every word costs a ring write on each core.
     - Cores

Programs run
------------

``+test=programs`` loads its own core programs, parse graph and edit
program. Each header's ``in_meta`` picks the routine it runs: every register
of every core's register file, byte and halfword stores, faulting and
misaligned accesses, flow-table writes after reads with each bank written in
a pattern and its complement, four-byte SETs from every offset in both edit
windows, 17-bit length fields at several bit offsets, and the order in which
waiting ``LREAD`` requests get a lock. The model predicts every header but
the lock cases, which are checked against their own flags. The lock cases
issue their requests at fixed ``CYCLE`` values (110, 75 and 66), so a change
of core or flow-table latency can make the run fail until they are set anew.

Flow table
----------

``tests/flow_table`` holds a testbench of the flow table alone, against a
reference with locks that gives the exact cycle, data, ``err``, ``lock`` and
packet of every response. It runs the cases that the lock-protocol models'
counterexamples became (the lock-protocol note lists them), and random
traffic from every core count, 2 to 5 (``make flow-table-tests``, in CI).

Other sizes
-----------

``tests/num_cores/run.sh`` builds the engine with ``NUM_CORES`` = 2 and 5
in a wrapper bench and sends 60 single-beat headers at full rate with a
minimal configuration. It checks that every header leaves 192 cycles after
it came in and that consecutive headers start ``floor`` or ``ceil(128/N)``
cycles apart, 64 and 25.6 cycles per header over two frames (DR-07).

The script also builds ``hpe_tb`` itself at ``NUM_CORES`` = 2 and runs
``reset_edges`` and ``jumps``, the runs that do not assume four cores. The
bench has a ``NUM_CORES`` parameter, but the sign-off tool allows no
override of the engine's parameters in it, so the script compiles a copy
whose engine instance takes the bench's value. That bench is built without
C++ optimization: the build takes half a minute instead of three, and the
two runs about 15 s. The whole script takes about 75 s from a clean folder.
Slots of unequal length (N = 3 and 5) are outside what the bench models.

Results
-------

All nine runs pass in the sign-off tool's bench build (signoff run with
``--only lock,design,bench``). ``ring_reset`` failed at first: a read sent in
the first ring_clk cycle after a short ``ring_rst_n`` pulse was taken by the
node before the node saw the reset, and was lost when it did. The node now
holds a taken command for three cycles before passing it on, and the run
passes. The figures of the ``workload`` run:

==========================  =========
Figure                      Value
==========================  =========
``cycles_per_header``       32.00
``cycles`` (whole run)      73,869
==========================  =========

In release 1.2 the whole run took 73,881 cycles. The mended reset starts
the frame one edge earlier, and the run now ends 12 cycles sooner.

The runs ``reset_edges`` and ``jumps`` were written for two faults of
release 1.2's RTL that show at the ports. Its reset synchronizer sampled
``rst_n`` like data, so a pulse between two rising edges went unseen, and a
longer one reached the engine at the third edge after the fall, and the
units that registered it again at the fourth. Its cores went on after a
jump two bytes past a multiple of four and fetched the next word. On that
RTL (and on B1's, which had the same faults) every case fails, with these
first failures of its own checks:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Case
     - First failure on release 1.2's RTL
   * - ``short_pulse``
     - ``in_tready`` high at E18, the next slot of the old frame, where run
       must be cleared; the headers in flight still leave, and the
       outstanding read is answered with data and no ``err``
   * - ``first_beat``
     - ``in_tready`` high at E3 and E4 (0, 1, 1, 0, 0 from E2): the first
       beat is taken, then dropped by the late reset, and the header never
       leaves
   * - ``output_release``
     - ``in_tready`` and ``out_tvalid`` high at E3 after a one-edge pulse
       released just before the first beat, and beats of the cut header up
       to E5; every round fails
   * - ``output_fall``
     - ``in_tready`` and ``out_tvalid`` high at E2 with ``rst_n`` low, and
       ``out_tvalid`` up to E5; every round fails on ``out_tvalid``
   * - ``jumps``
     - ``JAL`` leaves the header edited, with ``OMETA`` and without
       ``CORE_FAULT``, and the next header reads ``ra`` and the stored word
       as the link (0x20)

Every run fails there on the frame start as well, since slot starts fell
five edges after a release of ``rst_n``. The model had to change with the
``jumps`` run: before, it left the 24 headers of the faulting jumps and
those after them open, which the run counts as a failure. With the RTL
mended, all nine runs pass at N = 4, ``reset_edges`` and ``jumps`` pass at
N = 2 (``make num-cores``), and B1's runs pass on its patched copies.

The seven runs of release 1.2 took about 30 s of simulation in the sign-off
tool's build, at 8 to 15 us of simulated time per second (10,000 to 18,000
``clk`` cycles), and the build takes about three minutes. On the machine of
the latest measurement the nine runs take 11.7 to 15.0 s over four builds,
with the machine's load, and in one of them:

===============  =======
Run              Seconds
===============  =======
``workload``     2.34
``errors``       2.87
``clk_reset``    0.16
``ring_reset``   0.26
``reset_read``   0.25
``short_reset``  0.23
``programs``     4.98
``reset_edges``  0.61
``jumps``        1.26
Total            12.95
===============  =======

The new runs add about a seventh to the old seven, so ``design.json``
claims 35 s, scaled from the earlier 30 s. With the mended RTL the nine
runs reach 98.97% of the RTL's lines (1,728 of 1,746) and 98.39% of its
branches (672 of 683) in sign-off's coverage check, and catch 27 of 30
mutants and 19 of 20 in control logic in its mutants check. That draw's
survivors are ``next_cut``, a core's pipeline clock-gate enable stuck at
1, the modifier's ``config_req`` kept out of reset, and an arbiter term of
a flow-table bank. About a third of the simulation time goes into the
extractor's field shifter.

Second revision
---------------

B0 has the same RTL, so the bench, coverage and mutants are the same. Its
netlist runs the nine bench runs in sign-off's ``gatesim`` check of the
``hpe_b0`` configuration, is proved equal to the RTL by sign-off's ``equiv``
and by the equivalence checker (``make equivalence-b0``), and its scan
chains are flushed by the scan shift simulation (``make scan-shift
NETLIST=build/hpe/b0/hpe.v``).

Third revision
--------------

B1's RTL and bench are copies of the frozen ones with ``eco/b1_rtl.patch``
and ``eco/b1_bench.patch`` applied (``make b1-src``). The bench patch makes
the bench and model expect ``INFO`` version 0x02 (``+version=N`` sets
another, DR-23), models ``CTRL.SKIP_PARSE_ERR`` with each header taking the
bit as its results enter the result buffer, and adds the run
``skip_parse`` (13,089 cycles) with six cases, one at a time with
``+case=NAME``: the version, the bit read back, parse errors (short and
cut) among good headers with the bit at 1, the bit written between headers
and while headers are in flight (each header checked against the value
that it took), and a ``clk`` reset that clears it. Sign-off's ``bench``,
``coverage``, ``mutants`` and ``gatesim`` checks of the ``hpe_b1``
configuration run the ten runs on B1's copies and netlist. ``make
b1-cases-on-a0`` runs each case on the first revision's RTL with
``+version=1`` and requires every one to fail (``runs/b1.rst`` lists the
failures). B1's netlist is proved equal to its patched RTL by sign-off's
``equiv`` and ``rtl`` and by ``make equivalence-b1``, and its chains flush
(``make scan-shift NETLIST=build/hpe/b1/hpe.v``).

The bench patch keeps these differences on the bench with ``reset_edges``
and ``jumps``, which run on B1's copies as they do on A0. On B1's RTL
before the reset and jump mends every case of the two runs failed as on
A0's, and after them all ten runs pass in the sign-off tool's bench build
(14.1 to 15.7 s of simulation), as ``eco/hpe_b1_design.json`` lists
them. The two runs also pass on
B1's copies at N = 2, with the bench's engine instance changed as in
``tests/num_cores/run.sh``, which itself builds A0 only.

Not checked
-----------

* B1's case ``in_flight`` writes the bit among only a few headers in
  flight, so it tells the sampling point (offset 142) apart from others
  only coarsely: a design that took the bit some tens of cycles earlier or
  later could pass it.
* Scan: ``scan_en`` is held low and ``scan_out`` is not checked. The bench
  used to require ``scan_out`` to be zero, which holds only before the chains
  are stitched. The first simulation of the final netlist (sign-off
  ``gatesim``) failed on it in every run, and the specification now leaves
  ``scan_out`` free while ``scan_en`` is low. The chains themselves are
  checked by the scan shift simulation of the layout netlist (``make
  scan-shift``).
* Bytes of the last output beat beyond ``out_tkeep``.
* The fields of a response flit other than ``node``, ``resp``, ``err``,
  ``tag`` and ``data``.
* Results that the model leaves open are checked only against the bench's
  prediction and the case's own expectations: the programs that read
  ``CYCLE`` (the late waiter and the holders of modes 10 and 11) and the
  headers after them, since the model forgets the flow table when it loses
  track of a program.
* The reset watch takes the edges of a zero-delay simulation, with the
  engine in reset from E1. The further edge that the specification allows a
  real reset path is not exercised, and a design that needed it in
  simulation would fail the bench.
* After a short ``clk`` reset pulse the bench checks ``err`` on a read that
  was outstanding at the node, not how long the node goes on answering
  ``err``. The pulse comes two ring_clk cycles after the read was sent,
  long before its response is due, and not in the two ``clk`` edges in
  which the specification lets a read that the ``clk`` side completes keep
  its data.
* The core's timing: the bench does not measure the hold time from grant to
  release, only that one flow at full rate loses no update. Whether a
  waiter really waited in the hand-off cases depends on the core's speed and
  is seen only in coverage. The waiter at a deadline hand-off has about 30
  cycles left for its update, so a slower core would fail it.
* ``NUM_CORES`` other than 4 is checked only for latency and slot rate.
