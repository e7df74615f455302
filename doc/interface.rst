Bangka-CBR interface
====================

The slice ``cbr_slice`` joins port A, which faces the home agent of board A,
to port B, which faces the caching agents of board B. Toward A the slice is
one caching agent that stands for all of B. Toward B it is the home of A's
lines. This document gives what is seen at the pins and in the registers,
in enough detail to build a testbench from. Internal structure is in the
Bangka-CBR specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 1.25 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``clk_csr``
     - in
     - 1
     -
     - south
     - register port clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_csr_n``
     - in
     - 1
     - async
     - south
     - register port reset, active low
   * - ``a_rx_valid``, ``a_rx_flit``
     - in
     - 1, 264
     - ``clk``
     - west
     - flit from A
   * - ``a_rx_credit``
     - out
     - 4
     - ``clk``
     - west
     - credit to A, one bit for each virtual channel
   * - ``a_tx_valid``, ``a_tx_flit``
     - out
     - 1, 264
     - ``clk``
     - west
     - flit to A
   * - ``a_tx_credit``
     - in
     - 4
     - ``clk``
     - west
     - credit from A
   * - ``b_rx_valid``, ``b_rx_flit``, ``b_rx_credit``
     - in, in, out
     - 1, 264, 4
     - ``clk``
     - east
     - flits from B and their credits
   * - ``b_tx_valid``, ``b_tx_flit``, ``b_tx_credit``
     - out, out, in
     - 1, 264, 4
     - ``clk``
     - east
     - flits to B and their credits
   * - ``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata``
     - in
     - 1, 1, 12, 32
     - ``clk_csr``
     - south
     - register request
   * - ``csr_ack``, ``csr_rdata``
     - out
     - 1, 32
     - ``clk_csr``
     - south
     - register acknowledgment and read data
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - south
     - scan shift enable, test mode (reset bypass)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     -
     - south
     - scan chains

Every output is driven from a flip-flop. Every flit input and credit input
is captured in a flip-flop before any logic. ``scan_en`` and ``test_mode``
are held at 0 in functional operation, and ``scan_out`` is then undefined.
``clk_csr`` may be stopped outside a reset once ``csr_req`` has been low for
a cycle after the last ``csr_ack``, until the next request. Traffic on
``clk`` does not depend on it.

Flits and credits
-----------------

A flit is 264 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 263:262
     - virtual channel
   * - 261:256
     - type: the opcode on VC 0 to 2, the data tag on VC 3
   * - 255:0
     - payload: a header on VC 0 to 2, half a line on VC 3

.. list-table::
   :header-rows: 1

   * - VC
     - name
     - carries
   * - 0
     - REQ
     - read and upgrade requests toward a home
   * - 1
     - SNP
     - snoops toward caches, and writeback requests toward homes
   * - 2
     - RSP
     - replies, which never wait for a resource
   * - 3
     - DAT
     - data, into a tag that the receiver named earlier

A flit is transferred in each ``clk`` cycle in which ``valid`` is high. The
sender may send a flit on a VC only while it holds a credit for that VC, and
each flit spends one. A credit bit that is high for one cycle returns one
credit for its VC. Both sides start from zero after reset. After its reset
and directory initialization the slice returns its full count on each VC of
each port, one credit a cycle on each VC, and then one for each flit that
it has consumed. The slice counts the credits that it receives from the
cycle before its first credits are driven, and ignores a credit bit that is
high earlier. The slice accepts at most 63 outstanding credits on any VC
of its own transmit side.

.. list-table:: Credits that the slice returns after initialization
   :header-rows: 1

   * - port
     - REQ
     - SNP
     - RSP
     - DAT
   * - A receive
     - 0
     - 8
     - 8
     - 8
   * - B receive
     - 8
     - 4
     - 16
     - 8

A's home sends no request to the slice, so REQ on port A's receive side has
no credit. A flit on a VC without credit is a protocol error with an
undefined outcome.

RSP and DAT are always accepted: a reply never needs a new resource, and
data only enters a tag that the receiver reserved. REQ and SNP can be held
back by credits. A writeback request travels on VC 1, so that a writeback
is never held behind a read that waits for it.

Lines and tags
~~~~~~~~~~~~~~

A line is 64 bytes and moves as exactly two DAT flits, low half (bytes 0 to
31 in payload bits 255:0) first. The two flits of one line are sent in
order on DAT, but flits of different lines may interleave, and a DAT flit
is not ordered against any header on another VC. The type field of a DAT
flit holds the 6-bit tag that the receiver named for the line. The slice
names its own tags (line-buffer slots). Tags toward A are named by A's home,
and tags toward B by board B, which shares one space of 64 tags among its
agents. The slice returns a partner's tag unchanged.

Header fields
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 45:0
     - ``addr``
     - line address, physical address bits 51:6
   * - 55:48
     - ``txn``
     - transaction identifier of the side that started the exchange
   * - 63:56
     - ``trk``
     - the slice's reference: bit 63 generation, bits 62:56 index
   * - 67:64
     - ``agent``
     - B agent number, source on B to slice and destination on slice to B
   * - 77:72
     - ``tag``
     - data tag for the line that follows
   * - 80
     - ``timeout``
     - on a snoop response to A: an agent did not answer in time
   * - 81
     - ``poison``
     - on a snoop response to A: the directory entry was uncorrectable

Every other payload bit is 0 when the slice sends, and is ignored when it
receives. A field that an opcode does not use in its direction has no
meaning and is ignored by the receiver. The slice sends such a field as 0,
except ``agent`` in the RdShared, RdOwn, Upgrade, WbReq and CompAck that it
sends to A. There it names the requesting agent, or for the WbReq of a
writeback the agent that wrote back and for that of an eviction the victim's
owner. A ``trk`` index below ``TRACKER_ENTRIES`` names a tracker entry, and
index 112 plus k names writeback buffer entry k (0 to 15). The slice's
``txn`` toward A is the tracker index, or 128 plus the writeback buffer
entry.

Opcodes
~~~~~~~

.. list-table::
   :header-rows: 1

   * - VC
     - type
     - name
     - direction
     - fields used
   * - REQ
     - 0x01
     - RdShared
     - B to slice, slice to A
     - addr, txn, agent (B), tag
   * - REQ
     - 0x02
     - RdOwn
     - B to slice, slice to A
     - addr, txn, agent (B), tag
   * - REQ
     - 0x03
     - Upgrade
     - B to slice, slice to A
     - addr, txn, agent (B), tag
   * - SNP
     - 0x01
     - SnpShared
     - A to slice, slice to B
     - addr, txn (A) or trk (B), agent (B), tag
   * - SNP
     - 0x02
     - SnpInv
     - A to slice, slice to B
     - addr, txn (A) or trk (B), agent (B), tag
   * - SNP
     - 0x04
     - WbReq
     - B to slice, slice to A
     - addr, txn, agent (B)
   * - RSP
     - 0x01
     - SnpRspI
     - B to slice, slice to A
     - addr, txn (A) or trk (B), agent (B), timeout, poison
   * - RSP
     - 0x02
     - SnpRspS
     - B to slice, slice to A
     - as SnpRspI
   * - RSP
     - 0x03
     - SnpRspIWb
     - B to slice
     - as SnpRspI: I, with the agent's own writeback of the line in flight
   * - RSP
     - 0x05
     - SnpRspIData
     - B to slice, slice to A
     - as SnpRspI, and tag: the line follows on DAT
   * - RSP
     - 0x06
     - SnpRspSData
     - B to slice, slice to A
     - as SnpRspIData
   * - RSP
     - 0x08
     - CompAck
     - B to slice, slice to A
     - addr, txn (A) or trk (B), agent (B)
   * - RSP
     - 0x09
     - Grant
     - A to slice, slice to B
     - addr, txn, trk (B), agent (B)
   * - RSP
     - 0x0A
     - GrantData
     - slice to B
     - addr, txn, trk, agent, tag: the line follows on DAT
   * - RSP
     - 0x0B
     - WbGo
     - A to slice, slice to B
     - addr, txn, agent (B), tag
   * - DAT
     - tag
     - line data
     - all
     - two flits for each line

A's read completion is the line alone, on DAT into the slot that the
request named. Toward B a read completion is a GrantData header and the
line, in either order.

The exchanges
-------------

Snoop from A
~~~~~~~~~~~~

A's home sends SnpShared or SnpInv with its own ``txn`` and a ``tag`` for
data. The slice looks the line up in its directory.

* No B agent holds the line: SnpRspI goes to A. With no contention it is on
  the ``a_tx`` pins at most 8 cycles after the snoop was on the ``a_rx``
  pins. Contention is another operation or a pass in the snoop's directory
  bank, another flit for port A, or an RSP credit that A holds back. Eight
  such snoops into different sets of one bank on consecutive cycles take 7,
  7, 7, 15, 18, 21, 7 and 7 cycles.
* B agents hold it: one snoop of the same kind goes to each agent that the
  directory names and that the present-agent mask enables, one a cycle.
  When the line is owned, the snoop names a slot of the B-to-A line buffer
  in ``tag``. The slice merges every answer, then replies to A once, with
  the line's state in B after the snoop (S when some agent kept S after
  SnpShared, else I), and with data when an owner returned it.
* An agent that owns the line answers every snoop with data. An agent
  whose own writeback of the line is in flight answers SnpRspIWb.
* The reply to A waits until every writeback of the line that the slice
  holds, from an agent or from an eviction, has sent its data to A, and
  after SnpRspIWb also for that agent's WbReq and its data. A therefore sees
  the data before the reply that says I.

An agent's SnpRspIData or SnpRspSData names the slot from the snoop, and
the line follows into that slot. A reply without data frees the slot that
its snoop named.

Request from B
~~~~~~~~~~~~~~

A B agent sends RdShared, RdOwn or Upgrade with its ``txn``, its ``agent``
number and a B ``tag`` for the data. The slice first settles the line among
B's agents:

* RdOwn and Upgrade invalidate every other agent that holds the line
  (SnpInv), and the slice waits for all their answers.
* If another agent owns the line, any request first recalls it with
  SnpInv. The owner's data is written back to A (WbReq, WbGo, data) before
  the request goes on. Data never passes from one B agent to another inside
  the slice.

The slice then sends the request to A with its own ``txn`` and a slot of the
A-to-B line buffer in ``tag`` (Upgrade names one too). An Upgrade whose
requester no longer holds the line when it is sent goes to A as RdOwn. A's
home answers RdShared and RdOwn with the line, and an Upgrade with Grant
while the slice still holds the line or with the line when the home has
invalidated the slice's copy since. Once A's completion has arrived, the
slice passes the result to the agent: GrantData and the line for a read or
an upgrade that got data, Grant for an upgrade without. A write back to A
that the settling needed uses a ``txn`` of the slice's choice. RdShared gives S, RdOwn and Upgrade give ownership (E, which the
agent may dirty without notice). The agent answers CompAck with the
``trk`` that it received, and the slice then sends CompAck to A.

When a set of the directory is full, a new line evicts one of its lines
(the victim). The victim's agents are invalidated (SnpInv with ``trk`` of a
writeback buffer entry), and an owner's data is written back to A. The
victim's agents see the invalidation as they would see one from A.

Writeback from B
~~~~~~~~~~~~~~~~

An agent that drops an owned line sends WbReq on VC 1. The slice answers
WbGo with a slot of the B-to-A line buffer, the agent sends the line into
it, and the slice sends WbReq to A, waits for A's WbGo and sends the line
to A's tag. A clean owned line is written back like a dirty one. An agent
drops an S line silently. The slice sends WbReq to A at any time after it
accepted the agent's WbReq. The agent's copy is I from its WbReq on, and
its writeback is in flight from its WbReq until it has sent the second
flit of the line.

Rules for the partners
~~~~~~~~~~~~~~~~~~~~~~

These rules bind A's home and B's agents. The slice relies on them.

.. list-table::
   :header-rows: 1

   * - partner
     - rule
   * - A home
     - answers every request and writeback, including a WbReq for a line
       that it is snooping at the time
   * - A home
     - sends no snoop for a line between its completion (line or Grant) of
       the slice's request for that line and the slice's CompAck
   * - A home
     - answers an Upgrade with the line when it has invalidated the
       slice's copy since the slice last got the line
   * - A home
     - takes the data of a writeback for which it has sent WbGo before it
       completes a snoop of that line or serves a request for it, and the
       data that a snoop reply announces (SnpRspIData, SnpRspSData) before
       it serves a request for that line, since DAT is not ordered
       against the headers and a request that the snoop passed can arrive
       between the reply and its data
   * - A home and B agents
     - reset their credit state with ``rst_n``, and return no credit to the
       slice on a port before the slice's first credit on that port has been
       received
   * - B agent
     - answers every snoop exactly once, from its state at that moment; an
       agent with its own writeback of the line in flight answers
       SnpRspIWb
   * - B agent
     - holds at most one request or writeback for a line at a time, and
       issues none for a line that it owns, except the writeback
   * - B agent
     - after an upgrade, accepts either Grant or GrantData with the line
   * - B agent
     - answers every snoop of a line that it owns with the line, and drops
       no S copy silently while its Upgrade for that line is open

Same line, same resource
------------------------

Messages for one line are taken in the order in which they arrive, a
snoop from A ahead of a request from B that arrives in the same cycle,
with the exceptions below. The table gives the outcome wherever two
exchanges meet. Where it holds a completion until a snoop's reply has left
port A, it holds it for every snoop of the line that arrived before the
completion, including one still waiting in the SNP receive queue.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - snoop from A, then a request from B for the line
     - the request waits until the snoop's reply has left port A
   * - snoop from A, then another snoop from A for the line
     - the later snoop waits until the earlier one's reply has left port A,
       and for whatever the earlier one waits for, and is then answered from
       the directory as the earlier one left it. Replies of one line leave
       port A in the order of their snoops
   * - request from B waiting for its turn or its lookup, then a snoop from
       A for the line
     - the snoop passes the request, and the request starts after the
       snoop's reply has left port A; requests that arrive after the snoop
       still wait behind the passed request
   * - request from B still settling among B's agents, then a snoop from A
     - the snoop waits until the request has been sent to A, and is then
       answered from the directory as it stands. A completion of the
       request that arrives before the snoop's reply has left port A is
       held until then, so the agent answers the snoop before its Grant or
       GrantData, and the completion then installs it
   * - request from B waiting for A, then a snoop from A
     - the snoop does not wait: it is answered from the directory as it
       stands, which may invalidate the requester's S copy. A completion
       of the request that arrives before the snoop's reply has left port
       A is held until then, so the agent answers the snoop before its
       Grant or GrantData, and the completion then installs it
   * - request from B completed by A, then a snoop from A before the
       agent's CompAck
     - the snoop waits for the CompAck, so no line has two owners
   * - writeback from B, then a snoop from A
     - the snoop goes on to the agents; the owner answers SnpRspIWb; the
       reply to A follows the writeback's data at port A
   * - writeback from B while the agent's own request for the line still
       holds an entry (CompAck to A not yet sent)
     - the writeback is taken after that entry has sent CompAck to A
   * - snoop from A, then the owner's writeback crosses it on board B
     - as above; the order on board B does not change the outcome
   * - two agents request one line
     - the later request waits behind the earlier one, and then finds the
       line as the earlier one left it
   * - request for a line that is being evicted or written back
     - it waits until the eviction or writeback completes
   * - snoop from A for a line that is chosen as a victim while the snoop
       waits for its directory lookup
     - the snoop is answered after the eviction, with I, and after the
       eviction's data has left port A
   * - two lookups for one set of a directory bank
     - the later one waits until the earlier has reserved or written its
       way; the order between different sets is free
   * - all tracker entries in use
     - a new message waits in its receive queue, and its VC's credit is not
       returned; requests from B may hold at most ``TRACKER_ENTRIES`` - 8
       entries, so a snoop from A always finds one
   * - all line-buffer slots in use
     - a message that needs a slot waits; slots always come back, since
       their data drains into a partner that always accepts DAT
   * - register write during traffic
     - takes effect for messages taken after the write's acknowledgment;
       the order against messages in flight is free

Timeouts and errors
-------------------

Each tracker entry that waits for B agents has a timer, which counts in
ticks. It starts when the entry sends its first snoop to B, and again when
the entry sends Grant or GrantData and waits for the agent's CompAck. An
expiry during snoops completes the entry toward A with what it has merged,
counts each missing agent as I, and sets ``timeout`` in its reply. A
SnpShared also removes its missing agents from the directory after that
reply, before a later message for the line is looked up. An expiry
while the entry waits for CompAck writes the directory as the CompAck would
have, and CompAck goes to A without the agent's. The snoops of an eviction
have the same timer in their writeback buffer entry, and its expiry counts
each missing agent as I, so the eviction completes with what it has merged.
Every expiry sets ``timeout`` in ``STATUS`` and counts in ``TIMEOUT_COUNT``.
Expiries in one cycle count once, and timers that started in the same tick
expire in the same cycle. The entry stays out of use until the missing
answers or CompAck arrive, and any slot that its snoop named until the late
data has arrived as well, or until a core reset. Such a late answer or
CompAck, and any answer whose ``trk`` names an idle entry or the wrong
generation, is dropped and counted in ``LATE_COUNT``. The generation is one
bit, so an answer is of the wrong generation when its bit differs from the
entry's. An answer two uses old cannot occur, because an entry is not used
again until every answer that it expects has arrived. An entry held after a
timeout takes part in no address match, so later messages for its line do
not wait for it. Each such entry stays in use until its agent answers, so
software clears a silent agent's bit in ``AGENT_MASK`` after a timeout. An
agent whose bit is clear must send no request or writeback, because the
slice serves them as usual but sends that agent no snoop.

The directory is protected by a (64,57) SEC-DED code. A single-bit error is
corrected for the operation that reads it, and every way of the set that
held one is written back corrected before any later operation can read that
set. ``CE_COUNT`` counts one for each corrected word that is written back, so
an error counts once, however often the set is read afterwards. The
operation's write of its own word, which is built from the corrected words,
counts for its way, and an eviction's clear of a faulty victim counts as its
write-back. An operation with no write of its own writes back the first
faulty way, and the other faulty ways are written back by passes of the
bank, during which the bank takes no new operation. An operation that its lane cancels writes and counts nothing, and
the next operation on the set corrects and counts the error. A sweep or a
core reset drops the write-backs that are still pending, uncounted, since the
sweep writes every word. ``corrected`` in ``STATUS`` and ``CE_COUNT`` see one
event a cycle, so write-backs of two banks in the same cycle count once.
Release 1.0 wrote back at most one way for each operation, and none when the
operation wrote another way, so the next operation counted the error again.
A double-bit error
poisons that set and way: the way then counts as a hit for every address of
its set, with every agent of the present-agent mask, it is never written or
chosen as a victim again, and ``UE_INFO`` records it. Snoop replies for a
poisoned way carry ``poison``. A request from B whose set holds a poisoned
way, and in which no other way hits, invalidates every other agent that
``AGENT_MASK`` enables, writes an owner's data back to A as a recall does,
and then goes to A, an Upgrade as RdOwn. It writes nothing to the
directory, and the poisoned way, which names every agent, covers the
requester's copy. Recovery is a flush of B and a sweep with the
slice disabled.

Registers
---------

A request is ``csr_req`` high with ``csr_write``, ``csr_addr`` and
``csr_wdata`` stable. The host holds them until ``csr_ack`` is high, for one
``clk_csr`` cycle, and ``csr_rdata`` is valid in that cycle. The host lowers
``csr_req`` in the next cycle and keeps it low for at least one cycle before
the next request. ``csr_addr`` is a byte address; bits 1:0 are ignored. A
read of an unused address returns 0, and a write to it or to a read-only
field has no effect. Bits outside the named fields of a register read 0, and
writes to them have no effect. Every request is acknowledged, unless a reset
drops it.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x43425201
     - identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0x1
     - bit 0 ``enable``
   * - 0x008
     - ``AGENT_MASK``
     - RW
     - 0xFFFF
     - bits 15:0, agents that snoops may be sent to
   * - 0x00C
     - ``HASH_SEL``
     - RW
     - 0
     - bits 1:0, bank hash
   * - 0x010
     - ``TIMEOUT``
     - RW
     - 0x6_0040
     - bits 15:0 ``limit`` in ticks (0 disables), bits 19:16 ``prescale``:
       a tick is 2 to the power ``prescale`` cycles. Ticks come from a
       free-running counter, so an entry expires more than ``limit`` - 1
       and at most ``limit`` ticks after its timer starts.
   * - 0x014
     - ``SWEEP``
     - W, RO
     - 0
     - write bit 0 to start a sweep; bit 0 reads 1 while a sweep runs
   * - 0x018
     - ``STATUS``
     - RO, W1C
     - 0x3 after initialization
     - bit 0 ``init_done`` (RO), bit 1 ``dir_empty`` (RO), bit 2
       ``timeout``, bit 3 ``late``, bit 4 ``uncorrectable``, bit 5
       ``hash_rejected``, bit 6 ``sweep_rejected``, bit 7 ``corrected``
   * - 0x01C
     - ``VALID_WAYS``
     - RO
     - 0
     - bits 13:0, directory ways that hold a line. A line that a request
       adds is counted from the directory write that follows the agent's
       CompAck, or the expiry of the wait for it.
   * - 0x020
     - ``CE_COUNT``
     - RO, write clears
     - 0
     - bits 15:0, corrected errors, saturating
   * - 0x024
     - ``UE_INFO``
     - RO, write clears
     - 0
     - bit 0 valid, bits 3:1 bank, bits 11:4 set, bits 13:12 way, of the
       first uncorrectable error
   * - 0x028
     - ``TIMEOUT_COUNT``
     - RO, write clears
     - 0
     - bits 15:0, saturating
   * - 0x02C
     - ``LATE_COUNT``
     - RO, write clears
     - 0
     - bits 15:0, saturating
   * - 0x030
     - ``ERR_INJECT``
     - RW
     - 0
     - bits 1:0 ``mode``: 1 or 3 flips one bit, 2 flips two bits of the
       next line that a directory bank stores, then clears itself; bits
       13:8 ``first``, the bit of the stored word that a single error flips,
       and the first of a double error; bits 19:14 ``second``, the second bit
       of a double error. ``first`` and ``second`` keep their values.
   * - 0x034
     - ``OCCUPANCY``
     - RO
     - 0
     - bits 6:0 tracker entries in use, bits 12:8 writeback buffer entries
       in use, bits 22:16 B-to-A slots in use
   * - 0x038
     - ``CONFIG``
     - RO
     - ``TRACKER_ENTRIES``
     - bits 6:0, the number of tracker entries that the slice was built with

The bank of a line is address bits 8:6, exclusive-ORed with a function of
the tag that ``HASH_SEL`` selects: 0, none; 1, bits 19:17; 2, bits 19:17 and
22:20; 3, all tag bits folded in threes. ``HASH_SEL`` can be written only
while ``enable`` is 0 and ``dir_empty`` is 1, and ``SWEEP`` can be started
only while ``enable`` is 0 and no transaction is in flight. A write at any
other time is ignored and sets ``hash_rejected`` or ``sweep_rejected``.
While ``enable`` is 0 the slice returns no credit on A's SNP and B's REQ, so
it takes no new snoop or request, and it finishes those in flight. Credits of
B's SNP, which carries only writebacks, are still returned, because a snoop
in flight can wait for an agent's WbReq. A flit
sent on a credit that was returned before ``enable`` fell is taken as usual.
Writing ``enable`` back to 1 returns the credits that were held back.

``ERR_INJECT`` takes effect on the first line that a directory bank stores
after the register is written: an operation's write of a word that leaves
its way valid, such as a completion write or the downgrade of a snoop, not
an invalidation, an eviction's clear, a pass or a sweep. A request that
misses stores nothing when it reserves its way, so it takes the error at its
completion write. When several banks store a line in that cycle, the lowest
bank takes the error. The positions count bits of the 64-bit word of the
Bangka-CBR specification, Directory (data bits 56:0, check bits 62:57,
parity bit 63). A double error with ``first`` equal to ``second`` flips one
bit. The line is stored correctly and then written again with the flipped
bits before any operation can read the set, so the error is seen as stored.
``mode`` clears in the second cycle after that store, and a line stored in
the cycle in between is stored without an error, as is a line that the same
bank stores within about six cycles after the injected one, while its
injection pass is pending. Release 1.0 flipped bit 0, or bits 0 and 1, and
also flipped those bits of a line stored in that cycle in between.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rst_n``
     - 4 ``clk_csr`` cycles (40 ns, 50 ``clk`` cycles), with both clocks
       running
     - every transaction, the directory (by the sweep that follows), every
       credit, the registers on ``clk``, and both ends of the register
       crossing
     - nothing
   * - ``rst_csr_n``
     - 4 ``clk_csr`` cycles, with both clocks running
     - the register front end and both ends of the register crossing; a
       register request in flight is dropped without acknowledgment
     - the registers on ``clk``, and all traffic

Both resets are asserted asynchronously at the pins and act through
synchronizers. After a reset pin falls, the outputs of the core domain can
keep their values for up to 6 ``clk`` cycles, and ``csr_ack`` for up to 3
``clk_csr`` cycles.
While ``rst_n`` is low, and after it until the directory sweep ends (about
270 ``clk`` cycles after ``rst_n`` rises), the slice returns no credit,
accepts no flit and drives ``a_tx_valid`` and ``b_tx_valid`` low. The
first credits then appear on both ports, and a flit may be sent in the cycle
after its credit. While either reset is in progress, ``csr_ack`` stays low,
and a request that the host holds is served as a new request once both ends
are out of reset. A dropped write may already have taken effect, so it then
takes effect twice.
A core reset loses every line that B holds, so B's agents must be reset or
flushed with it.
