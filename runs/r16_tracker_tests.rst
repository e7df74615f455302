r16: tests for the 32-entry tracker and writeback buffer
========================================================

The sign-off's lock, design, bench, coverage and mutant checks were run with
``--only`` on a1ee7b9 (``TRACKER_ENTRIES`` = 32). Two runs were then added to
the testbench, ``test=victim_iwb`` and ``test=hash_victims``. They are not in
``runs.txt`` or ``design.json`` at first, so the figures after come from the
bench script and from copies of the RTL with one fault each, built beside the
bench and not committed. They now run as phases of the eviction and fanout
runs (see the testbench README), and the whole sign-off of record r18 runs
them.

Sign-off on a1ee7b9
-------------------

The design check fails because ``runs.txt`` holds 13 runs and the sign-off
accepts at most 12::

    FAIL  design       13 of 14 items passed, 9 s
            fail bench/runs: 13 runs (at most 12)
    PASS  bench        17 of 17 items passed, 721 s
            note: the runs took 82 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 1724 s
    PASS  mutants      2 of 2 items passed, 2214 s

The runs take 82 s together at 32 entries, twice the 40 s that the sign-off
allows for. Two new runs cannot enter ``runs.txt`` until runs are merged.

Coverage left these points, of which the writeback buffer's is now reached:

.. list-table::
   :header-rows: 1

   * - place
     - arm
     - now
   * - ``cbr_wbbuf.sv:814``
     - SnpRspIWb to an eviction before the slice has seen the owner's WbReq
     - reached by ``test=victim_iwb``
   * - ``cbr_dir_bank.sv:438``
     - completion that drops the owner from an owned word with other agents
       present
     - not reached, see below
   * - ``cbr_tracker.sv:2073``
     - a request timed out after data was merged (``ST_RECALL``)
     - not reached
   * - ``cbr_tracker.sv:2056, 2076, 2086, 2123``
     - expiry in ``ST_WAIT_ACK`` and ``ST_WAIT_A``, CompAck outside
       ``ST_WAIT_ACK``, the state default
     - not reached
   * - ``cbr_fanout.sv:113``
     - the else arm of ``current_valid || start``
     - not reached

The lookup result after the drain in ``cbr_wbbuf``, uncovered before the
integration, is reached on a1ee7b9 by the existing runs.

Mutants survived as follows (26 of 30 caught over all modules against a bar
of 26, 17 of 20 in control logic against 14):

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - answer
   * - 1
     - bank 4's ``victim_bank``, tag bit 43 of the address stuck at 1 in the
       folded hash
     - ``test=hash_victims``
   * - 14
     - tracker entry 24, enable of ``u_block_gate`` inverted
     - none
   * - 27
     - tracker entry 9, ``wb_seen`` inverted after ``link_b_hit``
     - none
   * - 29
     - bank 4, way 3 decoder, syndrome bit 0 inverted in ``low_match``
     - none
   * - 101
     - tracker entry 24, ``way_valid`` stuck at 0
     - none
   * - 103
     - tracker entry 28, ``e_action == ACT_GRANT`` stuck at 0 in
       ``timer_start``
     - none
   * - 110
     - ``ans_quarantined`` loses the term of the answered row
     - none

New runs
--------

``test=victim_iwb`` fills a set in each bank with four dirty lines whose
owners' WbReqs are held on board B, then asks for a fifth line. The victim's
owner answers the eviction's SnpInv with SnpRspIWb before the slice has seen
its WbReq. Other agents then ask for all four lines, and the WbReqs are
released 30 to 37 cycles later. Each read must return the value written by
the owner. A copy of the RTL whose writeback buffer never marks an eviction
as waiting for an unseen writeback fails the run::

    BENCH FAIL A completes a request: A's memory of line 000000bb84b0 is stale (211b2dc176b3b994..., last written c9c185515317747c...)

``test=hash_victims`` selects ``HASH_SEL`` 3 after reset and makes 16 owned
victims, two in each bank, with tags that use all 35 bits. Earlier runs built
tags from 32-bit integers, so tag bits 32 to 34 were always zero and the
folded hash of a victim's bank was never tested against them. Each victim's
owner must lose the line and a read of the victim must return its last
value. A copy of the RTL with tag bit 32 stuck at 1 in bank 4's victim hash
(mutant 1) fails::

    BENCH FAIL hash victims: set 204 of bank 4 gave 1 eviction snoops and 0 lines lost

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - seconds
   * - ``test=victim_iwb``
     - 2,757
     - 0.7
   * - ``test=hash_victims``
     - 4,630
     - 1.1

The bench script was run at 6bb7f7f from a build copy whose ``runs.txt``
had the two new lines appended. All 15 runs passed, in 118 s on the shared
machine (``test=reset_sweep`` 26.9 s and ``test=eviction`` 22.2 s the
longest).

Not answered
------------

The completion at ``cbr_dir_bank.sv:438`` needs a word in the owned state
whose presence names another agent besides the owner. Every write that sets
the owned state (``DOP_UPD_OWN``) sets the presence to the owner alone, and
a snoop or a shared completion leaves the state S, so no input sequence was
found that reaches it. This was argued from the RTL and not proved.

Mutant 101 matches the known survivor of ``way_valid`` in the
``ST_UPD_INFLIGHT`` branch, and 110 and 103 were not analysed. No test was
written for a delayed lookup on lane R that relinks to an eviction in the
cycle the eviction is released, for a new victim whose line's writeback
leaves in the same cycle, or for RSP receive queues filled to their depth.
The ``!timed_out`` term in the ready decision was not examined again.

Not checked
-----------

The sign-off's mutant and coverage checks were not repeated with the new
runs, because they are not in ``design.json``, so the counts after are not
measured. The new runs were seen to fail only on the two hand-made copies
above, not on the sign-off's own mutants. They were not run in the four-state
simulator, at 16 or 64 entries, or at other seeds, and gate-level simulation
was not run.
