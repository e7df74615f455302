r24: functional ECO of release 1.1
==================================

Release 1.1 changes the directory banks and the register block after the
layout of release 1.0 was frozen, so the change is a functional ECO on
release 1.0's routed database (``build/flow/final.odb``, record r21), made
by ``flow/eco_functional.tcl``. The RTL and testbench of release 1.1 are
``eco/release_1_1.patch``, which make applies to a copy in ``build/eco1/src``.
Release 1.0's RTL, scripts and database stay as they are.

Size of the change
------------------

The changed units were synthesized alone before and after the patch, with
``tools/unit_cells.tcl`` at 32 tracker entries:

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.0 (cells)
     - release 1.1 (cells)
     - change
   * - ``cbr_dir_bank``, each of 8
     - 2,838
     - 3,489
     - +651
   * - ``cbr_dir``
     - 2,670
     - 2,739
     - +69
   * - ``cbr_csr``
     - 901
     - 946
     - +45

The whole design synthesizes to 106,252 cells in release 1.1, against
103,947 in release 1.0 (the flow's synthesis, ``build/eco1/synth``).

Plan
----

The new logic of each bank is written as a module of its own,
``eco/bank_patch.sv``, whose inputs and outputs are nets of release 1.0's
routed netlist, found by query: register outputs as their flops drive them
(the complement), and the nets that the ECO cuts open. It is synthesized
alone (``tools/eco_synth.tcl``, constraints ``constraints/eco_patch.sdc``)
into 466 cells with 72 flip-flops. The register block gets
``eco/csr_patch.sv`` (57 cells, 12 flip-flops) and the directory
``eco/dir_patch.sv`` (3 cells).

.. list-table::
   :header-rows: 1

   * - what changes
     - where it is cut, in each bank unless named
   * - the write-back and injection passes: pending sets, pass stages, pass
       address, the registered hold of the arbiter, injection state
     - new registers, under the bank's gate, named as release 1.1's
       synthesis names them (``build/eco1/synth/registers.txt``)
   * - a pass reads and writes the macros from its own address
     - ``addr_in`` of the four macros, through a buffer
   * - a pass reads without issue
     - ``ce_in`` of each macro
   * - a pass is a writeback lookup, with no poison from the table
     - D of ``s2_cmd[44:42]`` and of ``s2_table_poisoned``
   * - an injection pass presents only the injected way as correctable
     - D of ``s2_parity_n``
   * - a pass writes its first faulty way
     - D of ``s3_fix_write``
   * - a correction is counted at its write-back
     - D of ``corrected``
   * - the injection's flips come from the pass
     - ``wd_in`` of the four macros, an XOR and a buffer for each bit
   * - the bank clock runs while a pass is pending
     - ENA of each copy of the bank's clock gate, through an OR
   * - the arbiter holds the bank while a pass is pending
     - the arbiter's loads of ``s2_valid``, told from the bank's own by the
       registers that they reach, moved to the new hold
   * - release 1.0's flips at the store are switched off
     - the directory's loads of ``u_csr.err_inject``, told from the register
       block's by where they lead, tied to the value of mode 0 (4 loads)
   * - the done event of an injection comes from the banks' own choice
     - D of ``u_dir.err_inject_done``
   * - ``ERR_INJECT``'s positions and their read-back
     - new registers in ``u_csr``, D of ``read_hold[19:8]``

Each register output that a patch reads gets a buffer beside its flop, so
release 1.0's paths from that register keep their load. The new flip-flops
take the clock net of the nearest register of their bank under the same
gate (the register block's core-clock registers for ``u_csr``), four at most
on one leaf. They join no scan chain: release 1.0's chains, their order and
lengths, and the scan shift test stay as they are, and the 588 new
flip-flops are left untested by scan. No macro, pin, grid shape or outline
changes, and no cell of release 1.0 moves or changes size.

Layout
------

The ECO removes the fill, copies the patch cells in, places each new cell
where its loads are (the write data, read enable and address logic at the
bank's macros, the rest beside the registers that it joins), legalizes the
new cells with every other cell locked, and routes the changed nets with the
router's incremental global route and detailed route. Repair then works on
extracted wires in up to four rounds: slew, capacitance and setup on the
ECO's own cells and nets, and hold wherever it fell below release 1.0's own
least margin in the same timer (7.0 ps at FF), since new sinks on a leaf make
it later and take hold margin from the paths into it.

.. list-table::
   :header-rows: 1

   * - round
     - setup WNS (ps)
     - setup TNS (ps)
     - hold (ps)
     - cells added
   * - release 1.0 in the same timer
     - +28.4
     - 0
     - +7.0
     -
   * - after the first route
     - -1151.7
     - -299,971
     - +3.3
     - 4,682
   * - round 1 (2,868 hold buffers)
     - -150.5
     - -63,967
     - +11.1
     -
   * - round 2
     - -11.4
     - -398
     - +11.1
     -
   * - round 3
     - +6.6
     - 0
     - +11.1
     - 8,861

The first route's setup misses come from the patch's placement-blind sizing;
repair sized and buffered them. Of the 8,861 cells added, about 3,500 are
hold buffers, nearly all on release 1.0's paths into leaves that took new
sinks.
