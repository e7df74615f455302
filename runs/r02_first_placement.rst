r02: first placement at full size
=================================

The floorplan, power grid, scan swap and stitch and timing-driven placement
ran on the r01 netlist (commit 2ea3611). The outline came from the
synthesized area at 62%: a core of 246.24 x 321.84 um and a die of 250.56 x
326.16 um (1.31:1), larger than the specification's 215 x 280 um because the
cells were.

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - placed cells
     - 214,888 with taps, and 40 macros
   * - utilization
     - 61.5% at the floorplan, 67% placed
   * - scan
     - 25,979 flip-flops swapped and stitched into 16 chains
   * - worst setup slack, SS
     - -364.1 ps
   * - total negative slack, SS
     - -1,386,672 ps

From the placement report of the same outline on an earlier netlist of the
same RTL structure::

  u_dir.g_bank[3].u_bank.g_way[0].u_sram.u_macro/addr_in[5] (fakeram_256x64)  726.00 1114.59 -388.59 (VIOLATED)
  u_tracker.g_entry[34].state[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  758.66 1139.28 -380.62 (VIOLATED)
  u_dir.g_bank[3].u_bank.victim[23]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  758.26 1137.81 -379.54 (VIOLATED)

The raw ``rst_n`` pin also reaches entry state through the test-mode
bypass of the reset, 117 ps over its 800 ps bound::

  u_tracker.g_entry[27].pending[14]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  780.87  897.88 -117.00 (VIOLATED)

Synthesis merged the bypass multiplexer into the logic behind it, so the
case analysis of ``test_mode`` no longer cuts that path.

The three path families are 32 to 39 gate levels deep: the queue head of a
receive unit into the directory address, the queue head into a tracker
entry's state, and the directory's read data into victim choice. They are
RTL structure, not placement, and the fix is in the RTL (r01). Congestion at
global placement stayed low (top 1% of bins at 1.18 times the target). The
same scripts met timing on a smaller test netlist, so the floorplan and
settings were kept.
