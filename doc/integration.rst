Bangka-CBR integration notes
============================

The chip carries four slices of ``cbr_slice``, one for each board-to-board
link. Each is a hardened block with its own clock tree, power grid and scan
chains. Port behaviour is given in the Bangka-CBR interface, and the
derivations behind the figures below in the Bangka-CBR specification.

Outline
-------

The die is about 218.16 x 282.96 um around a core of 213.84 x 278.64 um,
taller than wide, at 62% utilization. The figures rest on the estimated cell
area and are fixed when the outline is frozen. The block uses M1 to M7 for signals and M8 and M9 for its grid, so no
chip signal may cross it. A notch of 30 x 25 um at the middle of the north
edge is kept free of cells and signal wires for the chip's PLL. Only the
block's M8 and M9 straps pass over the notch.

Clocks
------

``clk`` (1.25 GHz) enters on the north edge beside the notch, and the
block's trunk starts at that pin. The block's constraints allow 24 ps of
setup and 8 ps of hold uncertainty, which must cover all jitter of the clock
at the pin. ``clk_csr`` (100 MHz) is asynchronous to ``clk`` and enters on
the south edge. In scan shift both clocks run at 10 ns.

Ports and budgets
-----------------

The budget is the part of each cycle that the chip may use outside the
block, from the partner's clock to the block's pin or from the block's pin
to the partner's capture. Hold assumes no delay outside the block. The
block's timing assumes that each input of ports A and B and of the register
port is driven by a BUFx4, and that each such output drives 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 12 42

   * - interface
     - edge
     - layers
     - budget
     - notes
   * - port A (``a_*``)
     - west
     - M4, M6
     - 280 ps
     - A's flit layer abuts the block
   * - port B (``b_*``)
     - east
     - M4, M6
     - 440 ps
     - B's flit layer is across the die, so it must register every signal
       at its own pins as the block does
   * - register port (``csr_*``)
     - south
     - M5, M7
     - 4 ns
     - on ``clk_csr``
   * - test (``scan_*``, ``test_mode``)
     - south
     - M5, M7
     - none
     - held at 0 in functional operation
   * - ``rst_n``, ``rst_csr_n``, ``clk_csr``
     - south
     - M5, M7
     - none
     - resets asserted asynchronously, ``clk_csr`` asynchronous to ``clk``
   * - ``clk``
     - north
     - M7
     - none
     - 2 um east of the notch

Flit pins lie in bit order along the central part of the west and east
edges, with receive and transmit interleaved by byte, so the partner's pins
should follow the same order.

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

The block's supply pins are its M9 straps, VDD and VSS, each 1.2 um wide at
5.44 um for each net, and the chip's grid must land on them. The block's
static IR budget is 3% of 0.63 V (18.9 mV) on each net at SS, counted from
those pins. The drop in the chip's grid up to the pins, including the drop
along a strap between the chip's feed points, belongs to the chip's share.
At the estimated current a strap fed at points F um apart drops about
0.87 uV x F^2 between them (2.2 mV at 50 um, 8.7 mV at 100 um).

.. list-table:: Power at SS used for the IR budget
   :header-rows: 1

   * - consumer
     - figure
   * - fakeram_256x64
     - 3 mW each, 96 mW for 32
   * - fakeregfile_128x64
     - 2 mW each, 16 mW for 8
   * - cells
     - 50 mW, an estimate until the sign-off power figure of the sustained
       workload
   * - total
     - about 162 mW, 257 mA on each net

Hand-off views
--------------

``make views`` builds every view from a clean checkout into build/views, and
``make signoff`` builds them too.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - view
     - content
   * - GDS
     - final layout, merged with the cells and macros
   * - LEF
     - abstract with outline and pins, and every layer that the layout uses
       blocked over the whole die
   * - Liberty
     - timing of the block at SS and at FF, one file for each corner, each
       written in a session with only that corner loaded, mode ``func``,
       with the routed parasitics; the inputs carry no board driver, so
       the integrating design's own drivers apply
   * - netlist
     - routed Verilog netlist with the scan chains
   * - SPEF
     - parasitics of the routed block, one file read at both corners
   * - SDC
     - constraints of modes ``func`` and ``shift``
   * - clock report
     - arrival at every macro clock pin beside its launch and capture
       flip-flops

The macros' timing views are typical only and are used unchanged at SS and
FF, so every figure of the block's Liberty that passes through a macro is an
estimate.
