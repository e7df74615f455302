r23: release 1.1 tests on release 1.0's RTL
============================================

The tests of release 1.1 were written before its RTL change, in the
testbench of ``eco/release_1_1.patch``, as phases of the twelve existing
runs. They were run once against release 1.0's RTL (the files in ``rtl/``)
with ``sh tb/run.sh``. Four runs fail there, each first on the new fields of
``ERR_INJECT``, which release 1.0 reads as 0::

    test=latency    FAIL  register 030 (ERR_INJECT positions written with mode 0) reads 00000000, expected 000fff00 under mask ffffffff
    test=errors     FAIL  register 030 (ERR_INJECT after a single-bit error at bit 0) reads 00000000, expected 000fc000 under mask ffffffff
    test=registers  FAIL  register 030 (ERR_INJECT positions without a mode) reads 00000000, expected 00005300 under mask ffffffff
    test=resets     FAIL  register 030 (ERR_INJECT positions after the register reset) reads 00000000, expected 000ec700 under mask ffffffff

The behaviour behind the register shows with ``+keep_going`` and in the
write-back phase run alone (``+test=write_back``):

* a lookup that corrects a way while its operation writes another way leaves
  the word faulty, so the next lookup counts it again::

      register 020 (CE_COUNT after a snoop of the written-back way) reads 00000002, expected 00000001

* each completion-write round of the errors run, which corrects two ways,
  counts 3, 6, 9 against 2, 4, 6, and every case of the write-back phase
  counts too many (6 against 3 after an eviction and its completion, 8
  against 5 after the two-way case);
* a double error with both positions equal gives a poisoned reply where
  release 1.1 stores a single-bit error.

These failures are the reason for the change. The eight runs that the new
phases do not touch pass on release 1.0 with the cycle counts of its bench.

New checks
----------

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - latency, registers, resets
     - ``ERR_INJECT`` reads back ``first`` and ``second`` exactly, keeps them
       across a register-port reset and clears them at a core reset
   * - errors, positions
     - single-bit errors at bits 0 to 31 in each way of each bank and at bits
       32 to 63 in the completion-write rounds, double-bit errors with
       ``first`` 0 to 63 and ``second`` one above, poison and ``UE_INFO`` for
       each double, ``CE_COUNT`` exactly once for each single, equal
       positions as a single error, a correction just ahead of the recovery
       sweep counted once
   * - errors, write-back phase
     - a faulty way beside an invalidating snoop, a downgrading snoop, an
       eviction and its completion, a second faulty way in the set, the faulty
       way itself evicted, and a write-back across a register-port reset, each
       counted once and never again by later lookups of the set

Each new check was seen to fail: the register and count checks on release
1.0 as above, and the eviction check on a copy of the release 1.1 RTL whose
eviction took the victim from the uncorrected word.

Runs on release 1.1
-------------------

With the patch applied, all twelve runs pass. The bench takes 563,882 cycles
against release 1.0's 553,682 (1.8% more), about 2 s at the bench's speed,
so it runs slightly longer than release 1.0's bench, not as long or shorter
as was aimed for. The difference is the 31 double-bit errors that put
positions 33 to 63 first, each four register transfers that no order of the
checks overlaps. Dropping them would leave those positions untested as the
first bit of a double error.

Mutants 27 and 101
------------------

The sign-off mutates one instance of a generate loop. Copies of
``cbr_tracker.sv`` mutated at one entry only were made in a scratch folder:

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - result on the twelve runs
   * - 27, the whole value
     - ``wb_seen`` of entry 9 set to the inverse of its assigned value after
       the lane B link
     - caught by the crossing run and by the timeout run's entries phase at
       entry 9 (``A's memory of line 0000003d9740 is stale``)
   * - 27, the constant
     - ``wb_seen`` of entry 9 set to 0 instead of 1 at the lane B link
     - survives all twelve runs
   * - 101
     - ``way_valid`` of entry 24 held at 0 after allocation
     - caught by the credits, registers, resets and random runs and by the
       entries phase at entry 24

The surviving copy of 27 changes ``wb_seen`` only for a request that linked
behind a live writeback. Such a request waits for that writeback, so a
SnpRspIWb can reach it only from a later writeback of its line, and there the
design's ``wb_seen`` of 1 is stale: the design sends the request to A before
the second writeback, and A answers from stale memory. The mutant is right
there and the design is wrong. A phase that drives this case through every
tracker entry, ``+test=second_writeback``, fails on release 1.0 and on
release 1.1, whose tracker is the same::

    BENCH FAIL A completes a request: A's memory of line 0000009c4149 is stale (24ca0ad2da0a1a59..., last written d2846ec4d3a10bea...)

On a copy with ``wb_seen`` set to 0 there in every entry it passes all 31
entries; with that change in every entry but 9 it fails at entry 9. The phase
stays in the testbench as a listed miss, outside the twelve runs, which it
would fail until the tracker is changed. The tracker fault is open (README,
``signoff/pending``).

Left unchecked
--------------

* Which bit was flipped is not seen at the pins, only through the register
  read-back and the correction that follows.
* A sweep that meets a pending pass is not reached from the pins, since
  ``SWEEP`` starts only on an idle slice, after every pass has written (by
  reasoning). A core reset drops pending passes, but it also clears
  ``CE_COUNT``, so nothing of it shows at the pins.
* Two banks writing back in the same cycle, three pending sets in one bank,
  and a cancelled operation on a faulty set have no directed test.
