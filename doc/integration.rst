Bangka-CBR integration notes
============================

The chip carries four slices of ``cbr_slice``, one for each board-to-board
link. Each is a hardened block with its own clock tree, power grid and scan
chains. Port behaviour is given in the Bangka-CBR interface, and the
derivations behind the figures below in the Bangka-CBR specification. The
figures of this document come from the routed layout of release 1.4
(commit d5662d3), with 32 tracker entries, unless a figure names
another record. Release 1.4 is a new layout from the source at the outline
frozen with release 1.0, whose pins, notch and macro places it keeps.

Outline and layers
------------------

The die is 226.80 x 293.76 um, taller than wide, around a core of
222.48 x 289.44 um that is inset by 2.16 um on every side. The outline was
derived from the synthesized area at 62% starting utilization and an aspect
of 1.3 when the RTL was frozen, and later releases keep it. Utilization is
73% (46,786 um2 of cells and macros in the final report). Signals are
routed on M2 to M7. The grid uses the M1 and M2 rails, M8 straps over the
macros and M9 straps over the whole die. The abstract blocks M1 to M9 over
the die except for the notch below M8, so no chip signal can cross the
block.

PLL notch
~~~~~~~~~

The notch is 30 x 25 um at the middle of the north edge, from x = 98.40 to
128.40 um and from y = 268.76 um to the top edge, in the block's
coordinates. It holds no cell, no signal wire and no via below V8, the
router keeps every signal wire at least 0.1 um clear of it, and only
the block's M9 straps cross it (the M8 straps lie over the macros only). The
abstract leaves M1 to M7 and the device layers open inside the notch and
blocks M8 and M9 there. The chip's PLL can therefore be placed in the notch
and wired to from the north on M1 to M7, and it must keep M8 and M9 free.

Clocks
------

``clk`` (1.25 GHz) enters on M7 at x = 130.38 um on the north edge, 2 um east
of the notch, where the block's trunk starts. The block's constraints allow
24 ps of setup and 8 ps of hold uncertainty, which must cover all jitter of
the clock at the pin. The tree drives 591 clock gates (the 376 of the netlist and
215 clones of the larger or wider ones) and 67 ungated leaf clusters through
branch buffers. The insertion delay from the pin to the flip-flops is 344.0 ps
at SS with 40.3 ps of skew (own measurement of the routed layout), within
the block's budgets of 380 ps and 60 ps (see the Bangka-CBR specification,
Distribution). The timing models
include it, so the chip's tree ends at the ``clk`` pin. ``clk_csr``
(100 MHz) is asynchronous to ``clk`` and enters on the south edge. In scan
shift both clocks run at 10 ns.

Macro clock report
~~~~~~~~~~~~~~~~~~

The macros are clocked earlier than the flip-flops around them, which
removes hold buffers from their inputs. ``make clock-report`` times the
routed layout with its parasitics, one corner at a time, and lists every
macro clock pin with its early arrival beside the arrivals at the flip-flops
that launch the macro's address, data and enables and at those that capture
its read data. It also gives the offset (the mean arrival at those
flip-flops less that at the macro pin) and the worst setup and hold slack
into the macro's pins and out of its read data. A register file's write
clock (``wclk``) serves its ``w*`` pins and its read clock (``rclk``) its
``r*`` pins. The tied write masks (512 pins) have no path and are left out.
The reports are ``build/flow/clock_report_slow.txt`` and
``build/flow/clock_report_fast.txt``.

The figures below come from the reports of the final layout of release 1.4
(commit d5662d3), which ``make signoff`` writes. The macros have a typical
view only, used unchanged at SS and FF, so every slack into or out of a
macro is an estimate. The excerpt is from the SS report, times in ps::

    macro                                            pin   arrival  launch_min    mean     max  capture_min    mean     max   offset  setup_in hold_in setup_out hold_out
    u_dir.g_bank[0].u_bank.g_way[0].u_sram.u_macro   clk     201.7    278.8   283.1   291.4    281.4   288.3   293.4     83.4      37.3   133.6     172.8     51.4
    u_line_ab.g_macro[0].u_rf.u_macro                wclk    224.1    277.6   283.6   302.5        -       -       -     59.5      70.0   131.1         -        -
    u_line_ab.g_macro[0].u_rf.u_macro                rclk    224.6    278.9   289.8   300.0    283.7   292.3   296.7     66.1      59.9   107.3     349.2     88.5

.. list-table:: Macro clock pins by group (ps; slacks are estimates)
   :header-rows: 1

   * - group
     - pins
     - arrival at SS
     - offset at SS
     - worst setup at SS
     - arrival at FF
     - offset at FF
     - worst hold at FF
   * - banks 0 and 1 (NW)
     - 8
     - 200.9 to 201.7
     - 80.4 to 84.9
     - 28.0
     - 132.9 to 134.2
     - 43.2 to 45.2
     - 35.3
   * - banks 2 and 3 (NE)
     - 8
     - 223.4 to 224.6
     - 65.8 to 70.1
     - 23.5
     - 145.2 to 148.0
     - 36.7 to 38.6
     - 46.1
   * - banks 4 and 5 (SW)
     - 8
     - 214.6 to 216.7
     - 71.3 to 74.7
     - 13.6
     - 137.9 to 141.4
     - 38.8 to 41.8
     - 35.5
   * - banks 6 and 7 (SE)
     - 8
     - 204.9 to 220.7
     - 69.4 to 86.4
     - 33.1
     - 134.5 to 146.3
     - 35.2 to 47.2
     - 40.0
   * - line buffer A to B (east)
     - 8
     - 223.9 to 238.8
     - 45.6 to 66.2
     - 59.9
     - 141.9 to 153.3
     - 23.7 to 37.7
     - 27.1
   * - line buffer B to A (west)
     - 8
     - 219.3 to 232.7
     - 60.4 to 74.6
     - 45.3
     - 138.0 to 146.5
     - 35.4 to 44.9
     - 27.4

The least hold slack of any macro path is 27.1 ps at FF, at the A-to-B line
buffer, and the least setup slack is 13.6 ps at SS, into way 2 of bank 5.

Ports and budgets
-----------------

The budget is the part of each cycle that the chip may use outside the
block, from the partner's clock to the block's pin or from the block's pin
to the partner's capture. Hold assumes no delay outside the block. The
block's timing assumes that each input of ports A and B and of the register
port is driven by a BUFx4, and that each such output drives 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 22 10 12 20

   * - interface
     - edge
     - pins
     - span along the edge
     - layers
     - budget
     - notes
   * - port A (``a_*``)
     - west
     - 538
     - y = 88.0 to 204.6 um
     - M4, M6
     - 280 ps
     - A's flit layer abuts the block
   * - port B (``b_*``)
     - east
     - 538
     - y = 88.0 to 204.6 um
     - M4, M6
     - 440 ps
     - B's flit layer is across the die, so it must register every signal
       at its own pins as the block does
   * - register port (``csr_*``)
     - south
     - 79
     - x = 89.0 to 123.3 um
     - M5, M7
     - 4 ns
     - on ``clk_csr``
   * - test (``scan_*``, ``test_mode``)
     - south
     - 34
     - x = 124.2 to 138.7 um
     - M5, M7
     - none
     - held at 0 in functional operation
   * - ``rst_n``, ``rst_csr_n``, ``clk_csr``
     - south
     - 3
     - x = 123.7, 88.5 and 88.1 um
     - M5, M7
     - none
     - resets asserted asynchronously, ``clk_csr`` asynchronous to ``clk``
   * - ``clk``
     - north
     - 1
     - x = 130.38 um
     - M7
     - none
     - 2 um east of the notch
   * - ``VDD``, ``VSS``
     - top
     - 41 straps each
     - the whole height
     - M9
     - none
     - see Power

Flit pins lie in bit order along the central part of the west and east
edges, with receive and transmit interleaved by byte, so the partner's pins
should follow the same order. The timing models are written without the
BUFx4 driver, because the chip's own drivers apply. Without it the worst
hold slack of the block, inputs included, is +13.2 ps at SS and +5.4 ps at
FF (the timing runs that write the views) against the zero minimum delay of the constraints. The chip's path to the
inputs therefore needs no added delay, but the margin is small.

Partners
--------

A's home and B's agents must keep the Bangka-CBR interface, Rules for the
partners, and the credit rules of the Bangka-CBR interface, Flits and
credits. The following matter most at the chip level.

* Credits start at zero. The slice returns its first credits about 270
  ``clk`` cycles after ``rst_n`` rises, and a partner must never send on a
  VC without a credit.
* Both partners accept every RSP and DAT flit without waiting, because the
  slice drains its line buffers and replies into them.
* A's home answers WbGo for a line while it snoops that line.
* A partner may hold at most 63 credits of any VC of the slice's transmit
  side.
* The slice returns a DAT credit three cycles after the flit was on its
  pins. With 8 DAT credits a partner can keep one flit a cycle flowing only
  if its own part of the loop, from the credit on its pins to the next flit
  on the slice's pins, is at most 5 cycles.

Resets
------

Both clocks must run while either reset is asserted, and each reset must last
at least 4 ``clk_csr`` cycles (40 ns). Either reset can be asserted alone and
in any order. ``rst_csr_n`` alone leaves traffic and the core registers
untouched.

A core reset loses every transaction and the directory, so every line that
B holds is lost. B's agents must be reset or flushed with it. A flush that
keeps B's dirty data follows these steps:

1. Stop new requests in B's agents, and let them write back every owned
   line through the slice and drop their shared lines.
2. Write ``CTRL.enable`` to 0 and wait until ``OCCUPANCY`` reads 0.
3. Assert ``rst_n``, with B's agents reset or left empty.
4. Wait for ``STATUS.init_done`` or for the first credits.

Test
----

There are 16 scan chains, 15 on ``clk`` and one on ``clk_csr``, between
``scan_in[15:0]`` and ``scan_out[15:0]``. Shift runs with ``scan_en`` and
``test_mode`` at 1 and both clocks at 10 ns. The scan flip-flops have only an
inverting output, so a chain inverts its data at each stage. ``test_mode``
connects the reset pins straight to the flip-flops. The macros are not
covered by scan.

Power
-----

The block's supply pins are its M9 straps, 1.2 um wide at 5.44 um for each
net, running from y = 2.15 to 291.61 um: 41 of VDD and 41 of VSS. The chip's
grid must land on them. The block's static IR budget is 3% of 0.63 V
(18.9 mV) on each net at SS. The sign-off analysis feeds every strap along
its whole length, so the budget is counted from the straps, and the drop in
the chip's grid up to them belongs to the chip's share. That includes the
drop along a strap between the chip's feed points. At the 500 mA on each net
of record r12 (an estimate, since most of it is the macros'), a strap carries
about 12.2 mA, or 42 uA for each um of its length at the mean density. With
M9 at 0.36 ohm per square it then drops about 1.6 uV x F^2 midway between
feed points F um apart (4.0 mV at 50 um, 16 mV at 100 um).

Each M4 stripe of a macro lands on the M8 straps through stacks with six V5
cuts, and each landed stripe of a register file has two more stacks beside
the first (record r14). The sign-off ir check of release 1.4's layout
(record r33, commit d5662d3) gave a static drop of 1.94% on VDD and 2.21% on
VSS, each at a leaf buffer of the east macro clock branch, against 3%. These are estimates, because the macros'
share of the current comes from their typical views. Rows at the end of a rail that keeps no
supply stack, below a macro that reaches the core's edge, are kept free of
cells, since a clock buffer and four clock gates there had drawn 5.1% on
VSS in record r28.

The block's power comes from the sign-off power check, which takes its
activity from the testbench's workload run. The whole sign-off of release
1.4's layout (record r33, commit d5662d3) gave 326.9 mW at SS, most of it
the macros' (estimate, typical views).

.. list-table:: Power at SS, workload run (record r33)
   :header-rows: 1

   * - consumer
     - mW
   * - 32 fakeram_256x64 and 8 fakeregfile_128x64 (estimate, typical views)
     - 278.7
   * - clock network
     - 17.2
   * - flip-flops
     - 16.3
   * - logic
     - 14.7
   * - total, about 519 mA on each net
     - 326.9

Hand-off views
--------------

``make views`` builds every view from the routed database into
``build/views``, and ``make signoff`` builds them too. Each view is then
read back once, by the reader named below, and compared with the facts
that the layout tool reads out of the copied database (die, notch, every
port with its direction and pin shapes, and the macro count).
``make views-faults`` runs each read-back check on a faulty copy of its view
and passes only when every check fails there.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - view
     - content
     - read back by, and compared
   * - ``cbr_slice.odb``
     - the routed database
     - the layout tool, which writes the facts for the other checks
   * - ``cbr_slice.gds``
     - final layout, merged with the cells; the memories are outlines only
       and are merged at the chip
     - KLayout: outline equals the die, a pin shape and label for every
       port, nothing below M8 in the notch, memories as outlines
   * - ``cbr_slice.lef``
     - abstract with outline, pins, every layer blocked over the die and
       the notch open below M8
     - OpenROAD's LEF reader: size, pin names, directions and shapes,
       obstructions
   * - ``cbr_slice_slow.lib``, ``cbr_slice_fast.lib``
     - timing of the block at SS and at FF, each written in a session with
       only that corner loaded, mode ``func``, with the routed parasitics
       and without the board driver; the area is that of the die
     - OpenROAD's timer: pin names and directions, area, timing arcs
       present
   * - ``cbr_slice.v``
     - routed Verilog netlist with the scan chains
     - OpenROAD's timer: ports, directions and macro count
   * - ``cbr_slice.spef``
     - parasitics of the routed block, one file for both corners
     - OpenROAD's timer: every driver with a load is annotated
   * - ``cbr_slice_func.sdc``, ``cbr_slice_shift.sdc``
     - each mode's constraints as OpenROAD's timer resolved them at SS
       from the netlist and parasitics, with the reference pin of every
       port delay named, so they load without the project's helper
     - a fresh timer session on the netlist: clocks, port delays,
       exceptions, derates, drivers and loads equal those written

The timing models pass through the macros' typical views, so every arc
through a macro is an estimate. The functional and shift constraints each
contain 3,592 commands, and both read back unchanged. The port delays on
``clk`` refer to the clock pin of ``u_tracker.g_entry[25].queue_mark[3]``
in mode ``func`` and of ``u_tracker.u_a_snp_queue.storage[3][60]`` in mode
``shift``, the registers that the constraints chose near the mean clock
arrival at SS, and those on ``clk_csr`` to that of
``u_csr.front_state[1]``.

Not checked
-----------

* The timing models were not compared with flat timing of the block in a
  chip, because no chip netlist exists yet. The models carry no power.
* Sign-off chooses the reference register of the port delays at each
  corner. Its choice at FF was not compared with the register of the
  written constraints, which was chosen at SS.
* The parasitics come from one extraction with the kit's rules, used at
  both corners.
* The abstract has no antenna data, because the kit has no antenna rules.
* DRC and LVS of the GDS merged with the memories' layouts were not run,
  because the memories have outlines only.
* Hold at FF passes by +9.4 ps and setup at SS by +4.3 ps in the sign-off
  timing of the release's layout (record r33), so a chip tree that adds
  skew at the ``clk`` pin beyond the constraints' uncertainty takes it from
  those margins.
