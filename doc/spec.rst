Bangka-CBR specification
========================

The slice ``cbr_slice`` bridges one board-to-board link of the chassis bridge
chip, so that caches on board B can hold lines homed on board A. Toward A's
home it is one caching agent that stands for all of B, and toward B's agents
it is the home of A's lines. It answers A's snoops from a bridged directory of
the lines that B holds, sends a snoop to each B agent that the directory
names, merges their answers into one reply, and forwards B's requests and
writebacks to A. Every transaction in flight holds an entry of the tracker,
and every arriving address is compared with all entries in one cycle, so that
two messages for one line never pass each other.

What is seen at the pins and in the registers is given in the Bangka-CBR
interface, and the structure behind it in this specification. The design is one flat level on ASAP7 at 1.25 GHz with about
80,000 cells, 32 directory macros (fakeram_256x64) and 8 line-buffer macros
(fakeregfile_128x64).

Units
-----

Each unit is one module in one file. The requirements give about 80,000
cells as an estimate. The planned size below replaces it: it is the size
that the units reached with their function kept, at 32 tracker entries, and
the measured column gives the synthesis of each unit kept as a module
(runs/, record r17).

.. list-table::
   :header-rows: 1
   :widths: 18 52 14 16

   * - unit
     - content
     - planned cells
     - measured cells
   * - ``cbr_link_rx`` (A and B)
     - receive register at the pins, a header queue for each of REQ, SNP and
       RSP with the fields that its messages carry, DAT passed straight to a
       line buffer, credit return
     - 3,500 and 5,400
     - 3,453 and 5,382
   * - ``cbr_link_tx`` (A and B)
     - credit counters, channel arbitration, transmit register at the pins
     - 2 x 950
     - 2 x 925
   * - ``cbr_tracker``
     - 32 entries for snoops and for B's requests, address match of two
       arrivals a cycle, ordering links, answer merge, timers
     - 49,200 (9,100 shared and 1,250 an entry)
     - 49,111
   * - ``cbr_dir`` with 8 ``cbr_dir_bank``
     - bank hash, bank pipelines, SEC-DED, tag compare, victim choice, poison
       tables, initialization sweep
     - 25,400
     - 2,683 + 8 x 2,838
   * - ``cbr_wbbuf``
     - 16 entries, 8 for B's writebacks and 8 for directory evictions, matched
       like tracker entries, with clock gates for the fields of each entry
     - 13,000
     - 13,030
   * - ``cbr_fanout``
     - one snoop flit for each agent named by the presence vector and
       ``AGENT_MASK``
     - 450
     - 423
   * - ``cbr_line_buf`` (A to B, B to A)
     - four 128x64 macros, 64 line slots, free map, a drain queue of four
       lines read straight into the transmit side
     - 2 x 2,350
     - 2 x 2,336
   * - ``cbr_csr``, ``cbr_drain_order``
     - register front end on ``clk_csr``, request and acknowledgment crossing,
       registers on ``clk``, order of the drains to A
     - 1,100
     - 893 and 192
   * - wrappers and top
     - ``cbr_sram_256x64``, ``cbr_rf_128x64``, ``cbr_clock_gate``,
       ``cbr_sync``, ``cbr_reset_sync``
     - 250
     - 233
   * - total
     -
     - 105,000
     - 104,626

The flow's synthesis of the whole design, without the unit borders, gives
about 4% fewer cells. A tracker entry holds about 190 flip-flops, and the kit's
flip-flops have an inverting output and no enable, so an entry costs about
1,250 cells, against the 400 that the first plan assumed. One sign-off run
fits about 110,000 cells on the machine that runs it, and placement adds
about a fifth, so the design is held under 105,000 synthesized cells.
``TRACKER_ENTRIES`` is the largest setting under that ceiling, 32, which
misses the throughput goal (see Tracker lifetime and throughput). Only the
macro wrappers and the clock gate wrapper name cells of the kit.

Pipeline and latency
--------------------

Edges are counted from E0, the edge at which a flit is captured in the
receive register. Each cycle the match stage takes at most one header from
port A's SNP queue and one from port B's REQ or SNP queue. An empty queue
passes its arrival straight through, so the header that is captured at E0 is
matched at E1.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - action
   * - E0
     - flit captured in the receive register
   * - E1
     - address compared with every valid tracker and ``cbr_wbbuf`` entry and
       with the other arrival, match registered, entry allocated. The bank
       and set, whose hash was folded at the receive pins, are registered
       beside the bank. That lookup is speculative and is discarded when the
       match holds the message back.
   * - E2
     - ordering links written (see Tracker structure), the four ways read at
       that set
   * - E3
     - read data and its SEC-DED syndromes registered beside the macros
   * - E4
     - correction, tag compare, hit, victim choice and the bank's write
       registered
   * - E5
     - the bank's result registered again beside the tracker
   * - E6
     - a miss puts SnpRspI into the port A transmit register. A hit puts the
       first snoop into the port B transmit register.

A pair of arrivals for one line in the same cycle is ordered A first.

Receive queues
~~~~~~~~~~~~~~

Each header queue holds as many headers as it returns credits, its head in a
register and the others in storage behind it, so the match logic sees either
that register or the receive register. A queue keeps only the fields that its
messages carry. The bank hash folds of a REQ or SNP header are computed from
the pins for the receive register and again from the address as a stored
header moves to the head. Fields that a queue does not keep are 0 at its
output.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - queue
     - headers held
     - fields kept
   * - A SNP
     - 8
     - ``op``, ``tag``, ``txn``, ``addr``
   * - A RSP
     - 8
     - ``op``, ``tag``, ``txn``
   * - B REQ
     - 8
     - ``op``, ``tag``, ``agent``, ``txn``, ``addr``
   * - B SNP
     - 4
     - ``op``, ``agent``, ``txn``, ``addr``
   * - B RSP
     - 16
     - ``op``, ``tag``, ``agent``, ``trk``

Snoop that finds no copy
~~~~~~~~~~~~~~~~~~~~~~~~

A snoop that is on the ``a_rx`` pins in cycle 0 is captured at the end of
that cycle (E0), and its SnpRspI is launched at E6 and is on the ``a_tx``
pins in cycle 7. The limit is 8 cycles (bench figure
``snoop_miss_latency``), so the margin without contention is 1 cycle. The
two stages beside the banks and the tracker were added after placement,
where the far banks' results and the hash of the arriving address missed the
clock by about 100 ps.

Bridged snoop
~~~~~~~~~~~~~

A hit sends one snoop of the same kind to every agent that the presence
vector names and ``AGENT_MASK`` enables. The first enters the port B transmit
register at E6 and each further agent follows one cycle later. When the line
is owned the snoop names a slot of the B-to-A line buffer. The snoop writes
its outcome into the directory at once (I after SnpInv, S after SnpShared to
an owned line), because the entry holds every later message for the line
until the merge ends.

An answer captured at edge T updates its entry by tracker index at T+1. On
the last answer the entry is freed, and the merged reply is read from it in
the next cycle, before the entry can be reused, and queued for port A. A
snoop whose reply is held, or whose predecessor is still live, reads its
reply through the action port and is then released by the free arbiter.

The requests behind a snoop must not start before its reply has left port
A, and its entry may be gone by then. While a snoop reply is being read or
waits in the A reply queue, a request therefore does not leave ``ST_WAIT``,
and a request that a snoop passed or released is not granted. The match
also compares each arrival with the replies in the queue and in the read
stage. A request for such a line waits in ``ST_WAIT`` as well, and a snoop
for it gets no miss reply around the queued one, so it is answered through
the queue.

Tracker lifetime and throughput
-------------------------------

The round trip through board B is 250 cycles, counted at the port B pins from
a snoop's launch to the capture of its answer. A single-agent snoop is
allocated at E1, launched at E6, answered at E256 and freed at E257. Its
reply is read at E257, and the entry is reused at E258. It therefore holds
its entry for

  (6 + 250 + 2) - 1 = 257 cycles,

and N entries sustain one bridged snoop every 257 / N cycles. A snoop to k
agents holds its entry k - 1 cycles longer.

=============================  =====  ====  ====  ====  ====  ====
``TRACKER_ENTRIES``              16    32    48    64    65    80
cycles per snoop               16.06  8.03  5.35  4.02  3.95  3.21
=============================  =====  ====  ====  ====  ====  ====

The goal is 4 cycles (bench figure ``snoop_interval``). Every cycle on the
snoop path costs 1/257 of a snoop interval, so with the two stages that
timing closure added the goal needs 65 entries. 65 entries do not fit under
the cell ceiling (see Area), so ``TRACKER_ENTRIES`` is 32, which sustains one
bridged snoop every 8.03 cycles, and the goal is missed. Tracker indices are
7 bits and ``cbr_wbbuf`` entries are named from 112 up, so up to 80 entries
fit the ``trk`` field. The bench measures 8.03 cycles per bridged snoop at 32
entries (``+test=workload`` on the RTL of commit 0bd1b4a).

A snoop that may return data also holds a B-to-A slot, from the fan-out that
takes it until the line's second flit has left port A and the slot is back
in the free map. With B answering 250 cycles after launch that is about 258
cycles: the answer at E256, the two flits written at about E258 and E259,
the drain read and registered, the transmit register, and one more edge for
the free map. The 64 slots, which is all that the 6-bit DAT tag can name,
therefore cap data-returning snoops at one every 258 / 64 = 4.03 cycles
whatever ``TRACKER_ENTRIES`` is. This is a bound and not a goal, and at 32
entries the tracker binds first. The bench reports the case as
``snoop_interval_data``.

Requests from B may hold at most ``TRACKER_ENTRIES`` - 8 entries, so that a
snoop from A always finds one. Writebacks and evictions use ``cbr_wbbuf``
entries, and no reply needs a new entry.

The sustained workload that measures ``snoop_interval`` first lets B's agents
read a set of lines, so that each line is held by exactly one agent, half of
them owned and half shared. A's home then keeps its SNP channel supplied with
SnpShared and SnpInv in equal numbers to those lines, and board B answers
every snoop 250 cycles after its launch, with data for an owned line.
Every agent keeps its copy on SnpShared (SnpRspS, or SnpRspSData when it
owns the line), so no snoop needs a directory update. The
figure is the mean spacing of snoop launches on the ``b_tx`` pins, taken
after the first 1,000 snoops, over eight whole lifetimes of the tracker
entries (the window closes on the eighth later launch from the entry that
opened it), so that launches that come in bursts do not bias it.
``snoop_interval_data`` is measured in the same way with every line owned.

Tracker structure
-----------------

An entry keeps beside the address match only the fields that are compared
with every entry in every cycle. The rest of its record is held in arrays
indexed by entry. Every event that names one entry (a lane result, an
answer, a reply from A, an action grant) computes the values it writes once,
outside the entries, and a row takes them through a one-hot row select. No
entry holds a copy of the logic that merges answers or interprets bank
results.

Fields beside the match
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 34 36

   * - field
     - bits
     - compared with
     - written by
   * - ``addr``, ``bank``
     - 49
     - both arrivals, lane R set
     - allocation only
   * - ``live``, ``tail``, ``allocated``, ``gen``
     - 4
     - both arrivals, free choice
     - allocation (``gen`` toggles), link (``tail``), free
   * - ``way_valid``, ``way``
     - 3
     - victim reservations of lanes B and R
     - lane result
   * - ``pred``, ``block`` and their valid bits
     - 12
     - index of every entry that leaves or replies
     - link at E2, overtaking snoop
   * - snoop's ``wait`` vector
     - 32
     - every entry that leaves or replies
     - link at E2
   * - request's ``hold`` and its valid bit, receive queue mark
     - 11
     - index of every entry that leaves or replies, snoops taken
     - snoop linked before the grant, A's completion
   * - writeback and eviction holds
     - 10
     - ``cbr_wbbuf`` free index
     - link at E2, relink, arriving writeback
   * - ``slot_ba``, ``slot_ab`` and their valid bits
     - 14
     - line buffer fills
     - lane A result, fan-out accept, reply from A, action port
   * - ``timer_on``, ``deadline``
     - 17
     - ``now``
     - timer start (fan-out, grant), answer, expiry
   * - ``filled``, ``got_wbgo``
     - 2
     - recall drain request
     - B-to-A fill, WbGo
   * - ``state``
     - 5
     - action request
     - entry next-state select

The index fields are log2 of ``TRACKER_ENTRIES`` bits wide, 5 at 32 entries,
and the bit counts are given for that size. The state is the one field with
several write sources. Its next value is chosen in the entry from the event
strobes, and the values that depend on a message are decoded once for each
event.

The links of an arrival are chosen in the cycle after E1 from the match
registered at E1, and are written at E2. An entry that leaves in that cycle
is still live and can be chosen, so the events of that cycle are handled as
follows.

* A snoop's wait vector takes the matching entries that block it and do
  not leave or send their reply in that cycle.
* An entry freed by the free arbiter is announced in the cycle before it
  leaves, and neither the match nor the link choice takes it.
* An entry freed by its last answer is announced to the links in the cycle
  after the answer. A link written at E2 to an entry whose last answer came
  in the cycle before E2 therefore sees the announcement in its first cycle
  and drops its valid bit.

A request leaves only when its ``pred`` valid bit is clear. A snoop that
passes a request sends its reply when its answers are in and leaves once the
reply has been read out, whether its predecessor has left or not, so passed
snoops never hold the entries kept for snoops. It hands its place in the
chain to its predecessor: every entry linked behind it takes that
predecessor, and when the snoop was the tail the predecessor becomes the
tail again. A later arrival therefore still waits for the passed request. A
late answer frees a quarantined entry only when its predecessor has left. Of two arrivals for one line in one cycle
the snoop from A takes the tail as its predecessor and the request from B
takes the snoop.

Indexed arrays
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 30 40

   * - array and field
     - bits
     - read by
     - write port
   * - record: ``is_req``, ``op``, ``txn``, ``agent``, ``tag``
     - 21
     - action port (``agent`` also compared with a CompAck in the entry)
     - allocation, from A's header when A takes the entry, else from B's
   * - merge: ``pending``, ``dropped``
     - 32
     - action port, answer port
     - lane result, answer
   * - merge: ``any_shared``, ``data``, ``timed_out``, ``ack_wait``,
       ``ack_expired``
     - 5
     - action port, answer port
     - answer, action grant, expiry
   * - result: ``need_slot``, ``poisoned``, ``copy_lost``,
       ``allocated_way``, ``grant_data``
     - 5
     - action port
     - lane result, reply from A

A row is cleared by allocation only where a later
read could see the old value before the first write. A field with a valid bit (``pred``, ``block``,
the holds and the slots) keeps its old value until that bit is set.

A lane result is decoded from the lane's own context and the bank's result,
so the three lanes need no read of the array. A SnpShared whose agents
answered SnpRspI issues their directory updates only after its last answer,
one agent at a time, lowest first. When an update is read out through the
action port its agent is removed from the dropped vector, and the update's
result only tests whether an agent is left. A SnpShared that timed out issues the same updates for
its missing agents after its reply.

Answer merge
~~~~~~~~~~~~

An answer at the head of B's RSP queue in cycle T is tested by every entry
against its own generation bit, pending vector and state, which gives the
acceptance, last-answer, free and next-state decisions in the entry. The
answer port then reads only the pending and dropped vectors and a few flags
of the answer's row by the index in ``trk``, merges the answer into them and
writes them back at edge T+1. The decisions stay in the entries because the
free vector also enters a snoop's wait vector in the same cycle, and the
port's multiplexer would lengthen that path by about 100 ps at 65 entries.
Because the answer's agent is pending, the answer is the last one when no
other agent is pending. The completion register and the free choice take
the decision at edge T+1, so the answer adds no cycle to the lifetime. The discard of late data is registered and reaches the B-to-A line
buffer at T+2, which only moves the release of that slot by a cycle.

The read and the write of the answer port fall in one cycle, so a second
answer to the same entry in cycle T+1 reads the written row and needs no
bypass. The cases where another event changes the same entry at edge T+1 are
resolved as follows.

* A reply leaving port A, or a CompAck sent, in the cycle of the last late
  answer of a timed-out entry: the entry counts that answer and
  goes to ``ST_DONE`` instead of ``ST_QUARANTINE``, where no answer would be
  left to release it. The same holds for a CompAck from B that arrives in
  the cycle in which the entry's CompAck to A leaves.
* An expiry and the last answer, or the CompAck, in one cycle: the answer is
  merged and the expiry is ignored, because nothing is missing. The entry
  completes as if the timer had not run, with no ``timeout`` flag and no
  count in ``TIMEOUT_COUNT``. An expiry with other answers still pending
  merges the answer first and then completes the entry with what it has.
* A SnpRspIWb, or any other last answer, in the cycle in which a WbReq of the
  line links to the entry: the WbReq's hold is registered only at the edge,
  so the entry also tests the hold that is being set in that cycle, and the
  reply waits for the writeback's data.
* A lane result never meets an answer, because an entry takes answers only
  after its lookup result or in ``ST_WAIT_ACK`` and later states, and a
  request's update result meets only its CompAck, which writes
  ``ack_wait`` and the timer alone. A snoop's directory updates start only
  after its last answer, so the two writers of the dropped vector never
  meet either.
* An answer to an entry that was freed and allocated again carries the old
  generation bit and is counted as late without a write.

Clock gates
~~~~~~~~~~~

The entries are clocked in groups of eight through ``cbr_clock_gate``, each
group enabled while one of its entries is allocated or an arrival waits.
The kit has no flip-flop with an enable. Every row of an entry that is
written by a few events is therefore clocked through a gate of its own,
enabled by any of those events, and needs no hold multiplexer. Where one
edge can carry two of its events, the row's input takes them in a fixed
order (allocation, then the answer, then the lane result, and for the
dropped vector the read of a directory update ahead of the answer). The
state, the valid bits and the flags stay on the group clock and hold their
value through a multiplexer. An entry has ten row gates.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - row
     - enabled by
   * - record
     - allocation
   * - ``deadline``
     - timer start
   * - ``pending``
     - allocation, lane result, answer
   * - ``dropped``
     - allocation, answer, read of a directory update
   * - ``slot_ba``
     - lane A result, fan-out accept
   * - ``slot_ab``
     - WbGo, read of a request to A
   * - ``pred``
     - link at E2
   * - ``block``
     - link at E2, overtaking snoop
   * - eviction hold index
     - link at E2, relink
   * - writeback hold index
     - link at E2, arriving writeback

All gates take ``clk`` directly and stand at the same depth of the tree.
At 32 entries that is 320 row gates beside the 4 group gates. A row gate
drives 3 to 70 flip-flops (the record row holds the address and bank as
well) and a group gate drives the 33 ungated flip-flops of each of its 8
entries. With the gates of ``cbr_wbbuf`` these are the exceptions to the
coarse gating described under Clocks.

The enables of the ``pending`` and ``dropped`` gates come from the answer
decision of the same cycle, and a gate sits two leaf levels (about 90 ps)
ahead of its flip-flops. The enable of every gate is checked against the
gate's own clock pin in the timing analysis of the placed layout, so that
path is budgeted there with the gate's setup time and no margin of its own.

Area
~~~~

Unit synthesis at 16 and 65 entries (commit b8e95c2) gives 1,275 cells an
entry and about 8,500 shared, against 500 an entry planned. At that cost 65
entries would put the block near 137,000 cells (the 87,200 of the estimates
with the tracker row at 91,400), above the 110,000 cells that one sign-off
run fits, so ``TRACKER_ENTRIES`` is 32. The field tables above sum to 179
flip-flops an entry at 32 entries, and synthesis counts about 190, the rest
being the entry's share of the gates' and state's registers. The cell mix of the tracker synthesized alone at 8 and 24
entries puts the cost of an entry roughly as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - part
     - cells an entry
   * - flip-flops and the inverters at their outputs
     - 360
   * - two 46-bit address comparators and the set comparators
     - 150
   * - read multiplexers of the action and answer ports
     - 150
   * - choice of A's or B's header for the record row
     - 70
   * - next state, event decoders, wait and timer comparators
     - 545

The flip-flops that synthesis may use have an inverting output and no
enable, and latches are not used, so a field costs about two cells a bit
before it is read or written. 500 cells an entry would leave no room for the
control, so the plan needs fields removed from the entry rather than moved.

Directory
---------

The directory has 8 banks of 4 ways and 256 sets, one fakeram_256x64 for each
way of each bank. It holds up to 8,192 lines. A word is laid out as follows.

=======  ==========================================================
bits     field
=======  ==========================================================
63       overall parity of bits 62:0
62:57    Hamming check bits
56:22    tag, address bits 51:17
21:20    state, 0 for I, 1 for S and 2 for owned (E or M), 3 unused
19:4     presence, one bit for each B agent
3:0      owner, valid when the state is owned
=======  ==========================================================

The code is an extended Hamming (64,57) code. Data bit k sits at the k-th
position of 1 to 63 that is not a power of two, and check bit j covers every
position with bit j set. The all-zero word is a valid code word for state I.

Indexing
~~~~~~~~

The set is address bits 16:9. The bank is address bits 8:6 exclusive-ORed
with a hash of the tag that ``HASH_SEL`` selects, as the Bangka-CBR
interface, Registers gives. For ``HASH_SEL`` = 3 the tag is folded three bits
at a time from address bit 17 upward, and the last group holds bits 51:50
only. Because the hash depends on tag bits alone, the full line address is
recovered from a stored word as tag, set, and bank exclusive-ORed with the
hash of the tag. A victim's address is formed that way.

Inclusivity
~~~~~~~~~~~

Every line that a B agent holds has an entry, so a miss proves that B has no
copy. A new line for a full set evicts a victim, whose agents are invalidated
before the eviction completes.

Initialization sweep
~~~~~~~~~~~~~~~~~~~~

The macros have no reset. When ``rst_n`` has been released, each bank writes
the zero word to all 256 sets of its four ways at once, which takes 256
cycles. No credit is returned and no lookup enters a bank until every bank has
finished. A sweep started through ``SWEEP`` works the same way. Every sweep
also clears the poison tables.

Bank pipeline and stall rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each way has one read-write port. An operation enters the bank's issue
register at E1 and the macros sample its set at E2, while a write is sampled
at E5 from the decision register. An issue is therefore held while the bank
holds an operation between E3 and E4, so a read and a write never meet at the
macros. An operation whose set already has an operation in flight in
that bank, from the issue register up to the result register beside the
tracker, waits outside the bank until the earlier one has reserved or written
its way and the tracker has taken its result. There is no bypass. Completion
writes and writeback updates wait in the same way as lookups, so a
correction write never overtakes a newer write to its way. The order between different sets is free. A
lookup that was held back re-matches the ``cbr_wbbuf`` entries when it
enters the bank (see Ordering).

The arbiter compares the set of each request with those of the issue
register, the macro read, the decision register and the result register of
the requested bank. The stage between E3 and E4 already holds every issue to
its bank, so its set is not compared. A pass of the bank (see Errors) holds
every issue to its bank as well, through a register of its own that the
arbiter reads beside E3's valid bit.

Victim choice
~~~~~~~~~~~~~

A request that misses takes the first way in order 0 to 3 that holds I and
that no live entry names. Without one, it evicts a valid way that no live
entry names and that is not poisoned, chosen by a round-robin pointer for
each bank that moves past the evicted way after each eviction. The interface
leaves the choice of victim free, so the pointer is a policy. Every tracker entry and every writeback entry of ``cbr_wbbuf`` records its
bank, set and way for this purpose. When no way is eligible the request enters the
bank again later. The victim's word is written I and the victim becomes a ``cbr_wbbuf``
entry in the same cycle, so it is matched from then on. A completion write
checks that the way still holds its tag, except for the write that installs
a newly allocated line.

Results
~~~~~~~

A result carries the state, presence and owner of the hit way, or of the
victim on an eviction, since no operation both hits and evicts. The victim's
tag stays in the bank's write register, which then writes the zero word, and
its address is formed from that tag, the set and the bank. ``cbr_dir`` takes
these fields from a bank only for a hit or a victim, so they are zero
otherwise, and assigns them to the result or to the victim behind the E5
register.

Errors
~~~~~~

A single-bit error is corrected in E4 for the operation that read it. The
bank writes one word a cycle. In the operation's E5 cycle it writes the
operation's own word, which is built from the corrected words, or else the
first faulty way in order 0 to 3. An operation that leaves faulty ways
unwritten puts its set on a stack of three entries, once, with those ways.
Only the operations already in the bank can add to the stack once it holds
a set, so three entries suffice. While the operation stands in the decision
register and then in the result register, the arbiter's set checks of those
registers hold the set, and from the cycle after the decision register a
hold register of the bank holds every issue to the bank, until the cycle
after the last pass has written.

A write-back pass starts when E3 and E4 hold no operation and no other pass
is in flight, so its read and write meet no other access at the macros. It
reads the set from its own address register, registers the words as an
operation does, and sees only its entry's ways as correctable, through the
poison inputs of its E3 register. It writes the first of them, and a set with
ways left goes back on the stack with those ways, so a set takes at most
three passes. A way that stays faulty after its write, such as a stuck bit,
is therefore not taken again. A pass takes five cycles and produces no
result, victim, poison or uncorrectable event.

``CE_COUNT`` counts one in the cycle after each write that stores a
corrected word: the operation's own write of a faulty way, an eviction's
clear of a faulty victim, the first-way write and every pass. The directory
gives the register one event a cycle, so write-backs of two banks in the same
cycle count once. A cancelled operation writes and counts nothing. A sweep or
a core reset clears the stack and the pass in flight, and those errors are
not counted. Release 1.0 wrote one way for each operation and none when the
operation wrote another way, so the next operation found the error again and
counted it again.

An injected error of ``ERR_INJECT`` is written by a pass as well. The bank
that stores the injected line writes its word correctly and keeps the set,
the way, the mode and the two positions in an injection register beside the
stack. Holding new operations as for a write-back, it reads the set again and
writes that way with the bits of ``first`` and ``second`` flipped. The
injection pass goes before pending write-back passes, and it counts no
correction. The choice of the injecting bank is late in E4, and the pass
takes the flips from registers instead, so the write data keeps its timing.
A write of ``ERR_INJECT`` in the cycle that the register clears itself wins.
A line that the same bank stores while its injection is still pending or in
flight takes no error, and ``mode`` clears all the same. The injection
register follows every stored line until an injection is taken, so that the
late choice reaches only the arm.

A double-bit error poisons that set and way in the bank's poison table, which
holds four entries. A poisoned way counts as a hit for every address of its
set, as owned with every agent present, so snoops for the set go to every
agent that ``AGENT_MASK`` enables and their replies carry ``poison``. It is
never written or chosen as a victim, and ``UE_INFO`` records the first such
error. A double-bit error found while the table is full is treated as
poisoned by the lookup that found it only. Recovery is a flush of B and a
sweep with the slice disabled.

Line buffers
------------

Each direction has a line buffer of 64 slots in four fakeregfile_128x64
macros, each macro holding 64 of the 256 bits of a row. A slot is two rows,
and row {slot, half} holds the low half of a line at half 0. Both clocks of
every macro are on ``clk``. A DAT flit is written from the receive register
into the row that its tag and the slot's half bit select. Free slots are kept
in a map.

Drains wait in a queue of four lines, in the order in which they were
requested. The read register of the macros is the output toward the transmit
side. The first row of the line at the queue head is read once the line is
full and the output holds no flit, and each further row as the transmit side takes
the flit before it, so the two flits of a line can leave in consecutive
cycles. A flit that the transmit side holds back is read again from its row
in every cycle until it is taken, and the line leaves the queue with its
second flit. A flit read at one edge can enter the transmit register at the
next.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - buffer
     - slot taken when the slice names it in
     - slot returned when
   * - A to B
     - a request to A (RdShared, RdOwn, Upgrade)
     - the line's second flit has left port B, or A answered an Upgrade with
       Grant
   * - B to A
     - a snoop to an owned line (from A, a recall or an eviction), or WbGo
     - the line's second flit has left port A, or the entry's last answer
       came without data

Every slot drains into a port whose partner always accepts DAT, so slots
always come back. A message that needs a slot while none is free waits.

An entry names at most one B-to-A slot, written once by the lane A result or
by the fan-out accept, and all of its agents answer into that slot. Answers
do not free the slot one by one. It is returned exactly once: through the
action port when the entry's reply, its request to A or its CompAck is read
with no answer pending and no answer that announced data (SnpRspI, SnpRspS
and SnpRspIWb announce none), or by the line buffer once the line's second
flit has left port A.

When an entry times out, the entry and the slot that its snoop named are
held out of use until every missing answer, and the data that any of them
announces, has arrived, or until a core reset. When the last late answer
has come and none carried data, the slot is released through the action
port. Late
data is written into that slot and dropped, so it can never land in a slot
that holds another line. DAT is not ordered against RSP, so its flits can
arrive before or after their header. The discard reaches the line buffer two
cycles after the header was captured and returns the slot at once when both
flits have been written, or else when the second one is written. A held
entry takes part in no address match, because its reply to A has already
been sent.

Writeback buffer
----------------

``cbr_wbbuf`` has 16 entries. Entries 0 to 7 hold B's writebacks and entries
8 to 15 hold the victims that the directory evicts on lanes B and R. Every
entry keeps the full line address and is compared with the addresses on
lanes A, B and R in the match cycle, as a tracker entry is. A field that only
one kind of entry uses is kept for that kind alone.

.. list-table::
   :header-rows: 1
   :widths: 28 8 18 46

   * - field
     - bits
     - entries
     - written
   * - line address, agent
     - 50
     - all
     - at allocation
   * - ``txn``, bank
     - 11
     - writebacks
     - at allocation
   * - generation, slot needed
     - 2
     - evictions
     - at allocation
   * - B-to-A slot
     - 6
     - all
     - when a writeback takes a slot, or when an eviction's snoops are
       accepted by the fan-out
   * - deadline
     - 16
     - evictions
     - when the snoops are accepted
   * - pending agents
     - 16
     - evictions
     - at allocation and by each answer
   * - A's tag
     - 6
     - all
     - by A's WbGo
   * - way
     - 2
     - writebacks
     - by the directory lookup
   * - hold index
     - 3
     - evictions
     - at allocation and by a new writeback of the line

The kit has no flip-flop with an enable, so a field that loads on one kind of
event is clocked through a gate that the event opens, instead of holding its
value through a multiplexer on every bit. Each writeback entry has one such
gate, for the fields written at allocation. Each eviction entry has three,
for the fields written at allocation, for those written when its snoops are
accepted, and for the pending agents, which allocation and answers write. The status bits of every entry stay on the unit clock, which is
gated while the buffer is empty. The output registers use enables on the free
clock, because they start paths into the tracker, the fan-out, the transmit
ports and the drain order, and a gate would delay the launch of those paths.

A writeback is allocated in the cycle in which lane B carries its header, so
its comparison with the live evictions is taken from the lane B comparators.
The tracker must therefore present the allocated address on lane B whenever
it asserts ``alloc``, and an assertion in ``cbr_wbbuf`` checks this.

Size
~~~~

The comparators and the flip-flops set a floor under the size of the unit.
An equality of two 46-bit addresses takes about 56 cells (one AO32 for each
bit and about 10 for the reduction). Every flip-flop needs an inverter beside
it, because the kit's flip-flop has only an inverted output.

.. list-table::
   :header-rows: 1
   :widths: 56 24 20

   * - part
     - arithmetic
     - cells
   * - comparisons on the three lanes
     - 3 x 16 x 56
     - 2,688
   * - comparisons of the two victims with the 8 writebacks and the new one
     - 2 x 9 x 56
     - 1,008
   * - flip-flops of the entries and the output registers, with inverters
     - 1,921 x 2
     - 3,842
   * - total before the read multiplexers and the control
     -
     - 7,538

The estimate of 4,000 cells in the unit table can therefore not be met
without fewer lanes, entries or address bits.

Ordering
--------

These rules are checked by the message model and the pipeline model
(``make model``) and by the testbench.

1. A later message for a line waits behind the entry of an earlier one,
   linked at the match, except as below. A snoop waits for every entry of
   its line that blocks it, so the snoops of one line reply in the order in
   which they arrived.
2. A writeback is never held behind a snoop. An agent snooped while its own
   writeback is in flight answers SnpRspIWb, and the reply to A is then held
   until that writeback's data has left port A.
3. B's requests are settled among B's agents first. RdOwn and Upgrade
   invalidate every other present agent and merge their answers before the
   Grant or GrantData. A request that finds the line owned by another agent
   recalls it with SnpInv, and the owner's data is written back to A. Data
   never passes from one B agent to another inside the slice.
4. A snoop that meets B's request while that request waits for A's answer,
   or that waited while the request settled the line and is released when
   the request goes to A, is answered from the directory as it stands. A's
   completion of the request is held until the reply of the last such snoop
   has left port A, so the agent answers the snoops before it is granted. A
   snoop that is still in the SNP receive queue when the completion is taken
   counts as such a snoop, since A's home sends no snoop of the line after
   its completion. Once A's completion has been taken and no such snoop is
   open, a snoop waits for the agent's CompAck.
5. A line in eviction is matched like any other, and a request for it waits
   until the eviction completes.
6. Requests hold at most ``TRACKER_ENTRIES`` - 8 entries. Writebacks and
   evictions have their own entries, and no reply needs a new one.
7. On timeout the entry completes toward A with what it has merged, counts
   the missing agents as I, and flags the reply and ``STATUS``. A late
   answer changes neither the reply nor the directory, and a SnpShared
   removes its missing agents from the directory after its reply. The
   generation bit in ``trk`` drops an answer to a reused entry.

The following decisions complete the rules.

* Writeback requests travel on VC 1 in both directions. On REQ they would
  share credits with reads that wait behind a recall, while the recall waits
  for the writeback, and neither could proceed. B sends nothing else on VC 1,
  and toward A the slice sends nothing else on it.
* A's home answers WbGo for a line while it snoops that line (Bangka-CBR
  interface, Rules for the partners). The snoop's reply waits for the
  eviction's or recall's data to leave port A, so a home that held WbGo back
  would deadlock.
* A reply without data frees the slot that its snoop named.
* After a timeout the entry stays out of use until the late answers
  arrive, and its slot until the late data has arrived as well, or until a
  core reset. An agent that never answers
  therefore costs one entry for each snoop sent to it. Software clears the
  agent's bit in ``AGENT_MASK`` when ``STATUS.timeout`` is seen, after which
  the agent is counted as I without a snoop.
* A lookup that was delayed, by the stall rule or by a retry, matches the
  ``cbr_wbbuf`` entries again when it enters the bank. If it hits an eviction it is
  linked behind it, and a snoop is then answered I after the eviction's data
  has left port A.

The protocol models found further orders that the plan left open, and these
rules close them. Each counterexample is kept as a test case.

* A snoop from A waits behind a request for its line only while that request
  settles the line among B's agents, or after A's completion has been taken
  and is no longer held for an earlier snoop. It passes a request that waits for A's answer or has not yet started its
  lookup, and such a request starts, or is granted after A's completion,
  only after the snoop's reply has left port A.
* A WbReq from an agent whose own request for the line still holds a tracker
  entry is taken only after that entry has sent CompAck to A.
* A snoop's reply to A waits until every writeback of its line in
  ``cbr_wbbuf`` has sent its data to A, whatever the agents answered. After
  SnpRspIWb it also waits for that agent's WbReq and data.
* An Upgrade whose requester the directory no longer names goes to A as
  RdOwn, and the agent gets GrantData.
* An owner answers every snoop with data, and every owned victim is written
  back to A.
* A recall is written back to A by the request's own entry, and the request
  goes to A after that data, and any crossing writeback of the owner, has
  left port A.
* A request's reserved way is written at E5 with the new tag and no agent,
  and an eviction writes nothing when it ends. A request that finds every
  way of its set named gives up its lookup and issues it again.
* Victim choice also skips every way written after the lookup issued, since
  a completion write can land between a lookup's read and its decision.
* At a bank, a writeback's lookup goes first, then delayed lookups, then new
  arrivals.

Registers
---------

The registers, their fields and the write rules are given in the Bangka-CBR
interface, Registers. The default ``TIMEOUT`` (prescale 6, limit 64) is
64 x 64 = 4,096 cycles, or 3.3 us, which is 16 times the round trip through
board B.

Resets
------

Each domain can be reset alone. Both reset pins are sampled by a two-stage
synchronizer in each domain that uses them, so assertion and release each
take two edges. The core reset is then pipelined out to the units. While
``test_mode`` is 1 a low pin asserts its reset at once, beside the
synchronizer's output, so a tester controls the reset directly. The bypass
is an OR after the second stage, so with ``test_mode`` at 0 no path runs
from the pin past the first stage.

``rst_n`` resets the whole core domain and also both ends of the register
crossing. ``rst_csr_n`` resets the register front end and both ends of the
crossing, and leaves the registers on ``clk`` and all traffic running. A
register request in flight is dropped by either reset.

No port accepts a transfer while the logic behind it is in reset. From the
assertion of ``rst_n`` until the sweep has ended, the slice returns no
credit, so no flit can be sent to it, and it drives ``a_tx_valid`` and
``b_tx_valid`` low. ``csr_ack`` stays low while either domain is in reset.

The minimum length of each reset is 4 ``clk_csr`` cycles with both clocks
running. The register end of the crossing sees either reset through two
``clk_csr`` synchronizer stages, its flops clear at the next edge, and one
more cycle covers the unknown phase of the pin against ``clk_csr``. In
``clk`` cycles that is 40 ns / 0.8 ns = 50 cycles, which also covers the two
synchronizer stages, the reset pipeline and the five-edge flit pipeline of
the core many times over.

After ``rst_n`` rises, the synchronizer and the reset pipeline take a few
cycles and the sweep 256, so the first credits appear about 270 ``clk``
cycles later. A core reset loses every line that B holds, so B's agents must
be reset or flushed with it.

Clocks
------

Core clock
~~~~~~~~~~

The link has eight lanes of 40 Gb/s of payload, 320 Gb/s in all, and a flit
carries 256 bits of payload. One flit a cycle therefore needs
320 Gb/s / 256 bit = 1.25 GHz, a period of 0.8 ns, and a 64-byte line moves
in two cycles. Uncertainty is 24 ps for setup and 8 ps for hold, with 5%
on-chip variation.

Distribution
~~~~~~~~~~~~

``clk`` enters on the north edge beside the PLL notch. A trunk of its own on
M6 and M7, 160 nm wide (the width that those layers allow next above their
32 nm minimum), runs south beside the notch and
through the gap between the two north bank groups to a centre tap in the
central band. An H-tree in the central band drives one branch to each bank
group and to the central units, and no clock wire lies inside the notch.
``clk_csr`` has a small tree of its own for the register front end.

Clock gates stand one for each queue, bank pipeline and group of eight
tracker entries, one for each group of fields of a tracker entry that load
together (about ten an entry, see Tracker structure), and one for each
writeback entry and three for each eviction entry (see Writeback buffer),
about 380 gates at 32 entries. A gate with more than 60 registers is cloned
in the layout, and its registers are shared among the clones by location,
so that no gated tree is deeper or wider than the tracker's rows need. A
group whose registers spread over more than 120 um (half-perimeter) is split
again by location, since a small group placed far apart takes a slow tree
under its one gate. The
flip-flops without a gate are cut into leaf clusters of at most 100 by
location. Each tap of the H-tree drives branch buffers of at most ten loads
each, and every gate and every ungated leaf cluster hangs on a branch, so
all of them stand at one depth of the tree. A gate is placed at the middle
of its registers, so that the strong branch buffer drives the long wire.
Each ungated leaf cluster is driven by a BUFx2 whose delay matches the clock
gate's, so gated and free branches have nearly the same delay at every
corner. The leaf buffers are SLVT. The faster leaf trees are padded up to
the slowest, a gate's padding ahead of its clock pin, so that the gate's
enable is checked against a clock as late as that of its registers and not
against the branch. Every gated net is listed to the tree builder, and skew
is measured after the tree is built and again after routing. The test
enable of every gate is ``scan_en``.

The budgets are 380 ps of insertion delay and 60 ps of skew over all
flip-flops at the slow corner. The macro clock pins are left out of the skew
group because they are tapped early on purpose. The insertion estimate below
uses the kit's slow-corner tables at about 20 ps input slew (BUFx4 44 ps
into 11.5 fF, ICGx1 29 ps into 2.9 fF and 44 ps into 5.8 fF).

==============================================================  ==========
level (estimate at SS)                                          delay (ps)
==============================================================  ==========
input buffer at the pin                                                 45
trunk driver and about 150 um of M7 and M6 to the centre tap            55
H-tree, three levels                                                   135
branch buffer                                                           35
clock gate or matched ICG                                               45
leaf clusters, two levels                                               90
total, against 380                                                     405
==============================================================  ==========

The estimate is 25 ps over the budget. Padding sets the insertion at the
slowest leaf tree, and with one gate for each bank pipeline and clusters of
400 flops the widest trees took about 150 ps below their root where a tracker
row takes about 50, so the routed layout of record r18 measured 410 ps.
With the clones and the smaller clusters the slowest tree is a two-level
one, and the routed layout measures about 370 ps (record r20); with the wide
groups split, release 1.3's measures 368.7 ps (record r32) and release 1.4's
344.0 ps (record r33).

Macro clock tap
~~~~~~~~~~~~~~~

The macros are not balanced to the flip-flops. A fakeram samples its inputs
with 50 ps of hold and drives its outputs 218 ps after its clock, and a
flip-flop beside it captures the read data at once. Clocked with the
flip-flops, every macro input would need hold buffers, and there are 74 of
them on each fakeram and 80 that switch on each register file, 3,008 in all.
At two to five HB1xp67 an input (17 ps each at FF, 0.058 um2) they would take
440 to 880 um2, 3.7% to 7.3% of the estimated cell area, against 7% for all
hold buffers of the block. Each macro's clock pin is therefore taken from the
tree earlier than the flip-flops around it, by an offset d.

At the fast corner the hold check at a macro input is

  d + t_cq + t_wire >= t_hold + t_unc + t_ocv

with t_hold = 50 ps, t_unc = 8 ps, and t_ocv of about 5 ps (5% on about 50
ps of clock path that is not shared, on each side). The fastest launch is a
SDFHx1 driving one macro pin (5 fF and a short wire), whose clock-to-output
is about 42 ps at the fast corner, or 40 ps with the 5% derate. With the wire
alone the least offset is therefore

  d = 50 + 8 + 5 - 40 - t_wire = about 23 ps - t_wire.

The first tree tapped the macros about 32 ps early at the fast corner, and
the closest macro input (a write enable of bank 7) then met hold by 25 ps
with no hold buffer, so about 7 ps of offset was needed there. The offset
is set to 25 ps at the fast corner: those 7 ps, 10 ps of hold margin, and
8 ps for the spread of the taps after placement. The kit's buffers are about
1.75 times slower at the slow corner (BUFx4 25 ps at FF against 44 ps at
SS), so the offset is about 44 ps there, and the paths absorb it at SS.

.. list-table:: Setup at SS with a 44 ps early macro clock
   :header-rows: 1
   :widths: 30 50 20

   * - path
     - arithmetic (ps)
     - left for logic and wire (ps)
   * - register to macro input (address, data, enables)
     - 800 - 44 - 24 (uncertainty) - 50 (setup) - 73 (clock to output
       into 2.9 fF)
     - 609
   * - macro output to read-data register (the transmit register for the
       line buffers)
     - 800 + 44 - 218 - 24 (uncertainty) - 24 (setup)
     - 578

The offset was set from a fast-corner hold analysis of the first tree of the
16-entry design (record r09). The clock report lists the arrival at every macro clock pin beside the
arrivals at its launch and capture flip-flops. The macros have a typical
view only (0.7 V, 25 C), used unchanged at every corner, so every figure
that rests on their timing is an estimate.

Test
----

Every flip-flop except the first stage of each synchronizer is a scan
flip-flop. The kit's scan flip-flop (SDFH) has only an inverting output, so
the data inverts at every stage of a chain. There are 16 chains, stitched by
placement: 15 on ``clk``, whose lengths differ by at most one, and one on
``clk_csr``. No chain crosses a clock domain, so no lockup latch is needed.
While ``test_mode`` is 1 a low reset pin asserts its reset directly.
In mode ``shift``, ``scan_en`` and ``test_mode`` are 1 by case analysis and
both clocks run at 10 ns. The macros are not covered by scan, and the
registers at their pins are.

Floorplan
---------

Area and outline
~~~~~~~~~~~~~~~~

The core is sized for 62% utilization, counting cells and macros over the
core. The cell area comes from the first synthesis and is taken as
12,000 um2 until then, so every figure of this section is an estimate until
the outline is frozen.

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - item
     - arithmetic
     - um2
   * - directory macros
     - 32 x 16.72 x 42.0
     - 22,472
   * - line-buffer macros
     - 8 x 8.36 x 33.6
     - 2,247
   * - cells (estimate)
     -
     - 12,000
   * - total
     -
     - 36,719
   * - core at 62%
     - 36,719 / 0.62
     - 59,224
   * - core width at 1.3 to 1, taller than wide
     - sqrt(59,224 / 1.3) = 213.4 um
     -
   * - core height
     - 1.3 x 213.4 = 277.5 um
     -

The core is rounded up to a grid of 2.16 um (eight rows, forty sites), which
gives 213.84 x 278.64 um and 61.6% utilization on the estimate, and the die
adds 2.16 um on every side. The notch takes 750 um2. The outline is taller
than wide so that the flit ports have the long edges.

The flow derives the outline from the synthesized area in the same way. The
RTL is frozen at commit 084436e (32 tracker entries, 103,987 synthesized
cells, 39,187 um2 of cells and macros), and its outline is frozen with it:
core 222.48 x 289.44 um (1.30:1, 60.9% at the floorplan), die
226.80 x 293.76 um, 66,625 um2 (runs/, record r18).

Macro bands
~~~~~~~~~~~

The directory macros form two bands, along the north and south edges, each
two rows deep. Each band holds two groups of two banks: NW (banks 0 and 1)
and NE (2 and 3) in the north, SW (4 and 5) and SE (6 and 7) in the south,
with the groups at the corners of the core. A bank is one column of four
macros, a mirrored pair in each row, and ways 0 and 1 stand in the row next
to the central band. In each pair the left macro is MY and the right R0, so
their pin edges face a shared vertical channel of 8.4 um, which opens onto
the central band. Each bank's read-data registers sit in the channel beside
the pins, and its SEC-DED and compare logic at the mouth of the channel.

A bank column is 2 x 16.72 + 8.4 = 41.84 um wide, 41.85 um on the site grid,
and the rows stand 43.2 um apart. The two banks of a group stand 2.16 um
apart, under a placement blockage, because abutted banks lost supply stacks
at their shared edge. The north row needs four columns, the two gaps, the
notch and 2 um on each side of it, 4 x 41.85 + 2 x 2.16 + 30 + 4 = 205.7 um,
which fits the
frozen core width of 222.48 um. The gap between the north groups is then
about 50.8 um, about 10.4 um on each side of the notch, so the groups stay two rows deep. The south
row holds the same four columns, and its middle carries the register port,
reset and scan pins.

The channel carries the shared address, write data and enables of the bank
up and the registered read data of the outer pair down. At its mouth that is
about 256 read bits and 80 shared inputs, against 233 + 175 + 131 = 539
vertical tracks on M3, M5 and M7 in 8.4 um, about 62% of them.

Central band and notch
~~~~~~~~~~~~~~~~~~~~~~

The central band lies between the inner macro rows, 107.0 um tall. It holds
the data flow from west to east: port A along the west edge, the B-to-A line
buffer 25 um in from it near port A's transmit side, the tracker and
``cbr_wbbuf`` in the middle, the A-to-B line buffer 25 um in from the east
edge, and port B along the east edge. Each line buffer is two mirrored pairs
of register files around an 8.4 um channel, like a bank.

The PLL notch (30 x 25 um, top centre) is a hard placement blockage and an
obstruction on M1 to M7. Only the M8 and M9 grid crosses it.

Pins
~~~~

Each flit edge carries 528 flit pins, 8 credit pins and 2 valid pins, 538 in
all. They are spread in bit order over the central band's part of the edge,
on M4 and M6 in turn, with receive and transmit interleaved by byte.

==========================================================  ====================
edge length, central band less the macro halos              105.96 um
M4 tracks at 0.048 um                                       2,207
M6 tracks at 0.064 um                                       1,655
pin pitch along the edge                                    105.96 / 538 = 0.197 um
pitch on each layer, alternate pins                         0.394 um
==========================================================  ====================

At 0.394 um a pin takes one M4 track in 8 and one M6 track in 6. ``clk`` is
on M7 on the north edge, 2 um east of the notch, where the trunk turns south.
The register port, resets and scan pins are on M5 and M7 on the south edge,
between the south groups.

Power grid
----------

Signals use M2 to M7 and the grid uses M1, M2, M8 and M9. The M1 and M2
rails of the rows are joined to vertical M9 straps by a single-cut via stack
at every crossing of their net, except beside a macro edge that an M9 strap
straddles. There the grid generator widens the macro's M8 strap to the M9
width and fills it with cuts, and the stacks of the rows alongside broke the
V8 spacing and M8 step rules, so they are left out wherever the row keeps
another stack of its net (2,015 of 25,010 stacks). M8 straps lie over the macros only, where
they land on the macros' horizontal M4 supply stripes and join the M9
straps. The stacks are the only supply metal on M3 to M7.

Budget and currents
~~~~~~~~~~~~~~~~~~~

The static drop must stay within 3% of 0.63 V, 18.9 mV, on each of VDD and
VSS at SS. The macros are counted at 3 mW for each fakeram_256x64 and 2 mW
for each fakeregfile_128x64, 96 + 16 = 112 mW (4.76 mA and 3.17 mA a macro).
The cells are counted at 50 mW, an estimate (about 0.6 uW a cell at
1.25 GHz) that the power check replaces with the sustained workload's
figure. The total is 162 mW, or 257 mA on each net.

Resistances are the platform's RC settings, with M8 and M9 taken from the
kit's extraction rules. Rails of 0.018 um on M1 and M2 have 70.4 and
46.2 ohm/um, 27.9 ohm/um in parallel. Single cuts V2 to V8 have 17.2, 17.2,
11.8, 11.8, 8.2, 8.2 and 6.3 ohm, so a single-cut stack from M2 to M9 is
81 ohm and one from M4 to M8 is 40 ohm. M8 and M9 have 0.34 and 0.36 ohm per
square.

Strap pitch
~~~~~~~~~~~

The rows in a macro channel are islands 8.4 - 2 x 0.54 = 7.32 um long
between the macro halos, and the narrowest macro is 8.36 um wide. Every such
island and every macro must be crossed by a whole M9 strap of each net, and
straps of alternating nets stand P / 2 apart, so the pitch P of one net and
the width w must meet P + w <= 7.32 um. The grid uses P = 5.44 um (68 M9
tracks) and w = 1.2 um, 6.64 um in all. A fakeram is then crossed by at least
two straps of each net and a register file by at least one.

The cells share 59,585 - 24,719 - 750 = 34,116 um2, so their mean current
density is 79.4 mA / 34,116 um2 = 2.33 uA/um2. Twice that is taken as the
local peak. A VDD rail serves 0.54 um of height, so it carries
i = 2 x 2.33 x 0.54 = 2.5 uA/um at the peak. Each stack collects i x P, and
the rail between two stacks drops i x r x P^2 / 8.

========  =========  ===================  =========
P (um)    rail (mV)  M2 to M9 stack (mV)  sum (mV)
========  =========  ===================  =========
5.44      0.26       1.11                 1.38
10.8      1.03       2.21                 3.25
16.2      2.32       3.32                 5.64
21.6      4.13       4.43                 8.56
========  =========  ===================  =========

The table is for one net at SS at the peak density. At the mean density and
5.44 um a stack carries 7 uA and drops 0.56 mV, and the rail 0.13 mV. The
cell term is small at any pitch that meets the channel rule.

Macro connection
~~~~~~~~~~~~~~~~

The macros' stripes stand 0.768 um apart for each net and are 0.096 um wide.
An M8 strap at least 0.768 + 0.096 = 0.864 um wide covers a whole stripe of
its net wherever it lies, so the M8 straps are 1.6 um wide, at 5.4 um for
each net. That is below the 1.8 um at which the layers require two cuts, and
their 1.0 um spacing rule for wide metal is met. A fakeram gets seven or
eight landings of each net and a register file six.

A landing runs along the macro's full width (16.6 um on a fakeram). Filled
with cuts at 0.114 um, about 145 a layer, the 40 ohm of a single-cut M4 to
M8 stack would become 0.28 ohm. A stack that long, however, leaves M5 and M7
pads 16.55 um wide, where those vertical layers allow 480 and 640 nm. Each
landed stripe is therefore fed through short stacks with pads under 0.4 um.

The grid generator puts one stack at the middle of each landed stripe, with
four cuts on V4, V6 and V7. Its V5 rule allows a single cut, which gave 11.8
of the stack's 18.9 ohm, and the register files then lost 3.67% of VDD and
3.64% of VSS in the sign-off (record r12). The flow replaces that via with a
row of six V5 cuts, which brings the stack to 9.0 ohm. The register files
draw the most current for the fewest landed stripes, so each of their landed
stripes also gets two stacks 2 um either side of the middle one, with six
cuts on V4 and V5 and four on V6 and V7 (8.0 ohm). Every stack stays 1 um or
more inside the macro's ends, clear of the signal pins. The currents below
are the sign-off's at the workload (6.49 mW for a fakeram, 8.86 mW for a
register file), and each stripe is taken to carry an equal share.

.. list-table:: Macro landings
   :header-rows: 1

   * - macro
     - current
     - landed stripes of each net
     - stacks a stripe
     - resistance a stripe
     - drop in the stacks
   * - fakeram_256x64
     - 10.3 mA
     - 14 to 16
     - 1
     - 9.0 ohm
     - 6.6 mV
   * - fakeregfile_128x64
     - 14.1 mA
     - 12 or 13
     - 3
     - 2.8 ohm
     - 3.3 mV

With the single V5 cut the same sum gives 1.17 mA x 18.9 ohm = 22 mV at a
register file, close to the 23.1 mV that the sign-off found. With the
landings above, the sign-off measured 1.87% on VDD and 2.24% on VSS, both at
clock buffers in the channels of the line buffers, and 7.3 mV at the worst
fakeram (record r14). The other stripes of each net (33 of 45 on a register
file) lie under no M8 strap of their net and are joined only inside the
macro.

.. list-table:: Grid
   :header-rows: 1
   :widths: 12 14 18 12 44

   * - layer
     - direction
     - pitch for each net
     - width
     - use
   * - M1, M2
     - horizontal
     - 0.54 um
     - 0.018 um
     - rails, a single-cut stack to every M9 strap of their net
   * - M8
     - horizontal
     - 5.4 um
     - 1.6 um
     - over the macros only, landing on their M4 stripes and joining M9
   * - M9
     - vertical
     - 5.44 um
     - 1.2 um
     - straps and the block's supply pins

The worst paths are then about 1.4 mV for cells at the budget's currents
and about 7 mV for a fakeram at the workload's, against 18.9 mV. The rest is
kept for density above the assumed peak, for the drop inside the macros,
which their views do not model, and for the drop along the M9 straps
between the chip's feed points (Bangka-CBR integration notes, Power). The
cell current, the peak factor and the cut counts are estimates, and the
sign-off drop at the workload's power replaces them.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - budget
   * - cells
     - about 80,000, with ``TRACKER_ENTRIES`` set nearest to it. This
       machine's sign-off fits about 110,000 synthesized cells in one level.
   * - clock
     - 0.8 ns at SS, 0.63 V, 100 C. Uncertainty 24 ps for setup and 8 ps for
       hold. Hold also at FF. 5% OCV.
   * - placed timing before the first routing
     - worst setup slack no worse than -40 ps at SS, with scan flip-flops,
       clock gates, OCV and uncertainty in
   * - clock tree
     - insertion 380 ps, skew 60 ps over all flip-flops
   * - hold buffers
     - under 7% of cell area
   * - threshold voltage
     - SLVT at most 28% of cells, LVT free
   * - I/O delay
     - port A 280 ps, port B 440 ps, register port 4 ns
   * - static IR drop
     - 3% of the supply on each net at SS
   * - throughput
     - one bridged snoop every 4 cycles (bench figure ``snoop_interval``)
   * - snoop with no copy on B
     - reply on port A within 8 cycles (bench figure
       ``snoop_miss_latency``)
