r21: whole sign-off of the layout with gate clones and the ECO stage
====================================================================

``signoff run signoff/cbr_slice.toml --record -j 4`` ran on commit 086bee9
(RTL of 084436e, the flow of record r20) and took 2 hours 6 minutes. It
rewrote ``runs/signoff.csv``. Every check passed except the throughput goal,
which stays open in the pending list::

    PASS  electrical   13 of 13 items passed, 3904 s
    PASS  slack        36 of 36 items passed, 3913 s
    PASS  ir           2 of 2 items passed, 3715 s
    PASS  mutants      2 of 2 items passed, 7584 s
    OPEN  goals        1 of 2 items passed, 0 s
    SIGNOFF OPEN cbr_slice (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r18 (084436e)
     - r21 (086bee9)
   * - worst setup slack, SS
     - +30.1 ps
     - +30.3 ps
   * - worst hold slack, FF
     - +7.2 ps
     - +4.1 ps
   * - slew, capacitance, fanout
     - 2 scan-enable pins at 0.327 ns
     - met
   * - static IR drop, VDD and VSS
     - 2.01% and 2.25%
     - 2.65% and 2.68%
   * - power at the workload, SS
     - 319.0 mW
     - 321.9 mW (clock network 15.5 mW)
   * - placed cells, cell area
     - 133,602, 18,891 um2
     - 133,109, 18,970 um2
   * - mutants caught, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 18 of 20 (mutant 110 now proved equivalent)
   * - coverage, lines and branches
     - 99.7%, 98.9%
     - 99.7%, 98.9%
   * - ``bench_snoop_interval``
     - 8.03
     - 8.03

The hold margin fell by 3 ps, because the gate clones and smaller clusters
spread the leaf arrivals at FF differently, and the drop rose by about 0.5
points with the clock power of the extra gates and matched buffers. Both
stay within their limits.

Own measurements of the same layout (``make measure``, routed, SS)::

    clock clk, func, final.def: 19111 flops, insertion 369.5 ps, skew 53.6 ps (arrivals 315.9 to 369.5 ps at SS)
    cells 133109, area 18970.1 um2; hold buffers 9436, 775.6 um2, 4.09% of the area (limit 7%); SLVT 36420 cells, 27.36% (limit 28%)
    layout_rules: passed
    gds_rules: passed
    route_check: passed

Scan shift through all 16 chains, the four-state reset run and both
equivalence proofs (the synthesized netlist against the RTL, the routed
netlist against the synthesized one) pass on the netlists of this layout,
and ``make views`` read every view back. The SLVT share is 0.6 points under
its limit.

The bench of this run is that of 086bee9. The tests that later commits add
for the survivors 14, 27, 29, 101 and 103 were not part of it, so the five
survive here; the release run (record r22) runs them.
