r06: placement with 16 tracker entries
======================================

Commit 9d61a06, the first with ``TRACKER_ENTRIES`` = 16 and the bank gap,
from synthesis through detailed placement.

.. list-table::
   :header-rows: 1

   * - figure
     - r02 (64 entries)
     - r06 (16 entries)
   * - synthesized cells
     - 185,729
     - 104,240
   * - synthesized flip-flops
     - 25,985
     - 16,966
   * - core (um)
     - 246.24 x 321.84
     - 220.32 x 287.28
   * - die (um)
     - 250.56 x 326.16
     - 224.64 x 291.60
   * - utilization at the floorplan, placed
     - 61.5%, 67%
     - 61.4%, 65%
   * - worst setup slack, SS
     - -364.1 ps
     - -104.6 ps
   * - total negative slack, SS
     - -1,386,672 ps
     - -88,935 ps

The first try of this outline stopped in the power grid::

  [WARNING PSM-0039] Unconnected instance u_dir.g_bank\[2\].u_bank.g_way\[1\].u_sram.u_macro/VDD at location (172.250um, 224.208um).
  [ERROR PSM-0069] Check connectivity failed on VDD.

The narrower core left the two banks of each group 0.02 um apart, and the
M4 to M8 stacks of the four macros on that edge were removed
(PDN-0195). The banks of a group now stand a 2.16 um grid step apart, with
a placement blockage over the gap.

The worst paths are spread over the units::

  u_a_tx.tx_flit[42]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  752.67  857.22 -104.56 (VIOLATED)
  u_dir.g_bank[5].u_bank.victim_pointer[1]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_L)  751.09  854.53 -103.44 (VIOLATED)
  u_dir.g_bank[5].u_bank.result[0]$_DFF_P_/D (SDFHx4_ASAP7_75t_L)  737.72  840.26 -102.54 (VIOLATED)
  u_tracker.g_entry[7].state[0]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_L)  758.72  857.67  -98.95 (VIOLATED)

The target before routing is -40 ps. The transmit arbitration into the pin
register, the directory's victim choice and the tracker's entry update are
the next RTL changes.
