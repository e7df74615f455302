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

The unit figures are of the RTL before the pending sets took their ways and
the injection fields their early load (design review E2), which add about 90
cells to a bank. The flow's synthesis gives 106,315 cells for release 1.1
(``build/eco1/synth``) against 103,987 for release 1.0, as the synthesis
report counts them.

Plan
----

The new logic of each bank is written as a module of its own,
``eco/bank_patch.sv``, whose inputs and outputs are nets of release 1.0's
routed netlist, found by query: register outputs as their flops drive them
(the complement), and the nets that the ECO cuts open. It is synthesized
alone (``tools/eco_synth.tcl``, constraints ``constraints/eco_patch.sdc``)
into 542 cells with 88 flip-flops. The register block gets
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
   * - a pass is a writeback lookup that sees only its entry's ways as
       correctable, through the poison inputs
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
lengths, and the scan shift test stay as they are, and the 716 new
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

   * - stage (clean clone of the release 1.1 commit, 8 threads)
     - setup WNS (ps)
     - setup TNS (ps)
     - hold (ps)
     - hold buffers
   * - release 1.0 in the same timer
     - +28.4
     - 0
     - +7.0
     -
   * - after the first route, 5,290 cells added
     - -998.8
     - -207,925
     - -0.3
     -
   * - round 1
     - -29.8
     - -2,806
     - +11.0
     - 2,880
   * - round 2
     - -1.6
     - -3.0
     - +10.7
     - 487
   * - round 3
     - -0.9
     - -1.7
     - +11.3
     - 135
   * - round 4, final
     - +1.1
     - 0
     - +10.2
     - 35

The ECO ran in about 18 minutes at 8 threads, five detailed routes of the
changed nets among them, each clean (0 router violations at its end). The
final layout has 9,383 cells more than release 1.0, none of release 1.0's
moved or resized, 45,025 um2 of cells (70% utilization), no unrouted net and
81 global-route edges over the adjusted capacity, all with free tracks::

    eco: 9383 cells added, 0 resized, 0 moved
    worst slack max 1.1
    worst slack min 10.2
    unrouted nets: 0
    route_check: passed

Own checks on the ECO's layout (``make check-route-eco1 measure-eco1
equivalence-eco1 scan-shift-eco1 gate-four-state-eco1``)::

    clock clk, func, final.def: 19827 flops, insertion 371.5 ps, skew 52.7 ps (arrivals 318.8 to 371.5 ps at SS)
    equivalence synth: EQUIVALENT, release 1.1's synthesis against its RTL, 41 s
    equivalence layout: EQUIVALENT, the ECO's netlist against that synthesis, register by register, 48 s
    chain 14: 1274 flops on     clk,  257 bits checked,    0 wrong
    SCAN SHIFT PASS
    GATE FOUR-STATE PASS

The first route's setup misses came from the patch's sizing, which knows no
wires; repair sized and buffered them on the ECO's own cells. Of the 9,383
cells added, 3,537 are hold buffers, nearly all on release 1.0's paths into
leaves that took new sinks, since release 1.0's least hold margin in this
timer, 7.0 ps, is the floor that the ECO keeps.

Earlier trials of the same plan, on the way to this one, decided its
structure: the injection's flips at the store, where they hung on the late
choice of the injecting bank, missed setup by 240 to 1,200 ps and became
the injection pass; a multiplexer in front of the bank's issue register took
40 ps from the arbiter's paths and became the pass's own address at the
macros; the hold of the arbiter, at first an OR of the pass state, became a
register of its own; and copying ERR_INJECT's positions into every bank at
the register write put a late strobe on every bank's clock gate, so the
banks take the positions when the line is stored.
