Verification plan
=================

The engine is verified as a black box, through its ports and the
configuration ring, against the interface specification. One self-checking
testbench, ``hpe_tb``, runs in Verilator as the sign-off tool runs it: six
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
  first beat, as the specification requires of the neighbours.
* Ingress monitor: follows the acceptance rule cycle by cycle and fails on
  any ``in_tready`` that differs from it (slot starts, offsets 0 to 7,
  discarding, stopped, in reset). It builds each header as the engine keeps
  it, with its length, ``HDR_TRUNC`` and ``HDR_LONG``, and hands it to the
  model in arrival order.
* Egress monitor: each header must start exactly 192 cycles after its first
  beat came in, with as many beats as were kept, back to back, the right
  ``out_tkeep`` and ``out_tlast`` and one ``out_meta`` on every beat. Data
  bytes and ``out_meta`` are compared with the model. Every egress output
  must be zero while ``out_tvalid`` is low.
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
model forgets every location that a header in flight may have written.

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

Results
-------

All six runs pass in the sign-off tool's bench build (signoff run with
``--only lock,design,bench``). ``ring_reset`` failed at first: a read sent in
the first ring_clk cycle after a short ``ring_rst_n`` pulse was taken by the
node before the node saw the reset, and was lost when it did. The node now
holds a taken command for three cycles before passing it on, and the run
passes. The figures of the ``workload`` run:

==========================  =========
Figure                      Value
==========================  =========
``cycles_per_header``       32.00
``cycles`` (whole run)      73,881
==========================  =========

The seven runs take about 30 s of simulation in the sign-off tool's build, at
8 to 15 us of simulated time per second (10,000 to 18,000 ``clk`` cycles),
and the build takes about three minutes. About a third of the simulation
time goes into the extractor's field shifter. The runs reach 99.0% of the
RTL's lines and 98.4% of its branches (sign-off coverage check, in CI since
RTL freeze). All seven runs pass on the synthesized and the routed netlist,
from three random starts and from all ones (sign-off ``gatesim`` on the
build of commit 76336c1). With the
``programs`` run the bench catches 27 of 30 mutants and 19 of 20 in control
logic. Of the survivors of the first draw, two cannot show at the ports
(``next_cut`` on a walk that ends before the take, and a skipped header's
unused read of edit instruction 0), and two in the flow-table arbiter need
requests that reach one bank in the same cycle, which the bench does not
aim for.

Second revision
---------------

B0 has the same RTL, so the bench, coverage and mutants are the same. Its
netlist runs the seven bench runs in sign-off's ``gatesim`` check of the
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
configuration run the eight runs on B1's copies and netlist. ``make
b1-cases-on-a0`` runs each case on the first revision's RTL with
``+version=1`` and requires every one to fail (``runs/b1.rst`` lists the
failures). B1's netlist is proved equal to its patched RTL by sign-off's
``equiv`` and ``rtl`` and by ``make equivalence-b1``, and its chains flush
(``make scan-shift NETLIST=build/hpe/b1/hpe.v``).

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
* A ``clk`` reset pulse shorter than one ``clk`` period.
* The core's timing: the bench does not measure the hold time from grant to
  release, only that one flow at full rate loses no update. Whether a
  waiter really waited in the hand-off cases depends on the core's speed and
  is seen only in coverage. The waiter at a deadline hand-off has about 30
  cycles left for its update, so a slower core would fail it.
* ``NUM_CORES`` other than 4 is checked only for latency and slot rate.
