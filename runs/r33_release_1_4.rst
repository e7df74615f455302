r33: release 1.4, snoops of one line in order
=============================================

Release 1.3 (commit a2a41f0, the RTL of the layout of 9bb16b8) answers
several snoops of one line out of order and grants a request ahead of an
earlier snoop of its line. This record shows the faults with new phases of
the testbench, fixes the tracker (commit dfbcdd4), makes the layout of the
fixed source with the flow (commit d5662d3) and runs the whole sign-off on
it.

Faults
------

A snoop recorded only the lowest-numbered entry of its line that blocked
it. When a settling request had the lowest entry, two snoops that arrived
while it settled both waited for it alone, and its read toward A released
them in the same cycle. The later one could then find the line empty and
leave its miss reply at once, ahead of the earlier snoop's reply and while
an agent still held the line. A request held A's completion only for the
one snoop that it had recorded (the one that passed it, or the lowest one
that its read toward A released), so a second snoop of the line, or a snoop
that waited in the SNP receive queue for a free entry, was answered after
the grant. The new phases of ``test=credits`` on release 1.3's RTL::

    snoop_pair: [cycle 485] ERROR port A: SnpRspI txn 1 for line 0000005140a0 left before the reply to the earlier snoop txn 0
    settling_pair: [cycle 666] ERROR port B: GrantData for line 0000005463c0 to agent 14 before the reply to A's snoop of the line left port A
    queued_snoop: [cycle 683] ERROR port B: GrantData for line 00000057d4b0 to agent 11 before the reply to A's snoop of the line left port A

``snoop_pair`` sends two or three snoops of a line while agent 2's Upgrade
settles, with SnpInv and SnpShared mixed, and steers the entries with
requests of other lines held at A so that the Upgrade's entry is the lowest,
between the snoops or the highest. ``settling_pair`` sends two or three
snoops while agent 14's RdOwn or Upgrade settles or waits at A, and A
completes it at once. ``queued_snoop`` fills every entry (24 requests held
at A and 8 snoops of slow agents), so that A's SnpInv of a requested line
waits in the receive queue while A completes the request 1, 40 or 160 cycles
later. The bench's reference model now tracks every open snoop of a line,
and the phases check that the replies of a line leave port A in the order
of their snoops and that no I reply leaves while an agent holds the line.

Fix
---

A snoop now records every blocking entry of its line in a wait vector of
``TRACKER_ENTRIES`` bits and starts when all of them have released it. A
request keeps the last snoop of its line that linked before its grant and
holds A's completion until that snoop has left; since snoops of a line
reply in order, the others have left before it. A completion that arrives
while snoops wait in the A receive queue is held until that many snoops
have been taken and linked. A request that holds its completion no longer
blocks snoops, because A's home sends no snoop of the line after its
completion. With the fix the three phases and all twelve runs pass, and
the stated figures are unchanged: 8.03 cycles per bridged snoop, an entry
lifetime of 257 cycles and a miss reply in 7 cycles.

Synthesis grows from 112,287 to 118,114 cells (the sign-off counts
118,074), mostly the 32 x 32 wait vector.

Layout
------

The flow ran from synthesis to the GDS at 8 threads in 9 minutes, with the
settings of release 1.3. Own checks of the routed layout (excerpt)::

    route_check: passed
    global route: 0 edges short of tracks; 5703 edges over the adjusted capacity by 6760 tracks
    worst setup slack: 1.5 ps
    worst hold slack: 12.8 ps
    clock: 215 gate clones, 16 groups split for their spread
    clock clk, func, final.def: 21249 flops, insertion 344.0 ps, skew 40.3 ps (arrivals 303.7 to 344.0 ps at SS)
    cells 155714, area 21746.2 um2; hold buffers 12354, 1002.4 um2, 4.61% of the area (limit 7%); SLVT 41470 cells, 26.63% (limit 28%)
    SCAN SHIFT PASS
    GATE FOUR-STATE PASS
    check_abstract: abstract and timing models agree with the layout
    compare_sdc: 3592 constraints of build/views/check/func_written.sdc read back unchanged

Both equivalence proofs pass (synthesis against the RTL, and the layout
netlist against synthesis with clock gates read as enables). The detailed
route ended with 0 violations after 50 s, and the ECO stage added or resized
3,974 cells. In the macro clock report the least hold slack of a macro path
is 27.1 ps at FF (A-to-B line buffer) and the least setup slack 13.6 ps at
SS (way 2 of bank 5). The views' own timing runs, without the driving cell,
read hold +13.2 ps at SS and +5.4 ps at FF.

.. list-table:: Layouts (layout timer, 8 threads)
   :header-rows: 1

   * - layout
     - setup WNS (ps)
     - hold (ps)
     - insertion, skew at SS (ps)
     - hold buffers, SLVT
     - cells, area
   * - 9bb16b8, release 1.3 (record r32)
     - +13.3
     - +12.3
     - 368.7, 42.1
     - 4.82%, 26.70%
     - 148,247, 20,596 um2
   * - d5662d3, release 1.4
     - +1.5
     - +12.8
     - 344.0, 40.3
     - 4.61%, 26.63%
     - 155,714, 21,746 um2

A clean clone of d5662d3 passed ``.ci/run`` with an empty HOME in 42
minutes and rebuilt the synthesized netlist and the final DEF bit for bit.

Sign-off
--------

``signoff run signoff/cbr_slice.toml --record -j 4`` on a clean clone of
d5662d3, with its synthesis, final DEF and GDS, took 2 h 39 min (summary)::

    PASS  bench        16 of 16 items passed, 4944 s
            note: the runs took 90 s in all; over 40 s makes gatesim and mutants slow
    PASS  slack        36 of 36 items passed, 5600 s
    PASS  ir           2 of 2 items passed, 5680 s
    PASS  coverage     3 of 3 items passed, 6304 s
    PASS  gatesim      24 of 24 items passed, 7389 s
    PASS  clocks       16 of 16 items passed, 8431 s
    PASS  mutants      2 of 2 items passed, 9522 s
            note: survivor 14 (all): rtl/cbr_clock_gate.sv:8: u_tracker.g_entry[24].u_block_gate.enable inverted at pin ENA of u_tracker.g_entry[24].u_block_gate.u_gate
            note: survivor 92 (control): rtl/cbr_tracker.sv:1828: 'state == ST_WAIT_A' stuck at 1, in the logic of u_tracker.g_entry[7].completion
    OPEN  goals        2 of 3 items passed, 0 s
            fail bench_snoop_interval: 8.03 (at most 4)
    SIGNOFF OPEN cbr_slice (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +4.3 ps at SS (``b_rx_flit[14]`` into ``u_b_rx.in_folds[3]``) and
hold +9.4 ps at FF, clock slew 23.6 ps at TT, port skew 14.6 ps at SS, IR
1.94% on VDD and 2.21% on VSS, and 326.9 mW at the workload. Mutants 28 of
30 and 16 of 20 in control were caught, with survivors 14 and 26, and 92,
102, 107 and 109 in control. Coverage is 99.75% of lines and 99.14% of
branches. ``runs/signoff.csv`` holds the recorded figures.

Mutant 14 leaves a request in entry 24 that a snoop passed before it
started waiting for a wrong entry. The phase ``passed_request`` of
``test=credits`` (commits bb78aaf and c9285a0) puts such a request into each
of entries 24 to 30 and requires it to complete after the snoop's reply. On
a copy of the RTL with the mutant applied by hand it fails::

    [cycle 2255] ERROR passed request: RdOwn of agent 14 in entry 24, passed by SnpInv of line 0000005aa568, did not complete in 1500 cycles after the request ahead of it

The other survivors are argued in the Bangka-CBR releases, Release 1.4.

The sign-off's bench, coverage and mutant checks then ran on a clean clone
of c9285a0 (``make function``, 57 min): all pass, the runs took 91 s,
coverage is unchanged at 99.75% and 99.14%, and 29 of 30 mutants and 16 of
20 in control are caught, mutant 14 among them::

    PASS  mutants      2 of 2 items passed, 3391 s
            note: survivor 26 (all): rtl/cbr_tracker.sv:2176: the value after 'if (link_b_hit[e]) begin' inverted, in the logic of u_tracker.g_entry[9].wb_seen
            note: survivor 92 (control): rtl/cbr_tracker.sv:1828: 'state == ST_WAIT_A' stuck at 1, in the logic of u_tracker.g_entry[7].completion

Not checked
-----------

* The protocol models were not updated for the wait vector or the held
  completion and were not run.
* The phase ``queued_snoop`` runs at the reset value of ``TIMEOUT``, not
  with the timer off, which cannot expire within its answers.
* ``passed_request`` checks that the passing snoop releases the waiting
  request; the request ahead of it already keeps it from starting early, so
  a fault that released it too early would not be seen there.
