r05: bench figures and mutants
==============================

The first mutation check (commit 2ea3611) caught 19 of 30 mutants and 13 of
20 in control logic, against bars of 26 and 14. The survivors sat in the
directory's poison and valid-way count, the tracker's timers and answer
decode, and the writeback buffer's victim update. The bench gained exact
counter checks at idle, single- and double-bit errors in every way of every
bank, timeouts at three prescales with every entry held, and larger
eviction and writeback bursts. The same check then caught 28 of 30 and 18
of 20. Coverage reached 98.7% of lines and 97.3% of branches (bar 90%).

One of the new checks found a fault: with twelve dirty victims evicted at
once, a ninth victim decided in consecutive cycles reused a writeback
buffer entry still in use, and the owner's data was dropped as a late
answer. Eviction permission now counts every lookup that issued with it in
the last six cycles, and the eviction run evicts twelve victims.

The throughput figure first read 4.07 cycles per snoop at 64 entries. The
launches come in bursts within each 255-cycle lifetime, and a window that
is not a whole number of lifetimes read high. The bench now closes the
window on the eighth later launch from the same tracker entry, and read
3.98, the figure of the lifetime arithmetic.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants caught, all
     - 19 of 30
     - 28 of 30
   * - mutants caught, control
     - 13 of 20
     - 18 of 20
   * - ``snoop_interval`` at 64 entries
     - 4.07
     - 3.98
   * - ``snoop_miss_latency``
     - 5
     - 5
