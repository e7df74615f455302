r20: clock gate clones, smaller leaf clusters and the ECO stage
==============================================================

The layout of record r18 missed the insertion budget (410.1 ps against
380 ps) and left two scan-enable slews at 0.327 ns against 0.32 ns. Both
were traced on the r18 databases and fixed in the flow, with the RTL of
084436e unchanged.

Insertion
---------

Padding brings every leaf tree up to the slowest one, so the insertion is
set by the slowest tree alone. A timing session on the r18 tree stage listed
the mean arrival below each gate and matched buffer. Every bank pipeline
had one gate for 474 registers, the tracker's lane gate had 908, and the
ungated clusters held 155 to 609 flip-flops behind a BUFx2, and these trees
took 130 to 165 ps below their root. A tracker row takes about 50 ps below
its gate, so the row gates carried four or five padding buffers each (about
1,700 in all)::

    u_dir.g_bank\[3\].u_bank.u_gate.u_gate ICGx1 regs 474 in 240.0 out 261.9 mean 391.2
    clk_leaf_4 BUFx2 regs 609 in 189.9 out 214.1 mean 378.2
    u_tracker.g_entry\[2\].u_block_gate.u_gate ICGx1 regs 5 in 324.8 out 344.7 mean 397.0

A gate with more than ``clock_gate_split`` registers is now cloned in the
tree stage, its registers shared among the clones by location, and the
ungated clusters hold at most ``clock_leaf_cluster`` flip-flops. The tree
stage prints the ten slowest leaf trees of its first balance round, which
showed that a limit of 120 left a few spread groups of 70 to 81 registers
as the slowest, and 60 removed them.

.. list-table::
   :header-rows: 1

   * - layout (commit of the RTL 084436e)
     - gates after cloning, clusters
     - slowest leaf tree, tree stage (ps)
     - insertion, routed (ps)
     - skew, routed (ps)
     - setup, hold, final report (ps)
   * - r18: no clones, clusters of 400
     - 376, 17
     - 355.5
     - 410.1
     - 52.7
     - +19.2, +6.9
   * - clones above 120, clusters of 120
     - 418, 55
     - 352.3
     - 395.7
     - 39.1
     - +20.4, +7.9
   * - clones above 60, clusters of 100
     - 510, 67
     - 320.1
     - 369.5
     - 53.6
     - +28.4, +7.0

The routed figures come from ``make measure`` (func, SS, derates off). The
insertion budget is now judged on the routed layout only: on the tree
stage's DEF, whose clock wires carry placement estimates, the same tree reads
398.4 ps. The check still fails above 380 ps on a routed layout, as it did on
r18's.

Scan-enable slews
-----------------

The flow's extraction gave 269.7 ps at the two SE pins that sign-off read at
327 ps, so sign-off's maximum-RC corner reads wire-dominated slews about a
fifth higher. The clock gates are moved to their registers after placement
has built the scan-enable trees, so those trees are repaired again in the
tree stage, and every repair of design rules keeps 20% of the slew limit in
hand (``drv_slew_margin``).

An ECO stage (``flow/eco.tcl``) now stands between routing and the final
stage. It extracts the routed database, repairs slew and capacitance with
the same margin, repairs setup or hold only where they fail, legalizes the
new and resized cells alone and routes again the nets it touched. A first
version also repaired hold with no margin on ends that met, and put in 314
hold buffers for nothing, so it now repairs timing only where the worst
slack is negative.

The layout with clones above 60 still failed sign-off's electrical check
(``--only slack,electrical,clocks``) on one scan-enable net of 31 loads::

    fail slew/func/SS: 31 pins over; worst load_slew52962/A 0.4909 ns (at most 0.32),
        u_tracker.g_entry[19].u_record_gate.u_gate_clone1/SE 0.4903 ns (at most 0.32)

Under the mode's case analysis the scan-enable tree is constant below its
first buffer, so the timer passes no slew along it and neither the flow's
repair nor its report saw the net, while sign-off judges it. The ECO stage
now lifts the case analysis on ``scan_en`` and ``test_mode`` for its repair
and its reports. On the last layout it found 18 slew violations, all on
those trees, and mended them with 39 buffers and 18 resized cells on 19
nets::

    [INFO RSZ-0034] Found 18 slew violations.
    [INFO RSZ-0039] Resized 18 instances.
    [INFO RSZ-0038] Inserted 39 buffers in 19 nets.
    eco: 51 cells new or resized
    eco: 62 nets to route again

The earlier tree stage and route stage repairs still run with the case
analysis in place, so the ECO stage carries these repairs on every layout.

Sign-off of the electrical and timing checks
--------------------------------------------

``signoff run --only slack,electrical`` on the layout with clones above 120
passed both checks (setup +23.9 ps, hold +5.6 ps). On the layout with clones
above 60, before the case analysis was lifted in the ECO stage, slack passed
and electrical failed as above. The whole sign-off of the last layout is
record r21.
