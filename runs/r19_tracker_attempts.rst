r19: tracker area, attempts 2 and 3 toward 64 entries
======================================================

The throughput goal needs 64 tracker entries (257 / 64 = 4.016 cycles per
bridged snoop) or 65 (3.95). Synthesized by unit at 64 entries on the RTL of
084436e, the units other than the tracker come to 55,154 cells, so under the
105,000-cell ceiling the tracker must come to about 49,800 cells at 64
entries, or about 640 cells an entry with the shared part near 8,900. Record
r17 was the first attempt. Two more were made as patches on that RTL and measured
here. Neither fits, and neither is adopted: the RTL of 084436e stays as it is.

Every figure below is from unit synthesis with ``tools/unit_cells.tcl`` (the
flow's settings, each unit kept as a module) under the functional
constraints, with its thread count set to 4 in a copy outside the repository
(the netlist does not depend on the thread count). The timing figure is
synthesis's estimate of the worst setup slack of the whole design, with the
wires, clock tree and port buffers estimated.

Where an entry's cells go
-------------------------

The baseline tracker measures 29,328, 49,255 and 89,644 cells at 16, 32 and
64 entries, which is 1,262 cells an entry and 8,866 shared between 32 and 64.
Two measurements split that figure.

``r19_tracker_attempts/cell_groups.py`` groups the cells of the two netlists
by the entry field that they serve. A flip-flop and the inverter on its
output count with their field, and a gate whose fan-out reaches one entry
only counts with the first field of that entry that it feeds. The growth
from 32 to 64 entries, divided by 32, is the cost an entry.

.. list-table::
   :header-rows: 1

   * - group
     - cells an entry
   * - flip-flops and their output inverters: address and bank
     - 99
   * - flip-flops: pred, block, holds, slots and their valid bits
     - 67
   * - flip-flops: state and flags
     - 35
   * - flip-flops: ``pending``, ``dropped``
     - 34
   * - flip-flops: timer
     - 30
   * - flip-flops: record row
     - 25
   * - address match, both arrivals and the lane R set
     - 132
   * - wait indices and slots: index comparators, valid bits, row writes
     - 170
   * - next state and flags
     - 169
   * - entry outputs that reach other entries (state decodes for the arbiters
       and links, answer acceptance)
     - 140
   * - read multiplexers of the action and answer ports, free choice
     - 81
   * - record row writes (A's or B's header, address included)
     - 68
   * - merge row writes
     - 62
   * - timer start and deadline comparator
     - 55
   * - logic across entries (link choice, merge, arbiters)
     - 52
   * - clock gates
     - 10
   * - shared gates and buffers, net of the shared flip-flops
     - 35
   * - total
     - 1,262

``r19_tracker_attempts/cell_probes.py`` writes copies of the RTL with one
function tied off. The drop in cells is an upper bound on what taking that
function out of the entry can save, since a replacement costs cells too.

.. list-table::
   :header-rows: 1

   * - function tied off
     - tracker at 32
     - tracker at 64
     - saved an entry
   * - timer (deadline row, comparator with ``now``, start)
     - 46,746
     - 85,175
     - 61
   * - ``block`` index and its four release comparators
     - 47,367
     - 85,575
     - 68
   * - ``pred`` index and its two comparators
     - 48,354
     - 87,197
     - 48
   * - writeback and eviction hold indices
     - 47,988
     - 88,470
     - none
   * - line buffer fill comparators
     - 48,908
     - 88,758
     - 17
   * - choice of A's or B's header for the record row
     - 46,041
     - 84,881
     - 48
   * - answer decisions in the entry
     - 48,720
     - 87,199
     - 60
   * - action request (ready lookup, round robin)
     - 48,724
     - 88,237
     - 27
   * - select of three lane results in the entry
     - 47,468
     - 85,789
     - 65

No function costs more than about 70 cells an entry. The flip-flops and the
address match alone come to about 420 cells an entry.

Attempt 2
---------

The answer decisions (agent pending, agents left, CompAck match, acceptance,
free, merge state) were made in every entry, and the answer port only
selected the answer's row. They are now made once, from the row that the
answer port reads, and reach the entry as the write strobes of its rows. The
``pending`` and ``dropped`` rows keep registered flags (none, single), written
with them from values decoded once at their write ports, so that neither the
port nor an entry reduces a 16-bit vector. Commit d31255f.

The entries' decisions fell from 140 to 82 cells an entry, but the port's
logic and the repair of its longer path took most of it back: 1,235 cells an
entry, 27 fewer, and the estimate at 64 entries went from 133 to 386 ps
short, on the path from a lane result to the state of an entry. This is the
cost that the specification's Answer merge foresees for moving the decisions
to the port.

Attempt 3
---------

On top of attempt 2, the largest groups were the wait indices (188 cells an
entry) and the next state (136). A granted entry's next state is now decoded once from the
granted action, instead of from each entry's own action code, and an entry in
``ST_WAIT`` starts its lookup from its registered ``pred``, ``block`` and hold
valid bits, a cycle after the release event, so that the late release events
reach only the valid bits. Commit b5e66e6. The two groups came to 178 and
139, the cells an entry did not change (1,235), and the estimate at 64 entries improved to 287 ps short.

A waiting entry now starts a cycle later than before. No bench figure
depends on that cycle, and a request that has not started can still be
overtaken in it, as the ordering rules allow.

Changes measured and dropped
----------------------------

.. list-table::
   :header-rows: 1

   * - change
     - tracker at 32
     - tracker at 64
     - estimate at 64 (ps)
   * - entry fields held as their complement
     - 51,121
     - 91,353
     -
   * - merge row flags alone, on the baseline
     - 49,392
     - 89,532
     - -169
   * - wait start from the valid bits alone, on the baseline
     - 49,340
     - 89,211
     - -194
   * - answer decisions at the port without the flags
     - 48,005
     - 89,148
     - -328
   * - release events compared with the read stage's index, on attempt 2
     - 48,408
     - 88,319
     - -348

Held as its complement, a field still gets an inverter, because synthesis
keeps every register's own value as a net. The other changes move fewer
cells than synthesis moves between two runs of slightly different RTL (about
500 cells at 64 entries).

The change proposed first, a wake-up decoded once at the source, was not
made because it cannot save cells here. Each line buffer has 64 slots, as
many as the entries at 64, so a table of waiting entries at the buffer costs
64 x 7 flip-flops and a read and a decode for every fill, more than the 17
cells an entry of the fill comparators. One entry can block several snoops
and one writeback can hold several entries, so ``block`` and the holds would
need a vector at the source, and ``pred`` and ``block`` watch two and four
events a cycle, each of which would need a read and a decode of the same size
as the comparators they replace. An exact shared timer was not found: a
list in start order keeps stopped timers until their deadline, up to two a
cycle for the whole limit, and so is not bounded by the entries. The dropped
vector needs its 16 bits, because an agent can be pending, dropped or
neither.

Cells by unit
-------------

.. list-table::
   :header-rows: 1

   * - RTL
     - entries
     - ``cbr_tracker``
     - other units
     - design
     - registers
     - estimate (ps)
   * - 084436e
     - 32
     - 49,255
     - 55,485
     - 104,740
     - 19,298
     - -114
   * - 084436e
     - 64
     - 89,644
     - 55,154
     - 144,798
     - 25,443
     - -133
   * - attempt 2
     - 32
     - 48,455
     - 55,318
     - 103,773
     - 19,394
     - -148
   * - attempt 2
     - 64
     - 87,989
     - 55,206
     - 143,195
     - 25,635
     - -386
   * - attempt 3
     - 32
     - 48,617
     - 54,803
     - 103,420
     - 19,394
     - -229
   * - attempt 3
     - 64
     - 88,154
     - 55,333
     - 143,487
     - 25,635
     - -287

.. list-table::
   :header-rows: 1

   * - RTL
     - tracker cells an entry (32 to 64)
     - shared
   * - 084436e
     - 1,262
     - 8,866
   * - attempt 2
     - 1,235
     - 8,922
   * - attempt 3
     - 1,235
     - 9,080

The other units are unchanged and vary by up to 700 cells between runs.

Bench
-----

Every run of ``tb/runs.txt`` passes at 32 entries on both attempts, with
``snoop_interval`` 8.03, ``snoop_interval_data`` 8.03 and
``snoop_miss_latency`` 7, as on 084436e. Although the cells do not fit,
attempt 3 was also run with ``TRACKER_ENTRIES`` = 64 in a copy of the RTL:
every run passes, with ``snoop_interval`` 4.02, ``snoop_interval_data`` 4.14
and ``snoop_miss_latency`` 7. Attempt 2 was not run at 64 entries.

What stops 64 entries
---------------------

At 64 entries the design needs the tracker at about 49,800 cells and gets
88,000. The flip-flops of an entry with their inverters (about 290 cells) and
the two address comparators (about 130) already take 27,000 cells at 64
entries, which with the shared 8,900 leaves about 215 cells an entry for all
of an entry's control, against about 800 now. That control is spread over
some fifteen events that each entry decodes in the cycle that they occur, and
the probes show none of them above 70 cells. No rearrangement of where these
decisions are made closes a gap of that size, because each moves cells
between the entries and the ports and lengthens a path that synthesis then
repairs.

Fitting 64 entries needs the fields that are not compared in every cycle
(record, merge vectors, slots, deadline and indices, about 100 bits an entry)
held outside flip-flops, in register files like the line buffers' macros,
with their writes and reads serialized through ports, which changes the
one-cycle event handling that the specification fixes. Otherwise the
ceiling would have to rise to about 145,000 cells.

Reproduction
------------

The patches were written by ``git diff 084436e d31255f -- rtl/`` and
``git diff 084436e b5e66e6 -- rtl/``. ``attempt3.patch`` holds attempt 2 as
well. On a checkout of 084436e, ``git apply
runs/r19_tracker_attempts/attempt3.patch`` applies it. The cells come from
``tools/unit_cells.tcl`` (its first line gives the command) with
``TRACKER_ENTRIES`` 32 and 64 and the sources ``rtl/*.sv``, read from the
``cells`` line of each unit in ``units.rpt``, and the groups from
``python3 runs/r19_tracker_attempts/cell_groups.py OUT32/cbr_slice.v 32
OUT64/cbr_slice.v 64``. The bench ran with ``BENCH_BUILD=$PWD/build/tb sh
tb/run.sh`` on copies of ``rtl/`` and ``tb/``.

Weaknesses
----------

* Small RTL changes move the tracker by about 500 cells at 64 entries, so
  differences below about 15 cells an entry are not resolved.
* The grouping script misses 13 of the tracker's cells, and its shared
  flip-flops fall from 32 to 64 entries (5,158 to 4,434), which shows that
  synthesis shares the shared registers differently at the two sizes.
* A probe ties a function off, and synthesis may then drop more than that
  function, so its figure is an upper bound.
* Attempt 2 departs from the specification's Answer merge, which keeps the
  decisions in the entries. Since neither attempt is adopted, the
  specification is unchanged.
* No layout, equivalence check or sign-off check was run on either attempt.
