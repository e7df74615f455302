r15: reset cases and the mutant survivors
=========================================

Commit e9c0b8c (the RTL of 55a450a, 16 tracker entries, with new bench
phases) went through the sign-off's lock, design, bench, coverage and mutant
checks with ``--only``, and the same checks on 55a450a give the figures
before. The twelve runs of ``runs.txt`` were also run from a build of the
bench at c07c86e, which sizes the credits run by the entry count and leaves
it unchanged at 16 entries.

Reset cases
-----------

Most reset cases already had a phase. Three were added, and the testbench
README now lists the run and phase of each case.

* A ``TIMEOUT`` write raised at the first ``clk_csr`` edge after the reset
  pin rises, for each reset kind, then read back. Before, a register access
  after a reset waited for a read already in flight.
* The reset sweep now starts a core reset in every ``clk`` cycle from
  ``csr_req`` rising to 6 cycles after it falls (69 offsets for a write of
  62 cycles). Before, core resets went into every second cycle.
* The registers, resets and reset sweep runs start from a random state
  (``+verilator+rand+reset+2`` and a seed) and power up with both pins low
  for exactly 40 ns, or with one of them released 200 ns after the other.

The random start was seen to catch a fault that a start from zeros misses.
In a copy of the RTL whose register front end kept its state through
``rst_csr_n``, the workload run passed from zeros and failed from a random
start (seed 5)::

    BENCH FAIL register request to 034 not acknowledged in 64 cycles

The resets run failed on that copy from either start. No reset case failed
on the design.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - mutant
     - finding
     - answer
   * - 103, bank 1 ``victim_pointer`` moved on every bank clock
     - The Bangka-CBR specification, Victim choice, fixes the pointer, which
       moves only past an evicted way. With the mutant it follows the way of the last
       lookup of the bank.
     - ``+test=eviction`` fills a set in each bank one way at a time and
       requires each of six evictions to take the way after the previous
       victim, with a snoop of another set of the bank in between. The
       sign-off's mutant check now fails the eviction run on it::

           BENCH FAIL victim order: bank 1 evicted way 1 in round 1, its pointer names way 2
   * - 30, tracker entry 4 ``way_valid`` inverted at a snoop's update result
     - The entry stops naming its way after a directory update that drops an
       agent, while its reply to A waits. The same section of the
       specification fixes that a request never takes a way that a live
       entry names. B's answers are
       taken only while the RSP queue to A has room, and a reply enters that
       queue under the same condition, so the entry names a way after its
       update for a few cycles only. No pin sequence found here holds that
       window open.
     - Not answered. ``+test=eviction`` checks that a snoop held in each
       entry but the last while its answer waits keeps its line from being
       the victim, which does not reach the update. A copy of the RTL with
       this mutant passed that run.
   * - 111, tracker ``is_req`` stuck at 0 before the retry test, in the logic
       of ``slot_ba_valid``
     - Only results on lane A set ``slot_ba_valid`` in the branch that the
       mutant opens to requests, and lane A carries snoops alone.
     - None. The mutant is equivalent under an invariant of the lanes that
       the sign-off's proof from reset does not find.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (55a450a)
     - after (e9c0b8c)
   * - bench runs passing
     - 12 of 12
     - 12 of 12
   * - ``test=eviction`` cycles
     - 39,201
     - 72,948
   * - ``test=resets`` cycles
     - 27,203
     - 34,107
   * - ``test=reset_sweep`` cycles
     - 59,401
     - 89,727
   * - longest run in the bench check
     - 2.2 s (reset_sweep)
     - 3.1 s (workload)
   * - coverage (bar 90% of lines and branches)
     - pass, 10 points uncovered
     - pass, the same 10 points
   * - mutants caught, all (bar 26 of 30)
     - 29 of 30
     - 29 of 30
   * - mutants caught, control (bar 14 of 20)
     - 18 of 20
     - 19 of 20
   * - survivors
     - 30, 103, 111
     - 30, 111
   * - ``snoop_interval`` at 16 entries
     - 16.06
     - 16.06
   * - ``snoop_miss_latency``
     - 7 cycles
     - 7 cycles

Tracker entry count
-------------------

Copies of the RTL with ``TRACKER_ENTRIES`` set to 64 and to 65 were built
beside the bench. At 65 entries the eviction run takes 169,844 cycles (6.6 s)
and passes, as do the three reset runs. The credits run's held-writeback
phase first failed there, because 60 requests no longer filled the request
entries and B's REQ queue. It now takes one line per 15 entries, and above 56
entries B's 64 data tags end the filling before the last REQ credit is used,
so the phase accepts either limit. The run is unchanged at 16 entries and
passes at 65. It was not run again at 64 entries after the change.

The timeout run fails at 64 and 65 entries on this RTL, in its phase with a
silent agent, and is listed as a miss::

    64 entries: BENCH FAIL port A: reply I for line 000000240112 although agents 0000000000001000 kept S
    65 entries: BENCH FAIL snoop reply at A: A's memory of line 00000024010c is stale (270ebd20bcd4ccce..., last written 5f9b2ae27a983c78...)

Its cause was not found. The run was not changed here, and it passes at 16
entries.

Not checked
-----------

The new runs were not run in the four-state simulator, and the sign-off's
gate-level simulation, which repeats every run on netlists, was not run. The
new check that a live snoop's line is not the victim was not seen to fail,
because a copy of the RTL without way reservations on lane B failed earlier
in the same run, at cycle 9,175, on a snoop that reached none of the line's
holders. The victim order test takes the first victim of each bank as the
pointer's position, since the specification gives no value of the pointer
after reset. The reset runs set their own start state, which comes after
the sign-off's options on the command line, so the mutant check runs them
from that random start rather than from all ones.
