r14: six-cut macro landings and extra stacks on the register files
===================================================================

The static drop of record r12 (3.67% on VDD, 3.64% on VSS, against 3%) lay
at the line-buffer register files. Each landed M4 stripe of a macro was fed
through one stack from the grid generator, with four cuts on V4, V6 and V7
but a single V5 cut, because the generator's V5 rule allows no more. At the
sign-off's resistances that cut is 11.8 of the stack's 18.9 ohm. A register
file draws 14.1 mA at the workload and has 12 or 13 landed stripes of each
net, so each stack carried about 1.2 mA and dropped about 22 mV.

Commit a9918ab keeps the M8 straps and their landings and changes only the
stacks. The generator's V5 via in every landing is replaced by a row of six
cuts (1,188 vias), and each landed stripe of a register file gets two more
stacks, 2 um either side of the first, with six cuts on V4 and V5 and the
generator's four-cut V6 and V7 vias (392 stacks). The pads are those of the
generator's stack: 366 nm on M5, 54 nm tall on M6, 374 nm on M7. The added
M4 pads lie inside the generator's M4 pad along the whole stripe, because the
GDS draws the macros as outlines and a lone pad of 366 nm would break M4.W.3.

Grid trials
-----------

Each variant was built on the floorplan of commit 55a450a and its grid
database analysed alone, with the sign-off's layer resistances and the
workload's macro power (6.49 mW a fakeram, 8.86 mW a register file). The cells
are left out, so these figures show the macros' share only.

.. list-table::
   :header-rows: 1

   * - variant
     - added stacks
     - VDD
     - VSS
   * - landings of r12
     - 0
     - 3.84%
     - 3.80%
   * - six V5 cuts in the generator's stack only
     - 0
     - 1.93%
     - not run
   * - stacks every 2 um on every macro, one V5 cut in the generator's stack
     - 6,344
     - 1.25%
     - 1.26%
   * - stacks every 2 um on every macro, six V5 cuts throughout
     - 6,344
     - 0.95%
     - 0.95%
   * - six V5 cuts, two more stacks a stripe on the register files (kept)
     - 392
     - 1.20%
     - 1.05%

With six V5 cuts the fakerams set the macro figure (7.6 mV). The variant with
stacks on every macro was also routed. It gave the same final slack as the one
kept (+30.2 against +29.5 ps), so the one with the fewest pads over the
macros was kept.

Sign-off
--------

The sign-off checks drc and ir ran on the routed layout of a9918ab with
four jobs (``--only drc,ir``, 48 minutes)::

  FAIL  ir           2 of 3 items passed, 2291 s
          pass drop/VDD: 1.8675 % (at most 3), 11.8 mV at clkbuf_leaf_4_clk_macro_west_middle_net (42.552, 142.29)
          pass drop/VSS: 2.2351 % (at most 3), 14.1 mV at clkbuf_leaf_4_clk_macro_east_middle_net (187.758, 141.48)
          fail pending/*: nothing fails under the pending row cbr_slice:ir: remove the row
  PASS  drc          3 of 3 items passed, 2883 s
          note: the deck ran on 138 of the die's 690 windows; --seed draws others
          note: 103639 markers lie in 18 rules that stock blocks break too, and are not judged

Both drops pass. The ir check fails only on the open item ``cbr_slice:ir``
in ``signoff/pending``, which must now be removed. The worst points moved
from the register files to clock buffers in the channels of the line
buffers, whose rows lose rail stacks beside the macro edges. The worst macro
is a fakeram, at 7.3 mV on VDD and 6.3 mV on VSS. Sixteen of the default
windows cross a register file, so the added stacks were inside the deck's
sample. Among the unjudged rules, V4.M5.AUX.2, V5.M6.AUX.2 and V6.M7.AUX.2
ask each cut to be exactly as wide as the metal above it, which the
generator's stacks break as well. The two V1.S.4 markers, a rule that r13 did
not show, lie among the cells at the south edge.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r12 (55a450a, landed build)
     - r14 (a9918ab)
   * - static drop, VDD and VSS
     - 3.67%, 3.64%
     - 1.87%, 2.24%
   * - sign-off drc
     - pass
     - pass
   * - router violations, unrouted nets
     - 0, 0
     - 0, 0
   * - worst setup and hold slack, final report
     - +48.1, +7.0 ps
     - +29.5, +7.1 ps
   * - design area
     - 42,382 um2
     - 42,356 um2
   * - layer rules, GDS rules
     - pass, pass
     - pass, pass

Setup at the final report fell by 18.6 ps, and hold is unchanged. A rebuild
of commit 55a450a from the floorplan on four threads gave exactly the landed
figures (+48.1 and +7.0 ps), so the flow repeats and the loss follows the
grid. Any change to the grid database moves global placement, and the new
worst path runs from the input ``b_rx_flit[39]`` to ``u_b_rx.in_folds[4]``
near the east edge, clear of the macros. Three grids were routed:

.. list-table::
   :header-rows: 1

   * - grid
     - setup, final report
     - hold, final report
   * - landings of r12
     - +48.1 ps
     - +7.0 ps
   * - six V5 cuts only
     - +40.9 ps
     - +8.7 ps
   * - six V5 cuts, stacks every 2 um on every macro
     - +30.2 ps
     - +6.7 ps
   * - six V5 cuts, two more stacks a stripe on the register files (kept)
     - +29.5 ps
     - +7.1 ps

The spread is larger than the pads over the macros can explain, since the
first two grids have the same pads. The grid with six V5 cuts only
(``landing_cells`` empty) also went through the sign-off's ir check, on its
own routed layout::

  pass drop/VDD: 2.24 % (at most 3), 14.1 mV at clkbuf_leaf_6_clk_macro_west_middle_net (42.552, 176.31)
  pass drop/VSS: 1.9789 % (at most 3), 12.5 mV at clkbuf_leaf_5_clk_macro_east_middle_net (187.758, 142.02)

Its drop is set by the same channel cells, so the register files' extra
stacks do not change the sign-off figure. That grid loses less setup, but
its drc and the rest of the sign-off were not run, and the flow still builds
the grid with the extra stacks.

Not run on this layout: the rest of the sign-off (timing, electrical, power
at its own check, lvs), ``make measure`` apart from its layer and GDS rules,
the views, and the ECO stage. The figures of the flow come from a rebuild
from the floorplan on four threads.
