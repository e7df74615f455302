Design review
=============

Each finding is a failing case worked through the plan step by step. R1 to
R13 were found in the first plan and S1 to S6 in the revised one. T1 to T10
and the text items after them were found in a review of the tracker
structure of the specification, and each was then checked against the RTL.
E1 to E9 and EL were found in a review of release 1.1's change to the
directory banks (Directory, Errors), from the requirements and the patched
specification alone.
Every fix is part of the Bangka-CBR specification, and no requirement was
eased. Tests
are runs of the testbench (``+test=NAME``) and of the protocol models
(``make model``).

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Writebacks were sent on DAT without a reserved slot. With every entry
       and every B-to-A slot held by snoops to owned lines, a writeback
       header at the head of B's DAT queue blocked the snoop data behind it,
       and the slice deadlocked with A idle.
     - high
     - DAT carries only data into a tag that the receiver named. A writeback
       is WbReq, answered by WbGo with a slot, and uses its own
       ``cbr_wbbuf`` entry.
     - ``make model`` (message model), ``+test=credits``
   * - R2
     - A line was a header and two data flits, so 64 writebacks in a row
       took 192 cycles against 128.
     - medium
     - A line is two DAT flits tagged in the type field, and its header
       travels on another channel.
     - ``+test=workload`` (line rate at each port)
   * - R3
     - With B's DAT out of credit, the owner answered I on RSP before its
       writeback data reached the slice, the I went to A first, and A served
       stale memory.
     - high
     - The owner answers SnpRspIWb, and the reply to A waits until the
       writeback data has left port A (rule 2).
     - ``make model`` (message model), ``+test=crossing`` in both orders
   * - R4
     - B's RdOwn or Upgrade left other B sharers in S, and a read after
       another agent's silent E to M took stale data from A.
     - high
     - B's requests are settled among B's agents first, with invalidation of
       the others and recall of an owner to A (rule 3).
     - ``make model`` (message model), ``+test=fanout``, ``+test=random``
   * - R5
     - A victim chosen at E4 was unknown to a snoop matched at E2. Both sent
       SnpInv, the snoop answered I before the eviction's writeback, and the
       completion write overwrote the way's new line.
     - high
     - A lookup stalls while its set is in flight, victim choice skips ways
       named by live entries, the victim becomes a ``cbr_wbbuf`` entry at
       once, and completion writes check the tag (rule 5).
     - ``make model`` (pipeline model), ``+test=eviction``
   * - R6
     - A double-bit error hit with all agents present and its completion
       wrote I over another line's entry. Corrected words were not written
       back, so a second flip made them uncorrectable.
     - high
     - Corrected words are written back at once, except where the same
       operation writes another way of the set, so a second flip in that
       word before the set is read again is still uncorrectable. An
       uncorrectable way is poisoned, hits every address of its set, and is
       never written or chosen as a victim.
     - ``+test=errors``
   * - R7
     - A silent agent held entries forever, and after 64 such snoops no snoop
       could allocate, so misses were no longer answered.
     - high
     - A timeout completes the entry toward A with the missing agents as I,
       a generation bit drops late answers, and ``AGENT_MASK`` removes a dead
       agent from fan-out.
     - ``+test=timeout``
   * - R8
     - The macros power up with random contents, so a first snoop read a
       double-bit error with probability about 0.93 over four ways, and the
       directory could never become empty.
     - high
     - A 256-cycle sweep follows every core reset with no credit returned
       until it ends. A core reset requires B to be reset or flushed.
     - ``+test=reset_sweep``
   * - R9
     - An entry was held 256 cycles, so 64 entries gave exactly 4.00 cycles a
       snoop with no margin.
     - high
     - The directory read moved into the match cycle, so the snoop launched
       at E4 and an entry was held 255 cycles (3.98 at 64 entries). Timing
       closure after placement then added a register beside each bank and
       one beside the tracker, so the snoop launches at E6, an entry is held
       257 cycles, and the goal needs 65 entries. The build has 16 and the
       miss is listed.
     - ``+test=workload`` (``snoop_interval``)
   * - R10
     - Snoops to owned lines hold a B-to-A slot about 252 cycles, so 64 slots
       cap them near one every 4 cycles, and reserving slots left
       writebacks none.
     - high
     - The cap is stated. Slots are taken only when named and always drain,
       and the bench reports ``snoop_interval_data`` as well.
     - ``+test=workload`` (``snoop_interval``, ``snoop_interval_data``)
   * - R11
     - An ICG costs 40 to 50 ps at SS, and gated branches that the tree
       builder did not balance gave 84 ps of skew against 60.
     - high
     - Coarse gates at one depth, matched cells on free branches, every gated
       net listed to the tree builder.
     - ``make measure`` (skew over all flip-flops after the tree and after
       routing, record r09), sign-off clocks check (record r10)
   * - R12
     - The sizing rule used the sign-off cell ceiling, while this machine's
       sign-off fits about 110,000 cells and timing closure adds cells.
     - medium
     - ``TRACKER_ENTRIES`` is set nearest 80,000 cells, and the machine limit
       is stated beside the ceiling.
     - cell counts of every setting in record r04
   * - R13
     - M8 runs horizontally like the rails, so M8 straps reached only 3 of 20
       rails in each 10.8 um and most rails were unconnected.
     - medium
     - Rails join the vertical M9 straps at every crossing. M8 joins M9 and
       lands on the macros' stripes.
     - sign-off grid and ir checks (record r10)
   * - S1
     - WbReq shared REQ credits with reads. The reads waited behind a recall,
       the recall waited for the owner's writeback, and the writeback waited
       for a REQ credit held by the reads.
     - high
     - WbReq travels on VC 1 in both directions, which carries nothing else
       from B or toward A, and A's home answers WbReq while it snoops the
       line.
     - ``make model`` (message model), ``+test=credits`` (four WbReqs held on
       board B while 60 requests fill the entries and queues, and a WbReq to A
       behind reads that A holds)
   * - S2
     - A snoop's slot leaked when the answer carried no data. After a
       timeout the slot was reused, and the late data of the old snoop landed
       in another line.
     - high
     - A reply without data frees its snoop's slot. After a timeout the entry
       stays out of use until the late answers arrive, and its slot until the
       late data has arrived as well, or a core reset. A dead agent then costs one entry a snoop until it is
       masked.
     - ``+test=crossing`` (96 crossings answered SnpRspIWb),
       ``+test=timeout`` (late data among reused slots, one entry timed out
       four times), ``make model``
   * - S3
     - A snoop held back by the set rule missed the eviction of its
       own line that a request started meanwhile, and answered A before the
       eviction's data.
     - high
     - A delayed lookup re-matches the ``cbr_wbbuf`` entries when it enters the bank
       and links behind an eviction that it hits.
     - ``make model`` (pipeline model), ``+test=eviction`` (the snoop arrives
       from 2 cycles before to 6 cycles after the request that evicts its
       line)
   * - S4
     - Two sharers sent Upgrade. The first won and invalidated the second,
       whose Upgrade then got Grant without data. A's SnpInv could do the same
       to the slice's own Upgrade.
     - high
     - An Upgrade names a data tag. An Upgrade whose requester the directory
       no longer names goes to A as RdOwn and the agent gets GrantData, and
       A's home answers an Upgrade with the line when it has invalidated the
       slice's copy since.
     - ``make model`` (message model), ``+test=fanout`` (Upgrades 0 to 4
       cycles apart, and A's SnpInv while an Upgrade waits at A)
   * - S5
     - A core reset alone left the partners' credit counts as they were, so a
       flit sent during the reset was lost and the partner later held twice
       its credits.
     - high
     - Both partners reset their credit state with ``rst_n`` and return no
       credit before the slice's first. The slice ignores credit bits until
       the cycle before its first credits are driven.
     - ``+test=resets``, ``+test=reset_sweep``
   * - S6
     - A correction write from a lookup's read could land after a newer
       completion write to the same way and undo it.
     - high
     - Every directory operation, writes included, waits for the earlier
       operation on its set to finish, so no write can fall between a read
       and its correction.
     - ``+test=errors`` (a correction beside a completion write, 28 offsets)
   * - T1
     - An arrival matched in cycle c took as its predecessor a tail entry
       whose last answer came in cycle c+1. The link was written at E2 with
       its valid bit set after the only strobe that named the leaving entry,
       so the arrival waited for the next, unrelated use of that index.
     - high
     - None needed in the RTL. Links are chosen in the cycle after E1 and
       written at E2 in both tables. A snoop's blocker skips entries that
       leave or reply in that cycle, and an entry freed by its last answer is
       announced to the links one cycle late, in the first cycle of the new
       link, which then drops its valid bit.
     - ``+test=fanout`` (links phase) (a request in each of 24 cycles around the last
       answer of a SnpInv). A build copy that announced the free in the
       cycle of the answer stalled in it
   * - T2
     - An answer arrived in the cycle in which its entry's timer expired. The
       entry was freed with a complete merge, yet its reply carried
       ``timeout``, ``STATUS.timeout`` and ``TIMEOUT_COUNT`` counted it, and
       no late answer followed. Read in the RTL but not run: where a
       predecessor still held the entry the expiry overrode the merge's next
       state and a second reply followed, and where directory updates were
       due they were skipped.
     - high
     - A last answer or a CompAck merged in the cycle of the expiry masks the
       expiry, so the entry completes on its merge.
     - ``+test=timeout`` (expiry phase), which failed at the offset where the
       answer meets the expiry before the mask and passes with it. The
       predecessor and directory-update cases have no directed test
   * - T3
     - A multi-agent snoop to a poisoned way freed its B-to-A slot on the
       first answer without data. The slot was taken again, and the real
       owner's data overwrote another line.
     - high
     - None needed in the RTL, where answers never free the slot. It is
       written once and returned once, at the read of the reply with no
       answer pending and no data announced, or by the line buffer after the
       drain or the discard. The Line buffers text now says so.
     - ``+test=errors`` (poisoned replies to every masked agent),
       ``+test=timeout`` (late data among reused slots). No build copy was
       run for this case
   * - T4
     - Late data reached the slot of a timed-out snoop before its header, and
       a line buffer that counted fills only after the discard waited for
       flits that had already come.
     - medium
     - None needed in the RTL. The discard returns the slot at once when both
       flits are in, or else at the second fill, so the flits and the header
       can come in either order.
     - ``+test=timeout`` (late data sent before the answer, after it, or
       none). No build copy was run for this case
   * - T5
     - The answer port and the read of a directory update both wrote the
       dropped vector at one edge, and one of the two changes was lost.
     - medium
     - None needed in the RTL. A snoop issues its directory updates only after
       its last answer, so the two writers never meet. The text states this
       and the fixed order of the row's writers.
     - by construction. ``+test=fanout`` (sharers that keep S, none, or
       some) runs the updates
   * - T6
     - A snoop from A passed a request waiting at A, and a request from B for
       the line arrived in the same cycle. Linked behind the snoop alone it
       could reach A while the first request was still open there.
     - medium
     - None needed in the RTL. The request takes the snoop as its
       predecessor, and the snoop replies early but leaves the chain only
       after its own predecessor, so the request waits for both.
     - ``+test=fanout`` (links phase) (a second request 0 to 11 cycles behind a SnpInv that
       passes a request held at A). No build copy was run for this case
   * - T7
     - The unit estimates summed to 87,200 against a total of 74,000, the
       text said 400 cells an entry against 500 in the table, 65 entries at
       the measured 1,275 cells an entry gave about 137,000 cells, and the
       stated 191 flip-flops an entry matched no field table.
     - medium
     - The estimate total is 87,200 at 500 cells an entry, the chosen size
       is 32 entries, and the flip-flop count of 179 at 32 entries is the sum
       of the field tables, which now list every field.
     - measured cell counts at 32 entries are entered with the unit table
   * - T8
     - The B-to-A slot of a snoop to an owned line was held about 252
       cycles in the text, which left out the line buffer writes, the drain
       and the transmit register.
     - medium
     - The hold is restated as about 258 cycles, a cap of 4.03 cycles a
       snoop, and as a bound rather than a goal. In the workload run a slot
       was held 257 cycles at the least and 258 most often, from the cycle it
       was taken to the cycle it was released.
     - ``+test=workload`` (``snoop_interval_data``) and a count of slot hold
       times in a build copy of the line buffer
   * - T9
     - The ``pending`` and ``dropped`` row gates are enabled by the answer
       decision of the same cycle, while the gate switches about 90 ps ahead
       of its flip-flops, and the Clocks section called every gate coarse.
     - medium
     - The enable of every gate is a setup check of the gate cell. The first
       routed layout missed it by 9 ps at a timer row gate, because the
       gate's clock came straight from its branch. The clock tree now pads a
       gate ahead of its clock pin, so its enable is checked against a clock
       as late as its registers'. The Clocks section names the row gates.
     - routed layout and whole sign-off of record r18 (timing in ``func`` at
       SS)
   * - T10
     - A SnpRspIWb was the last answer while the owner's WbReq was matched in
       the same cycle. The entry was freed and the reply I reached A before
       the writeback's data.
     - high
     - Already in the RTL. The entry also tests the hold of a WbReq that links
       in the cycle of the last answer, and the reply waits for its data.
     - ``+test=crossing`` (races phase)
   * - TL
     - Text items. A cycle on the snoop path was said to cost N/257 of an
       interval, ``gen`` to be written at free, gated rows to have one write
       port, rows on the group clock to need no hold multiplexer, and row
       gates to drive 1 to 49 flip-flops.
     - low
     - 1/257, ``gen`` toggles at allocation only, a gated row takes its
       writers in a fixed order, the group-clock rows hold through a
       multiplexer, and row gates drive 3 to 70 flip-flops at 32 entries.
     - reading of the RTL
   * - E1
     - Two banks write back corrected words in the same cycle. ``CE_COUNT``
       takes one event a cycle from the directory, so it counts one for two
       errors.
     - high
     - None in release 1.1. The count has one event a cycle since release
       1.0, and an adder across the banks is a change to the register block
       and the directory beyond this ECO. The interface states the limit, and
       it is listed as open.
     - not covered; no run puts two banks' write-backs in one cycle
   * - E2
     - Way 0 holds a stuck bit and way 1 a soft error. Each pass wrote the
       first faulty way that its read found, way 0 again, and put the set
       back on the stack, so way 1 was never written and the bank held its
       issues for ever.
     - high
     - Each pending set carries the ways that its operation left unwritten,
       and a pass sees only those as correctable, through the poison inputs
       of its E3 register. A set is on the stack once, and takes at most
       three passes.
     - equivalence of the ECO's netlist with the release 1.1 source; no run,
       since the bench cannot make a bit stick
   * - E3
     - The cycles from the operation's write to the first pass, and the
       hold's first and last cycle, were not given, so a lookup could be read
       as entering in between.
     - medium
     - The specification gives them: the set is held by the E4 and E5 set
       checks in the operation's own write cycle and the next, and the hold
       register holds the bank from then until the cycle after the last
       pass's write.
     - ``+test=errors`` (write-back phase)
   * - E4
     - "Each faulty way puts the set on the stack" allowed six entries into
       three places from three operations in flight.
     - medium
     - An operation puts its set on the stack once, with its ways (E2).
     - reading of the RTL
   * - E5
     - A write-back pass of a set that also held an injected line corrected
       and counted the injected error before any operation read it.
     - medium
     - A pass writes only its entry's ways, which never include the injected
       way, and the injection pass goes first.
     - reading of the RTL; no directed run
   * - E6
     - Where a pending injection waits, and whether it can overflow the
       stack, was not stated.
     - medium
     - An injection waits in a register of its own beside the stack, with
       its set, way and positions.
     - reading of the RTL
   * - E7
     - A write of ``ERR_INJECT`` in the cycle that the register clears
       itself, and new positions written while an injection is pending.
     - medium
     - The write wins over the self-clear, as in release 1.0, and the bank
       takes the positions when the line is stored.
     - reading of the RTL; no directed run
   * - E8
     - A register-port reset in the middle of a register write makes the
       write take effect twice.
     - medium
     - None: the register port's handshake is release 1.0's and the
       interface's Registers section defines it; out of this change.
     - not covered
   * - E9
     - A double error injected into a request's allocation: what the
       completion write of that request then sees.
     - medium
     - As in release 1.0: the way is poisoned, the completion finds it
       poisoned and does not write it, and the line is treated as held by
       every agent until the recovery sweep.
     - ``+test=errors`` (double errors)
   * - EL
     - Text items. The operation's own write was said to store the corrected
       word also for an allocation and a clear, the first-way write was left
       out, and a sweep dropping pending write-backs left an error never
       reported.
     - low
     - Worded as the write of the operation's word; the first-way write is
       named; the dropped write-backs are stated as uncounted.
     - reading of the specification
