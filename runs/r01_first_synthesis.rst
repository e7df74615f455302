r01: first full-size synthesis
==============================

The complete RTL with ``TRACKER_ENTRIES`` = 64 was synthesized at the slow
corner against the functional constraints, and again with every unit kept
as its own module to count cells by unit.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - estimate in the specification
   * - ``cbr_tracker``
     - 118,596 (about 1,530 per entry)
     - 28,000 (about 400 per entry)
   * - ``cbr_dir`` with 8 banks
     - 39,769
     - 18,000
   * - ``cbr_wbbuf``
     - 15,815
     - 4,000
   * - ``cbr_link_rx`` A and B
     - 4,828 and 7,391
     - 2 x 5,000
   * - ``cbr_link_tx`` A and B
     - 2 x 1,088
     - 2 x 3,500
   * - ``cbr_line_buf`` A to B and B to A
     - 2 x 3,008
     - 2 x 1,200
   * - ``cbr_csr``
     - 916
     - 2,500
   * - total, units kept
     - 196,615
     - 74,000

The flat synthesis of the flow (commit 2ea3611) gave 185,729 cells, 25,985 of
them flip-flops, and 23,535 um2 of cells besides the macros. By its own
estimate it missed the 800 ps clock by 253 ps::

  Note: [FLOW-040] 185729 cells, 25985 of them registers, area 48254.5; the clock of 800 ps is missed by 253 ps

A synthesis with no wire estimate missed by about 1.97 ns. Each tracker entry holds about 190
flip-flops, each written from several sources, and the two 46-bit match
ports add about 220 cells. The worst path runs from the head of B's RSP
queue (a 16-deep multiplexer) into the entry updates at T+1, then through
the action and free arbitration into entry state.

The count is more than twice the specification's 80,000 and over the
110,000 cells that one sign-off run fits on this machine. The tracker entry
and the directory bank are being reorganized so that each entry bit has one
write source and the fields written once at allocation live in shared arrays.
``TRACKER_ENTRIES`` is set from the count after that work.
