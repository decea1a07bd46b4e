Flow-table lock protocol
========================

The flow table has eight bank nodes, one per SRAM bank. A bank node holds a
request slot for every core, a release register, the lock table of its
entries and the queue of waiting readers, and it makes at most one SRAM access
per cycle. Two Murphi models check its lock protocol before and beside the
RTL.

Bank node
---------

A core has at most one request outstanding. Its request registers are the
core-side end of the crossbar, so a request lands in the bank-side slot one
cycle after it is on the port. The table follows a request that is on the
port in cycle t.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Registers in the cycle
     - Work
   * - t
     - port
     - core's request registers
     - request sent to all eight bank nodes, packet ages of the requests and
       the release compared, the core's write data register loaded
   * - t+1
     - A
     - slot, release register, arrival order, lock table
     - arbitration, lock lookup, lock table and waiter update, SRAM read
       request, the winner's write data selected
   * - t+2
     - B
     - wrapper input registers, write stage, lanes B
     - the macro reads at the end of the cycle, a write goes from the write
       stage to the wrapper
   * - t+3
     - C
     - macro output, lanes C
     - wrapper output register loads, the macro writes at the end of the
       cycle
   * - t+4
     - O
     - wrapper ``rdata``, lanes O
     - bank output to the crossbar
   * - t+5
     - R
     - core-side response registers
     - ``rsp_*`` at the ports

An uncontended ``READ`` or ``LREAD`` is therefore answered in cycle t+5.

A write reaches the SRAM one cycle later than a read. The winner's write data
crosses from the core side into the write stage, a register at the bank, and
goes on to the wrapper in the next cycle, so that every write-data wire
between the macro columns starts and ends in a register. The write stage
holds the SRAM in that cycle, and no contender wins the arbitration. The
write's answer is not delayed and leaves in cycle t+5 on the status lane.

The tables:

.. list-table::
   :header-rows: 1

   * - Table
     - One per
     - Contents
   * - request slot
     - core and bank
     - valid, waiting, op, row, packet, the holder a waiting ``LREAD`` waits for
   * - release register
     - bank
     - valid, core, packet
   * - arrival order
     - pair of contenders
     - which of the two goes first
   * - packet age
     - pair of slots
     - which of the two holds the older packet, one cycle late
   * - lock table
     - core and bank
     - valid, row (a core holds at most one lock)
   * - lock summary
     - core
     - the core holds a lock in some bank, one cycle late
   * - write data
     - core
     - 128-bit write data, at the core side of the crossbar
   * - write stage
     - bank
     - valid, row, the winner's 128-bit write data
   * - data lane B, C, O
     - bank
     - target core, passed entry, passing core
   * - status lane B, C, O
     - bank
     - target core, error

The contenders of a bank node are its request slots and its release
register. In stage A the first eligible contender in arrival order wins:
contenders that reached the bank node in an earlier cycle go first, and
contenders that arrived together go by packet age, which is compared on the
ports and stored with the arrival. A waiting ``LREAD`` is not eligible, and
no contender is eligible while the write stage holds a write.

The winner acts as follows.

* ``READ`` reads the entry and answers on the data lane.
* ``LREAD`` is refused on the status lane if its core holds a lock on another
  entry, by the lock summary or by this bank's lock table. It waits in its
  slot if another core holds the entry. Otherwise it takes the lock, reads the
  entry and answers on the data lane.
* ``WRITE`` writes the entry and answers on the status lane.
* ``UWRITE`` writes the entry and answers on the status lane. If its core
  holds the entry's lock, the lock passes to the oldest waiting reader, who
  gets the written entry from the writer's write data register.
* ``UNLOCK`` answers on the status lane. If its core holds the entry's lock,
  the lock passes to the oldest waiting reader with the entry read in the
  same cycle.
* The release cancels its core's waiting ``LREAD`` and passes its core's lock
  on, with a read, as ``UNLOCK`` does. It has no answer.
* Ops 5 to 7 are refused on the status lane.

Waiting readers go strictly by packet age, whatever their arrival order. The
stalls are a request that waits for older contenders or for the cycle after
a write, and an ``LREAD`` that waits for a lock. The only bypass is the
written entry that ``UWRITE`` passes. A request served after a write in the
same bank sees it: the write goes to the wrapper in the cycle after it wins,
when no other request can, and the wrapper keeps the order of its requests.

Models
------

``make model`` builds and runs both models with Rumur on four threads and
fails if either reports an error (``murphi/Makefile``).

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time
   * - ``lock_protocol.m``: messages between the cores and one bank node
     - 3 cores, 2 entries, packets modulo 6
     - 2,233,722
     - 75 to 129 s
   * - ``bank_node.m``: the bank node cycle by cycle
     - 3 cores, 2 entries in one bank
     - 6,060,787
     - 103 s

The times are on the shared machine under load, four threads each.

The message model has a request, a release and a response channel per core,
each holding one message, and a bank node that handles one message at a
time. A message that the receiver does not expect in its state is an error,
for example a response to a core with nothing outstanding, an ``LREAD``
answered without the lock, or a request from a core whose ``LREAD`` waits.
Packets go to the cores in turn and their deadlines come in packet order, at
any time. Packet numbers wrap at 6, the smallest modulus at which three
packets in flight keep their age.

The cycle model has every register of the bank node that the lock protocol
depends on, the write stage included. Cores drive registered ports, may send
their next request in the cycle after a response and reach their deadline in
any cycle. It checks that every contender is served within
2 × ``NUM_CORES`` cycles of its arrival, with a counter that is not part of
the design. Each write among the contenders ahead adds its cycle in the write
stage to the ``NUM_CORES`` of plain arrival order. The model's firmware
writes only under a lock, so there the bound ``NUM_CORES`` + 1 holds as
well, and ``NUM_CORES`` does not.

Both models check:

* mutual exclusion, in the cores' view and in the lock table
* at most one lock per core
* no lost write: entries are one bit wide and a locked update writes the
  value read plus one, so the bank checks that a locked write finds the value
  that its core read
* service order: a hand-off goes to the oldest waiting reader of the entry
* deadlock freedom: a waiting reader holds no lock, so waits never form a
  cycle, and every waiting reader waits for a holder that will release
* the deadline: once the release has been served, its core holds no lock and
  has no request left in the bank node

The cycle model also checks that the SRAM gets at most one access per
cycle. The message model also checks, by Rumur's liveness property, that all
cores can always drain. The cycle model replaces this by the bound on service
and the release check, because a liveness proof over its state space did not
end in ten minutes.

What the models leave out:

* Both model one bank node. The message model applies the one-lock rule over
  all entries at once, and the cycle model has the lock summary but can only
  exercise it within its bank.
* A plain write of an entry that the core does not hold carries no data in
  the message model, and the cycle model has no such write: a plain write
  inside another core's locked update is allowed to lose that update.
* The cycle model's firmware sends ``LREAD`` of either entry and ``READ``
  without a lock, and ``UWRITE``, ``UNLOCK``, ``WRITE`` or an ``LREAD`` of
  the other entry with one. It orders packets by the cores' turn instead of
  packet numbers, so packet wrap is checked in the message model only.
* A core takes its next packet only after everything of its last one has
  left the bank node, and deadlines are a slot apart (see the decisions).
* Neither model has the configuration port, ops 5 to 7, or the SRAM reads
  whose data nobody uses.

Decisions for the specification
-------------------------------

* A core's release is served after the requests of that core that reached
  the bank before it. Requests and releases are served in the order they
  reach the bank node, those of one cycle oldest packet first.
* Waiting readers are granted by packet age only. An older packet's
  ``LREAD`` that arrives later goes ahead of a younger one that waits.
* ``LREAD`` of the entry that the core already holds is answered with the
  entry and the lock.
* ``UWRITE`` of an entry that the core does not hold is a plain write, and
  ``UNLOCK`` of such an entry does nothing. Both are answered without error.
* The response's ``lock`` bit tells whether the core holds a lock after the
  request. A refused ``LREAD`` is answered with ``err`` and ``lock`` set.
* Ops 5 to 7 are answered with ``err``. Nothing is read or written.
* A cancelled ``LREAD`` gets no answer. The core forgets its request at the
  deadline and drops any answer for its packet after it.
* The release frees the lock that its core holds, whenever it was granted,
  so a grant whose answer is in flight at the deadline is freed as well.
* A plain ``WRITE`` is not held back by a lock, and one that falls between
  another core's ``LREAD`` and ``UWRITE`` of the entry is lost. Firmware must
  update an entry that several packets share only under its lock.
* Each bank node has one release register. Deadlines are a slot apart (25
  cycles or more) and a release is served within 2 × ``NUM_CORES`` cycles,
  so a second release never meets a waiting one.
* A core sends nothing for a packet after its deadline and has one request
  outstanding, and its next packet's requests start after everything of the
  last one has been answered or cancelled.
* Configuration accesses come only while the engine is stopped and drained.

Counterexamples
---------------

Each counterexample is a case of the flow-table testbench
(``tests/flow_table``, ``make flow-table-tests``, also run in CI), with the
cores, packets and entries of the trace. The cases count cycles from the first header's offset
0 at N = 4, so core c runs packet c and may send from cycle 32c + 38 to
32c + 141.

Plain write inside a locked update (message model)
   Core 1 (packet 1) sends ``LREAD`` of entry 0 and gets the lock. Core 2
   (packet 2) sends a plain ``WRITE`` of entry 0, which the bank node takes
   only after core 1's locked ``WRITE`` of the entry. Core 1's next locked
   write then finds core 2's value, not its own: the update is lost. This is
   the specified behaviour of plain writes, so the design stays, and the
   model gives plain writes no data. Bench case ``plain write in a lock``:
   core 1 ``LREAD`` entry 5 at 100, core 2 ``WRITE`` entry 5 at 104, core 1
   ``UWRITE`` entry 5 at 112, core 2 ``READ`` entry 5 at 120, which returns
   core 1's value, so core 2's write is lost.

Release overtakes the core's request (message model)
   We let the release channel overtake the request channel to see whether
   the ordering rule is needed. Core 1 (packet 1) sends ``LREAD`` of entry 0
   and reaches its deadline. Its release reaches the bank node first and
   finds nothing, and the ``LREAD`` then takes the free lock for a packet
   that has ended, so the entry stays locked. Fix: the release is a
   contender in arrival order and the cycle model reports a release served
   before its core's request. Bench case ``release after request``: cores 1
   and 2 ``READ`` entries 13 and 21 at 139, core 3 ``READ`` entry 1029 at 140
   and core 0 ``LREAD`` entry 5 at 141, all in bank 5. Core 0's release
   arrives while its ``LREAD`` waits for the bank. The ``LREAD`` is granted
   in cycle 143, the release frees the lock in cycle 144, and core 1's
   ``LREAD`` of entry 5 at 160 is granted at once.

Second release at a busy bank node (cycle model)
   In the first runs deadlines could come in consecutive cycles. Core 0
   (packet 0) sent ``LREAD`` of entry 0 and reached its deadline, and core 1
   (packet 1) sent ``LREAD`` of entry 0 in the next cycle and reached its
   deadline one cycle after core 0. Core 0's release waited behind core 1's
   ``LREAD``, which had arrived first, so core 1's release reached the bank
   node while core 0's still waited in the one release register. The slot
   grid puts deadlines a slot apart, so the fix is in the model's
   environment, with the assertion ``a_one_release`` in the bank node and the
   service bound in the model. Bench case: random traffic at N = 5, whose
   slots of 25 cycles are the shortest, with hot entries in one bank.

The runs with the ordering rules changed on purpose also gave the cases
below, which check that the models see these faults.

Waiting readers by arrival (cycle model)
   With hand-offs by arrival order, the lock went to a younger packet that
   had waited longer. Bench case ``age order``: core 1 ``LREAD`` entry 21 at
   134, core 3 ``LREAD`` entry 21 at 136, core 2 ``LREAD`` entry 21 at 138,
   core 1 ``UWRITE`` at 150, core 2 ``UWRITE`` at 165, core 3 ``UWRITE`` at
   180. Core 2 gets the lock and core 1's entry at 155, core 3 gets core 2's
   entry at 170.

Passed entry taken from the SRAM (cycle model)
   With the hand-off of ``UWRITE`` answering from the SRAM's output register,
   the new holder got whatever the last read had left there, and the model
   reports the use of an output register that no read has filled. Bench case
   ``pass at the deadline``: core 1 ``LREAD`` entry 6 at 100, core 0 and
   core 2 ``LREAD`` entry 6 at 105 and 106, core 1 ``UWRITE`` at 140, so the
   entry passes to core 0 in the cycle of its deadline and on to core 2 with
   core 0's release. Bench case ``pass then reuse``: core 1 ``LREAD`` entry 5
   at 100, core 2 ``LREAD`` entry 5 at 102, core 1 ``UWRITE`` at 110 and
   ``WRITE`` entry 13 in the same bank at 116, the first cycle it can, while
   core 2 gets the passed entry.

The remaining bench cases come from the deadline properties: a waiting
``LREAD`` that crosses its deadline (core 1 ``LREAD`` entry 5 at 100, core 0
``LREAD`` entry 5 at 110, cancelled by core 0's release at 142, core 1
``UNLOCK`` at 150, core 2 ``LREAD`` at 160 granted at once), and a grant in
flight at the deadline (as ``pass at the deadline``, with core 1 ``WRITE`` at
110 and ``UNLOCK`` at 139: the grant to core 0 is answered at 144 and
dropped, and the release passes the lock to core 2 with a fresh read).
