r04: tracker size
=================

The specification sets ``TRACKER_ENTRIES`` at the first synthesis to the
value nearest 80,000 cells, within 16 to 80, and lists the throughput that
is lost below 64 rather than padding the count. After the queue-head and
free-entry changes of commit 037cd1b the design was synthesized at every
step of 16 entries (slow corner, functional constraints).

.. list-table::
   :header-rows: 1

   * - entries
     - cells
     - synthesis worst slack (ps)
     - cycles per bridged snoop (255 / N)
   * - 16
     - 102,059
     - -254
     - 15.94
   * - 32
     - 130,255
     - -411
     - 7.97
   * - 48
     - 161,881
     - -408
     - 5.31
   * - 64
     - 192,308
     - -300
     - 3.98
   * - 80
     - 219,699
     - -507
     - 3.19

The units other than the tracker take about 75,000 cells, against 46,000
in the specification, and each entry about 1,700 cells, against 400. Even
16 entries are therefore above 80,000, and 16 is the nearest value. It is
also the only one under the 110,000 cells that one sign-off run fits on
this machine. ``TRACKER_ENTRIES`` is 16 from commit 037cd1b.

The workload then measures 15.94 cycles per bridged snoop, the figure that
the lifetime arithmetic predicts, against the goal of 4.0. At 64 entries the
same bench measured 3.98. The miss is listed. Reaching 64 entries near
80,000 cells needs a tracker entry with one write source per bit and its
allocation-time fields in shared arrays, and smaller directory banks and
writeback buffer.

All twelve runs pass at 16 entries, and so do 30 seeds of the random run.
At 64 entries one seed in about forty of the random run stopped with a
snoop and a request open at A and a read held at B; it was not seen at 16
entries and is not yet explained.
