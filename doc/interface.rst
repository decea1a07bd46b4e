Awning-HPE interface specification
==================================

The packet header processing engine (HPE) takes one packet header at a time
from the dispatcher on a 256-bit AXI4-Stream, extracts its fields into one of
``NUM_CORES`` RV32I cores, lets the core read and update per-flow state, edits
the header with the core's results and sends it east exactly 192 cycles after
its first beat came in. This document gives everything that can be seen at the
ports and through the configuration ring, to the level needed to write a
testbench or a reference model. Sizes are given for ``NUM_CORES`` = 4 (N) where
they depend on it.

All multi-byte header fields are in network byte order. Header byte *i* is
``tdata[8*(i%32)+7 : 8*(i%32)]`` of beat *i/32*, so byte 0 is the first byte on
the wire.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Engine clock, 833 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - Engine reset, active low, synchronized inside
   * - ``ring_clk``
     - in
     - 1
     -
     - Configuration ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low, synchronized inside
   * - ``in_tvalid``, ``in_tready``
     - in, out
     - 1, 1
     - clk
     - Ingress handshake
   * - ``in_tdata``
     - in
     - 256
     - clk
     - Ingress data
   * - ``in_tkeep``
     - in
     - 32
     - clk
     - Byte enables, bit *b* for byte *b* of the beat
   * - ``in_tlast``
     - in
     - 1
     - clk
     - Last beat of the header
   * - ``in_meta``
     - in
     - 64
     - clk
     - Dispatcher metadata, sampled with the first beat
   * - ``out_tvalid``
     - out
     - 1
     - clk
     - Egress valid (no ready)
   * - ``out_tdata``, ``out_tkeep``, ``out_tlast``
     - out
     - 256, 32, 1
     - clk
     - Egress beat
   * - ``out_meta``
     - out
     - 64
     - clk
     - Result metadata, valid on every beat of a header
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 64
     - ring_clk
     - Ring flit from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 64
     - ring_clk
     - Ring flit to the next node
   * - ``ring_node_id``
     - in
     - 5
     - static
     - This engine's ring address (strap)
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - clk / ring_clk
     - Scan chains 0 to 7 (see below)

Each ``scan_out`` bit is the inverted output of its chain's last flip-flop,
in every mode. It is meaningful only in shift mode, and its value is free
while ``scan_en`` is low. The RTL ties
``scan_out`` low, because the chains are stitched in the layout.

All outputs come straight from flip-flops. ``out_tdata``, ``out_tkeep``,
``out_tlast`` and ``out_meta`` are zero while ``out_tvalid`` is low.

Slot grid and schedule
----------------------

A free-running frame counter in the ``clk`` domain divides time into frames of
128 cycles, each split into N slots. Slot lengths are ``ceil(128/N)`` for the
first ``128 mod N`` slots and ``floor(128/N)`` for the rest:

=========  ============================  ==================
N          slot lengths (cycles)         cycles per header
=========  ============================  ==================
2          64, 64                        64
3          43, 43, 42                    42.7
4          32, 32, 32, 32                32
5          26, 26, 26, 25, 25            25.6
=========  ============================  ==================

The frame counter starts at 0 in the first cycle after the ``clk`` reset ends
and keeps running while ``CTRL.run`` is 0. A header can only start on the first
cycle of a slot. Headers are numbered *k* = 0, 1, 2 and so on in order of
arrival from the last ``clk`` reset, and header *k* is processed by core
``k mod N``. The 8-bit packet number is ``k mod 256``.

Every event of a header happens at a fixed offset from the cycle in which its
first beat was accepted (offset 0). The offsets are the same for every N.

.. list-table::
   :header-rows: 1

   * - Offset
     - Event
   * - 0 to 7
     - Acceptance window: up to four beats are accepted
   * - 10 to 33
     - Extraction steps 0 to 23 (parse-graph fetches at 7 to 30)
   * - 14 to 37
     - Field writes into the core's register file (step *s* writes at 14 + *s*)
   * - 14
     - Core takes the packet (f): field-valid mask, results and status cleared
   * - 38
     - Core program starts at PC 0
   * - 141
     - Deadline (f + 127): results leave the core, pipeline squashed, flow-table
       lock released and any waiting request cancelled
   * - 144 to 147
     - Delay-buffer reads of the four beat rows
   * - 149 to 172
     - Edit-program fetches 0 to 23
   * - 192 to 195
     - Output beats, back to back, as many as were accepted

The ingress acceptance rule is:

* ``in_tready`` is high in the first cycle of a slot when the engine runs
  (``CTRL.run`` = 1), is out of reset and is not discarding. A beat accepted
  there starts a header.
* In offsets 1 to 7 of an open header, ``in_tready`` stays high until the
  header has four beats or a beat with ``in_tlast`` was accepted.
* A header is complete when a beat with ``in_tlast`` is accepted within its
  first four beats and offsets 0 to 7. If the window closes first, the header
  keeps the beats it has and is flagged ``HDR_TRUNC``. If four beats arrive
  without ``in_tlast``, it is flagged ``HDR_LONG``. In both cases the engine
  then discards: ``in_tready`` is high and beats are accepted and dropped up to
  and including the next beat with ``in_tlast``. A slot boundary that falls
  while discarding starts no header.
* A slot whose first cycle has ``in_tvalid`` low carries no header. The next
  header goes to the next core in turn, so cores are not tied to slots.

A header holds B beats (1 to 4). ``in_tkeep`` must be all ones on every beat
but the last, and contiguous from bit 0 on the last, as in a packed stream,
with at least one byte.
The header's length is ``32*(B-1)`` plus the number of ones in the last
accepted beat's ``in_tkeep``. The output repeats the header's beats: B beats,
all but the last with ``out_tkeep`` all ones, and the last with the low
``length - 32*(B-1)`` bits of ``out_tkeep`` set. ``out_tlast`` is set on
beat B.

With N = 4 and a header in every slot, the throughput is one header every 32
cycles (37.5 Mpps at 1.2 GHz). One header in always gives one header out.

Field extraction
----------------

The extractor walks a parse graph held in the 128-entry parse-graph memory.
A parse state is a run of consecutive entries; the first entry's ``rem`` field
gives the number of entries that follow it in the state. The walk starts at
entry 0 with base 0 and type value 0. Each step processes one entry, extracts
one field and may write it into the core's register file. The walk has 24
steps at most.

Entry format (64 bits):

=======  ============  ====================================================
Bits     Name          Meaning
=======  ============  ====================================================
63:62    ``kind``      0 plain field, 1 length field, 2 type field, 3 as 0
61:58    ``rem``       entries after this one in the state (first entry only)
57:49    ``off``       bit offset of the field from the state's base (0-511)
48:44    ``width``     field width minus one (1 to 32 bits)
43:39    ``dest``      register x1 to x31; 0 writes nothing
38:32    ``next``      next state if no rule matched (used on the last entry);
                       127 ends the walk
31:24    ``len``       length field: {shift[1:0], add[5:0]}; on the last entry
                       of a state without a length field, the state's length
                       in bytes
23       ``rv``        this entry carries a rule
22:7     ``rval``      rule value, compared with the type value
6:0      ``rnext``     rule target state
=======  ============  ====================================================

Field value: the ``width+1`` bits that start at bit ``8*base + off`` of the
header, where bit 0 is the most significant bit of byte 0. The value is right
aligned and zero-extended to 32 bits.

Rules:

* A type field sets the type value to the low 16 bits of its value. The type
  value is kept until the next type field. Only the first entry of a state
  may be a type field; ``kind`` 2 on a later entry acts as 0.
* Each entry with ``rv`` = 1 compares ``rval`` with the type value. The first
  match in the state, in entry order, gives the next state. A type entry's own
  rule compares with the value that it extracts in the same step. If no rule
  matches, the next state is ``next`` of the state's last entry.
* A length field sets the next state's base to ``base + (value[7:0] << shift)
  + add``. A state without a length field advances the base by ``len`` of its
  last entry. With several length fields in a state the last one counts.
* The next state's first entry is processed at step
  ``max(t_last + 1, t_resolve + 3)``, where ``t_last`` is the step of the
  state's last entry and ``t_resolve`` the step of the matching entry, or
  ``t_last`` when no rule matched. Steps in between are idle. The three steps
  are the fetch latency of the flopped parse-graph memory.
* A field whose last bit lies beyond the header's length ends the walk: it is
  not written and the header is flagged ``PARSE_SHORT``. So does a base beyond
  byte 127.
* Entry numbers wrap from 127 to 0.
* The walk ends after a state whose next state is 127. A walk that has not
  ended after step 23 is cut: fields of steps 0 to 23 stand and the header is
  flagged ``PARSE_CUT``.

Step *s* happens at offset 10 + *s* and its field is in the register file at
offset 14 + *s*. The register file of the core keeps its old contents where no
field is written; the core's ``FIELD_VALID`` register shows which registers
hold fields of the current packet.

Cores
-----

Each core is an RV32I processor with a 256-word instruction memory and a
256-word data memory, both kept across packets. A core owns its packet from
offset 14 (f) to offset 141 (f + 127). The program starts at PC 0 at offset 38
and runs until it executes ``ECALL`` or reaches the deadline.

* ``ECALL`` ends the program (status ``done``). The core then idles until the
  deadline.
* ``FENCE`` is a no-operation. ``EBREAK``, CSR instructions and every encoding
  that RV32I does not define are illegal: the core stops with ``fault``.
* Instruction fetch uses PC bits 9:2, so the PC wraps at 1 KiB.
* A taken branch, ``JAL`` or ``JALR`` whose target is not a multiple of four
  (``JALR`` clears bit 0 first) stops the core with ``fault``, as RV32I's
  instruction-address-misaligned exception. Its link is not written and no
  later instruction takes effect. A branch that is not taken is no fault.
* Data addresses 0x000 to 0x3FF select the data memory; 0x1000 to 0x10FF the
  MMIO registers below. A load or store elsewhere, a misaligned access, or a
  byte or halfword access to MMIO is a fault.
* At the deadline a core that is not ``done`` is stopped with ``timeout``.
  Instructions that have not completed by the deadline have no effect.

The pipeline issues one instruction per cycle. These cost more:

.. list-table::
   :header-rows: 1

   * - Case
     - Cycles
   * - Load, result used by the next instruction
     - 2 more (1 more for the one after it)
   * - Byte or halfword load, result used by one of the next three
       instructions
     - 1 more than a word load
   * - Load or store up to three instructions after a byte or halfword store
     - until the store leaves the memory stages (up to 3 more)
   * - Taken branch, ``JALR``
     - 3 more
   * - ``JAL``
     - 2 more
   * - Flow-table ``READ`` or ``LREAD``, uncontended
     - ``done`` 7 cycles after the ``FT_CMD`` store leaves the memory stage

MMIO registers (word access only, offsets from 0x1000):

=======  ================  ====  ==============================================
Offset   Name              Acc   Contents
=======  ================  ====  ==============================================
0x00     ``PKT_STATUS``    RO    [0] HDR_TRUNC, [1] HDR_LONG, [2] PARSE_SHORT,
                                 [3] PARSE_CUT, [15:8] header length in bytes,
                                 [18:16] beats, [31:24] packet number
0x04     ``FIELD_VALID``   RO    bit *i* set if x\ *i* was written by a field of
                                 this packet
0x08     ``META_LO``       RO    ``in_meta[31:0]`` of this header
0x0C     ``META_HI``       RO    ``in_meta[63:32]``
0x10     ``CORE_INFO``     RO    [2:0] core index, [10:8] N
0x14     ``CYCLE``         RO    cycles since offset 14 of this packet
0x20-3C  ``RES0-7``        RW    results for the edit program
0x40     ``OMETA_LO``      RW    ``out_meta[31:0]``
0x44     ``OMETA_HI``      RW    [23:0] ``out_meta[55:32]``; bits 31:24 read 0
0x80     ``FT_CMD``        WO    start a flow-table request: [10:0] index,
                                 [14:12] op; reads 0
0x84     ``FT_STATUS``     RO    [0] busy, [1] done, [2] error, [3] lock held
0x90-9C  ``FT_WDATA0-3``   RW    entry to write, word 0 = bits 31:0
0xA0-AC  ``FT_RDATA0-3``   RO    entry read
=======  ================  ====  ==============================================

At offset 14 the core clears ``FIELD_VALID``, ``RES0`` to ``RES7``,
``OMETA_LO/HI``, ``FT_STATUS`` and its packet status. Unlisted offsets read 0
and ignore writes.

Flow table
----------

The table holds 2,048 entries of 128 bits in eight banks: bank = index[2:0],
row = index[10:3]. A core issues one request at a time by writing ``FT_CMD``.

===  ==========  ===========================================================
Op   Name        Action
===  ==========  ===========================================================
0    ``READ``    read the entry into ``FT_RDATA``
1    ``LREAD``   take the entry's lock, then read it
2    ``WRITE``   write ``FT_WDATA`` to the entry
3    ``UWRITE``  write ``FT_WDATA`` and release the core's lock on the entry
4    ``UNLOCK``  release the core's lock on the entry
===  ==========  ===========================================================

``FT_STATUS.busy`` is set from the ``FT_CMD`` write until the response. A
write to ``FT_CMD`` while busy is ignored and sets ``error``. An accepted
``FT_CMD`` clears ``done`` and ``error``, and ``error`` stays set until then. An uncontended
``READ`` or ``LREAD`` has its data in ``FT_RDATA`` and ``done`` set 7 cycles
after the store to ``FT_CMD`` leaves the core's memory stage. Writes complete
with ``done`` as well.

Lock rules:

* A core holds at most one lock. ``LREAD`` by a core that holds a lock on
  another entry is refused: ``done`` and ``error`` are set, nothing is read,
  and the core keeps its lock. ``LREAD`` of the entry that the core already
  holds is granted again.
* ``LREAD`` of a free entry takes the lock and reads it. ``LREAD`` of an
  entry locked by another core waits at the bank. Waiting requests for one
  entry are granted oldest packet first, by packet number modulo 256.
* ``UWRITE`` writes the entry and, if the core holds its lock, passes the lock
  and the written entry straight to the oldest waiting reader. ``UNLOCK``
  and the deadline release pass the lock and a fresh read of the entry in the
  same way. ``UWRITE`` of an entry that the core does not hold is a plain
  write, and ``UNLOCK`` of one does nothing; neither is an error.
* ``READ`` and ``WRITE`` never wait and ignore locks, so an entry that several
  packets update must be updated only under its lock.
* A bank node serves requests and releases in the order in which they reach
  it, and those that arrive in the same cycle oldest packet first. A core's
  deadline release is therefore served after that core's earlier requests.
  Requests to different banks proceed in parallel.
* The order of two packets' updates to one entry is the order in which their
  ``LREAD`` requests took the lock.
* At the deadline the core's lock is released and its waiting request is
  cancelled; a cancelled request gets no response. Every request and response
  carries the packet number, and a response for an earlier packet is dropped
  by the core.
* Operations 5 to 7 answer with ``error`` and access nothing.
* ``FT_STATUS.lock`` shows whether the core holds a lock after the last
  response.

The lock protocol, its two models and what they leave out are described in
the lock-protocol note.

Firmware budget: one flow at full rate sends a packet every slot, so a program
must release its lock within ``floor(128/N) - 8`` cycles of the grant (24 at
N = 4), or later packets of the flow lose time at every hand-off. The count
runs from the cycle in which ``FT_STATUS.done`` of the ``LREAD`` is set to
the cycle in which the ``UWRITE`` or ``UNLOCK`` store leaves the memory
stage.

Field modifier
--------------

At the deadline the core's ``RES0``-``RES7``, ``OMETA`` and status reach the
modifier's result buffer. The header's four beat rows are read from the delay
buffer into an edit window, and the edit program runs from entry 0 of the
128-entry edit-program memory for at most 24 fetches.

Instruction format (64 bits):

=======  ==========  ===========================================================
Bits     Name        Meaning
=======  ==========  ===========================================================
63:60    ``op``      0 END, 1 SET, 2 CSUM, 3 BRANCH, 4 JUMP; others as END
59:57    ``rs``      result register (SET: value; BRANCH: tested)
56:54    ``rb``      base register for the byte offset
53       ``be``      add ``RES[rb][7:0]`` to the offset
52:45    ``imm``     byte offset
44:43    ``len``     SET: bytes minus one (1 to 4)
42       ``uip``     SET: update the IPv4 header checksum
41       ``ul4``     SET: update the L4 checksum
40       ``which``   CSUM: 0 IPv4 header checksum, 1 L4 checksum
39       ``udp``     CSUM: the L4 checksum is UDP's
38:34    ``bit``     BRANCH: bit of ``RES[rs]`` tested
33:27    ``target``  BRANCH, JUMP: next instruction
26:0                 zero
=======  ==========  ===========================================================

The byte offset is ``imm + (be ? RES[rb][7:0] : 0)``, modulo 256.

* SET writes the low ``len+1`` bytes of ``RES[rs]``, most significant first, to
  the header from the byte offset. Bytes at 128 or beyond are not written.
  With ``uip`` or ``ul4`` the changed 16-bit words (at even header offsets)
  enter that checksum's incremental update (RFC 1624, eqn. 3).
* CSUM declares where a checksum lies, at the byte offset (even). Updates
  before its declaration still count. A later CSUM of the same kind replaces
  an earlier one.
* BRANCH jumps to ``target`` if bit ``bit`` of ``RES[rs]`` is set. JUMP jumps
  always. A taken branch costs the fetches up to the target: the instruction at
  the target is fetched three fetches after the branch.
* END finishes the program.

SETs are collected and applied to the header after END, together with the
checksum updates, so a program that does not reach END within 24 fetches
leaves the header unedited and flags ``EDIT_CUT``. At most eight SETs take
effect; a ninth ends the program as cut. Entry numbers wrap from 127 to 0.
Overlapping SETs, SETs on a declared checksum field, SETs at or beyond the
header's length, and SETs into one 16-bit word with different ``uip`` or
``ul4`` are not supported: the checksum is then computed from the original
bytes.

Checksum updates use the header's original words. For the L4 checksum with
``udp`` = 1, a checksum field of 0x0000 (no checksum sent) is left unchanged,
and a computed 0x0000 is sent as 0xFFFF. The edit is skipped (header sent
unedited, ``EDIT_SKIP``, and ``EDIT_CUT`` clear) when the core ended with
``timeout`` or ``fault``.

Skipping headers that failed to parse (B1)
------------------------------------------

Revision B1 adds ``CTRL.SKIP_PARSE_ERR`` (bit 1). A header takes the bit once,
at offset 142, the cycle in which its results are written into the result
buffer, and keeps that value to its last output beat. A header that took it at
1 and whose parse ended with ``PARSE_SHORT`` or ``PARSE_CUT`` is sent
unedited with ``EDIT_SKIP`` set, and ``EDIT_CUT`` clear. Its other flags and
its software bits are as for any other header: ``OMETA`` of the core, or zero
on ``timeout`` or ``fault``. A header that took the bit at 0 is handled as in
A0 and B0. A write of ``CTRL`` while headers are in flight therefore changes
only headers that reach offset 142 after the write.

The bit is cleared by a ``clk`` reset, as ``CTRL.run`` is. A B1 in which the
bit was never set behaves at every port in every cycle as A0 and B0, apart
from the version in ``INFO``.

out_meta
--------

=======  ================  ===================================================
Bits     Name              Set when
=======  ================  ===================================================
55:0     software          ``OMETA`` of the core; zero on timeout or fault
56       ``HDR_TRUNC``     the window closed before ``in_tlast``
57       ``HDR_LONG``      beats after the fourth were dropped
58       ``PARSE_SHORT``   a field lay beyond the header's length
59       ``PARSE_CUT``     the walk used its 24 steps without ending
60       ``CORE_TIMEOUT``  the program had not ended at the deadline
61       ``CORE_FAULT``    illegal instruction or bad access
62       ``EDIT_CUT``      the edit program had not ended in 24 fetches
63       ``EDIT_SKIP``     the header left unedited (bit 60, 61 or 62 set, or
                           in B1 a parse error taken with ``SKIP_PARSE_ERR``)
=======  ================  ===================================================

Configuration ring
------------------

The ring carries one 64-bit flit per ``ring_clk`` cycle. Each node forwards
every flit that is not a command for itself, one cycle later.

=======  ==========  ======================================================
Bits     Name        Meaning
=======  ==========  ======================================================
63:59    ``node``    destination (command) or source (response) node
58       ``resp``    0 command, 1 response
57:56    ``op``      0 read, 1 write, others read as error
55       ``err``     response: the access was refused
54:48    ``tag``     echoed in the response
47:32    ``addr``    byte address, word aligned
31:0     ``data``    write data, or read data in a response
=======  ==========  ======================================================

A response keeps the command's ``op`` and ``addr``; its ``data`` is 0 for a
write. A node takes a command with ``node`` equal to ``ring_node_id`` and
``resp`` = 0 while it has no command outstanding; it sends the response in
place of the first flit that it would otherwise forward as invalid. A command
that arrives while one is outstanding is forwarded unchanged, so it returns to
its sender, which sends it again.

Configuration address map (byte addresses, 32-bit words):

===============  ===========  ====  =============================================
Address          Name         Acc   Contents
===============  ===========  ====  =============================================
0x0000           ``CTRL``     RW    [0] run, [1] ``SKIP_PARSE_ERR`` (B1 only;
                                    reads 0 and ignores writes in A0 and B0)
0x0004           ``STATUS``   RO    [0] drained (no header in flight), [1] run
0x0008           ``INFO``     RO    [7:0] N, [15:8] version: 0x01 in A0 and
                                    B0, 0x02 in B1
0x000C           ``HDR_IN``   RO    headers accepted since the last ``clk`` reset
0x0010           ``HDR_OUT``  RO    headers sent since the last ``clk`` reset
0x1000-0x13FF    parse graph  RW    entry *e* at 0x1000 + 8 *e*: low word,
                                    then high word
0x2000-0x23FF    edit prog.   RW    instruction *i* at 0x2000 + 8 *i*
0x4000+0x800c    imem *c*     RW    word *w* at + 4 *w*
0x4400+0x800c    dmem *c*     RW    word *w* at + 4 *w*
0x8000-0xFFFF    flow table   RW    entry *n* at 0x8000 + 16 *n*, word 0 first
===============  ===========  ====  =============================================

Writes to the read-only registers are ignored and answered without ``err``.
A write of ``CTRL`` changes both of its bits in the same cycle.

Memory words wider than 32 bits are written in order: the low words go to a
staging register and the write of the highest word stores the whole entry.
Reads return the addressed word directly. Memory accesses are refused with
``err`` unless ``CTRL.run`` = 0 and ``STATUS.drained`` = 1, and so are accesses
to unmapped addresses.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous.

=================  ========================================  ========================================
Pin                Fall                                      Rise
=================  ========================================  ========================================
``rst_n``          clears the synchronizer at once; the      released through three flops: the
                   engine takes the reset at the first or    engine is in reset at the first three
                   second rising ``clk`` edge after the      rising ``clk`` edges at the
                   fall, and ``in_tready`` and               synchronizer and runs from the fourth
                   ``out_tvalid`` are low after the second   (the third to the fifth edge at the
                                                             port, with the rise's phase)
``ring_rst_n``     seen by the node at the fourth rising     seen by the node at the fourth rising
                   ``ring_clk`` edge after the pin falls     ``ring_clk`` edge after the pin rises
=================  ========================================  ========================================

Edges of ``ring_clk`` are counted from the first rising edge after the pin
changes. A change within a flop's setup time of that edge is seen one edge
later. ``ring_rst_n`` must be low for at least four ``ring_clk`` cycles. A
``clk`` reset of any length is seen, down to the clear's minimum pulse width
(under 45 ps at the slow corner).

* A reset of ``clk`` alone drops every header in flight, holds ``in_tready``
  and ``out_tvalid`` low and clears ``CTRL.run``. Memory contents are kept.
  The dispatcher and the packet buffer reset this engine's stream state with
  it: a header cut by the reset is abandoned on both sides, and both restart
  at a first beat. The reset reaches the registers between the first and the
  second rising edge after the fall, so a beat taken or sent at those two
  edges belongs to the header that the reset cuts and may be incomplete.
* A reset of ``ring_clk`` alone clears the ring node. Traffic continues.
  While the node is in reset it takes no command and forwards every flit
  unchanged, so a command for it returns to its sender, which sends it
  again. A command that it takes after ``ring_rst_n`` is released is
  answered, even when the node sees that reset only afterwards. After a
  pulse shorter than four cycles a response that left the node in those
  cycles can still reach its sender. A command that the node holds when it
  sees the reset, but that has not reached the ``clk`` side, and a response
  that waits for a free slot, get no response, and a write among them may
  have been done.
* While the ring side sees the ``clk`` domain in reset, the node answers every
  command for this engine with ``err``, including one that was outstanding
  when the reset began. A write answered so may already have been done, and
  a command that the ``clk`` side completes at the first two rising edges
  after the fall may still be answered with its data. The
  ``clk`` side holds a reset request until the ring side acknowledges it, so
  a short reset is seen there too. A ring reset is passed to the ``clk`` side
  the same way, and a command in flight there is completed and its response
  dropped.
* No port accepts a transfer while the logic behind it is in reset.

Requests that meet
------------------

================================  ===========================================
Resource                          Outcome
================================  ===========================================
Flow-table entry, two LREADs      oldest packet first; the other waits
Flow-table entry, READ or WRITE   served in arrival order at the bank; plain
against a lock                    requests ignore locks
Flow-table bank, same cycle       oldest packet first
Shared memories (delay buffer,    by construction no conflict: accesses are at
parse graph, edit program)        fixed offsets in disjoint cycles
Ring access to memories           refused unless stopped and drained
Register file at the deadline     fields of the next packet start at f = 14 of
                                  that packet, after the deadline at 13
Ring command during a clk reset   answered with ``err``
================================  ===========================================
