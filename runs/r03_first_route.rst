r03: first clock tree and route at full size
============================================

The r02 placement (same RTL as r01, layout scripts of commit 32b1526) was
taken through the clock tree, timing repair at both corners, global and
detailed routing, with four threads. It is a trial of the stages on the
real design, not a closure attempt: placement was 364 ps short.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - routed
   * - worst setup slack, SS
     - -275.6 ps
     - -290.8 ps
   * - total negative slack, SS
     - -1,088,518 ps
     - -1,259,993 ps
   * - worst hold slack, FF
     - +0.9 ps
     - -17.1 ps
   * - clock skew, the tree builder's report
     - 90.7 ps
     -
   * - hold buffers inserted
     - 4,424 after global route
     -
   * - router violations
     -
     - 1,509 after 5 rounds
   * - wall time, cts to routed DEF
     - about 9.5 minutes
     -

The router's summary::

  Violations left: 569 Cut Spacing on V8, 207 Metal Spacing on M4, 150 Cut Short on V8,
  118 Lef58SpacingEndOfLine on M4, 86 Short on M4, 78 Lef58EolKeepOut on M4, 72 Min Step on M8,
  32 Cut Spacing on V4.

Global routing left no edge over its real capacity, though 11,836 gcell
edges were over the capacity as reduced by the layer adjustments::

  [INFO GRT-9010] 11836 gcell edges exceed the adjusted capacity by 13358 tracks; all have free tracks.

Of the router's faults, two causes stand out. The V8 cut
faults lie in the grid's M8 to M9 via arrays, whose cut pitch needs to be
set as the closing notes of the sign-off command give it (0.114 um). The M4
faults gather on the pin edges of the line-buffer register files placed R0,
whose channels also hold their tie cells. Both are floorplan and grid fixes
for the next run. Skew at 90.7 ps is over the 60 ps budget because the
gated branches of this netlist are unbalanced (24 clock gates); the tree
script's balancing was developed on a smaller netlist and is checked next.
