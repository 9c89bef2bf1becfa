Integration notes
=================

The scanout assembler is one flat hard block of the display base die, one
instance per display pipe. These notes list what the display-die top must do
around it. The ports and protocols are given in the scanout assembler
interface specification.

Clocks and resets
-----------------

``core_clk`` (1.35 GHz) and ``pix_clk`` (594 MHz) are asynchronous and enter
on the south edge. In scan shift both come from the tester at 100 MHz.

``core_rst_n`` and ``pix_rst_n`` may be asserted asynchronously. Each is
released inside the block through a two-flop synchronizer, so the top needs no
synchronizer of its own. ``core_rst_n`` is also the link reset of the four die
adapters: the block's request and tile channels carry no state across a core
reset, and the adapters must hold their side of the link until they have taken
the block's resync message. An adapter may leave reset later than the block.
It then takes the resync message when it is ready, since the message waits at
the port, but only once every beat it sent before the reset has reached the
port, and it sends no beat while the message is offered. The block sends no
credit pulses after reset, so nothing is lost.

Keep-out
--------

The block reserves a 20 x 20 um keep-out for the chip safety system's thermal
and process monitor, centered 60% of the block width in from the west edge, at
mid-height. It holds no cells and no wires on M1 to M7. The block's power mesh
on M8 and M9 passes over it. The top places the monitor there, and the
block's abstract shows the keep-out as an obstruction on M1 to M7 only.

Power
-----

The block's supply rails (``VDD``, ``VSS``) end in a mesh on M8 and M9. The
parent feeds the block from a bump array with 16-um pads, one pad for each
rail every 50 um. The static drop of the block itself is signed off with feed
points on the M9 straps under those pads, so the top must place its bumps on
that grid (its origin is given with the block's views). Because the drops of
the levels add, the top's own drop and the block's must share the 3% budget.

Pin plan
--------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Order
   * - west, north part (beside the north cell strip)
     - die ports 0 and 1, 648 pins on M4 and M6
     - die 0 northmost
   * - west, south part (beside the south cell strip)
     - die ports 2 and 3, 648 pins on M4 and M6
     - die 3 southmost
   * - east, south part
     - ``disp_*``, 65 pins
     -
   * - south
     - clocks, resets, ``scan_en``, ``scan_in``, ``scan_out``, 37 pins
     -

No pin stands beside the line-buffer macro row on the west edge. The die
adapters should sit west of the block, in die order, so their wires run
straight into the pins. The far adapters are budgeted 370 ps of each core
cycle on both sides, and the display pipe 675 ps of each pixel cycle.

Scan
----

Scan shift uses ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]``. Each
chain stays within one clock domain. There is no capture mode of the block's
own. The chain lengths and their domains are listed in the block's run record.

Views
-----

``make views`` writes the block's hand-off views to ``build/views`` from the
final database:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``scanout_assembler.gds``
     - the merged layout; the SRAMs stay black boxes to be filled from their
       own GDS at the top
   * - ``scanout_assembler.lef``
     - the abstract: outline, pins, and obstructions on every routing layer
   * - ``scanout_assembler_slow.lib``, ``scanout_assembler_fast.lib``
     - timing views at SS and at FF, each written in a session with only its
       own corner loaded, with the parasitics of the routed block
   * - ``scanout_assembler.v``
     - the final netlist, without fill and tap cells
   * - ``scanout_assembler.spef``
     - the extracted parasitics
   * - ``constraints/``
     - ``func.sdc``, ``shift.sdc`` and the grade set-up (``grade.tcl``, the
       derates and transition limits), ``drivers.tcl`` and ``crossings.tcl``

The timing views are written from the ``func`` constraints without the
boundary driving cells, since a driving cell would be counted into every arc
and the top would read hold on the block's inputs too optimistic. The top
sources ``grade.tcl`` for the same derates. The SRAM views are typical only,
so every path through an SRAM is an estimate, with 10% more spread in the
grade set-up.
