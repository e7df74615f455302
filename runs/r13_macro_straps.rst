r13: M5 straps over the macros, whole sign-off, reverted
========================================================

The static drop of record r12 (3.67% on VDD, 3.64% on VSS at the
line-buffer register files) came from the macro landings: only the M4
supply stripes that lie under an M8 strap were fed (12 of 45 of each net on
a register file), each through a four-cut stack with a single V5 cut, about
1.2 mA a stack. The layout tool's own static analysis also warned that most
of each macro's supply pin metal was joined to no via.

Commit cb4a262 crossed every stripe with vertical M5 straps over the macros
(0.12 um wide, alternating nets 0.6 um apart) and joined them to the M8
straps by four-cut stacks. A first route left one M5 spacing fault where a
rail stack stood 0.06 um beyond a strap's end; the rail stacks within
0.8 um of a macro outline were then left out, and the route was clean. The
layout tool's analysis with the macros' power alone fell from 56.6 mV to
6.3 mV.

The whole sign-off then ran on cb4a262 with four jobs and ``--record``
(77 minutes); its figures are in this record, not in ``signoff.csv``, which
keeps those of r12.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 2134 s
           fail slew/func/SS: 1 pins over; worst u_dir.g_bank[4].u_bank.victim[23]$_DFF_P_/SE 0.327 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst u_dir.g_bank[4].u_bank.victim[23]$_DFF_P_/SE 0.327 ns (at most 0.32)
   FAIL  ir           2 of 3 items passed, 2430 s
           fail pending/*: nothing fails under the pending row cbr_slice:ir: remove the row
   OPEN  goals        1 of 2 items passed, 0 s
   SIGNOFF FAIL cbr_slice (not signed off): 25 passed; failed: ir, electrical; open: goals

The static drop was 2.26% on VDD and 2.49% on VSS, now at cells rather than
at the macros; the ir check failed only because the open item still listed
it. Setup slack was +37.7 ps and hold +3.6 ps at FF; 122,110 placed cells,
cell area 17,321 um2, hold buffers 3.10% of cell area, SLVT 19.9%.

The design was not kept. The M5 straps are supply wires on M5, and the
specification's targets put power on M8 and M9 only, with the stacks the
only supply metal on M3 to M7. The own layout rule check (``make measure``)
failed on every strap, and the new routing left one scan-enable pin 7 ps
over the slew limit. Commit 7f34aa9 returns to the landings of r12, whose
miss stays listed as ``cbr_slice:ir``.

Two ways were then tried on the grid database alone, without routing. Thin
M8 straps over every stripe would stand 0.18 um apart, where M8 needs 1 um
beside edges longer than 1 um (M8.S.8). Splitting the stacks' M5 and M7
cuts along the stripe (``add_pdn_connect -split_cuts``) stopped the grid
generator with an unrepaired channel (PDN-0179), with or without M6 in the
split. Neither reached routing.

The next step is a landing that stays within the layer rule: several
four-cut stacks along each landed stripe, placed by script beside the
generator's stack, so that each stripe has several V5 cuts.
