r17: area of the units and the tracker size
===========================================

Records r01 and r04 measured about 1,630 cells for each tracker entry and
about 68,000 cells in the other units, so only 16 entries fitted near 80,000
cells and the bench measured 16.06 cycles per bridged snoop against 4.0. The
units were reworked for area with their function and port timing kept, and
the design was synthesized by unit with ``tools/unit_cells.tcl`` (the
settings of the flow's synthesis, each unit kept as a module) before and
after.

Changes
-------

* Tracker (see the specification, Tracker structure): fields written once
  at allocation, the merge vectors and the slot numbers are rows indexed by
  entry, lane results and answers are decoded once for the entry that they
  name, and each group of fields with one write source loads through a
  clock gate of its own instead of a hold multiplexer.
* Directory: the victim is kept in the bank's write register, the check
  trees are shared, the requested bank's stages are selected before the set
  compare, and registers fed by logic hold their complement, which saves
  the inverter behind each flip-flop of the kit.
* Writeback buffer: each field is kept only for the entry kind that uses it,
  fixed fields load under clock gates, and a new writeback is checked
  against evictions with lane B's comparators.
* Receive queues hold only the fields that their messages carry and keep
  the head in the first entry, the line buffers drain from the macros' read
  register, the transmit register holds the complement of the flit, and the
  register unit loads its wide registers through clock gates.

Cells by unit
-------------

Synthesized at 16 entries, functional constraints, slow corner.

.. list-table::
   :header-rows: 1

   * - unit
     - 55a450a
     - after
   * - ``cbr_tracker``
     - 36,963
     - 29,115
   * - ``cbr_dir`` and 8 ``cbr_dir_bank``
     - 4,103 + 8 x 3,321
     - 2,681 + 8 x 2,771
   * - ``cbr_wbbuf``
     - 15,868
     - 12,977
   * - ``cbr_link_rx`` B and A
     - 6,935 and 4,305
     - 5,210 and 3,438
   * - ``cbr_link_tx`` (each)
     - 1,089
     - 911
   * - ``cbr_line_buf`` (each)
     - 3,273
     - 2,328
   * - ``cbr_csr``, ``cbr_fanout``, ``cbr_drain_order``
     - 893, 472, 323
     - 854, 417, 192
   * - design
     - 105,390
     - 83,762
   * - registers
     - 18,485
     - 16,257

The tracker at 16 and 32 entries (29,115 and 49,111 cells) gives about 1,250
cells an entry and about 9,100 shared, against 1,630 and 10,900 before. The
other units come to 54,650 cells, against 68,430.

Tracker size
------------

.. list-table::
   :header-rows: 1

   * - entries
     - design cells (by unit)
     - synthesis estimate (ps)
     - cycles per bridged snoop (257 / N)
   * - 16
     - 83,762
     - -49
     - 16.06
   * - 32
     - 104,586
     - -150
     - 8.03
   * - 65
     - about 145,000
     -
     - 3.95

At 65 entries the tracker alone measured 91,392 cells (before the other
units' savings), and the bench measured ``bench_snoop_interval`` 3.95 there,
so the goal is reached in function at 65 entries. That size does not fit the
105,000-cell ceiling, and 32 entries is the largest that does, so
``TRACKER_ENTRIES`` is 32 and the goal stays missed at 8.03 cycles.

An entry keeps about 190 flip-flops. The kit's flip-flops have an inverting output
and no enable, so a stored bit costs about two cells before it is read or
written, and the flip-flops and their inverters alone come to about 360
cells an entry. Moving fields into rows indexed by entry removes their
multiplexers but not their flip-flops, so an entry near 500 cells needs
fields taken out of the entry, not moved. Candidates are the 16-bit timer
deadline and comparator of every entry (a timer list in start order would
need none), the 16-bit dropped vector, and the predecessor and blocker
indices with their comparators. These were not tried.

Weaknesses
----------

* The row clock gates add about ten gates an entry, 383 in the design at 32
  entries. Their enables come from the answer path, which the first layout
  missed by 9 ps at a gate's enable (see the layout record).
* The three runs of the bench above were measured by unit synthesis; the
  flow's flat synthesis at 32 entries gives 100,957 cells.
