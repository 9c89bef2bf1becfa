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

The core clock's tree reaches the registers 319.7 to 334.4 ps after the pin
(skew 14.7 ps, SS estimate of the tree builder on release 1.5) and the pixel
clock's 58.2 to 58.9 ps. The port budgets
count from the registers' mean clock arrival, so the top balances its die
adapters and the display pipe against that latency; the timing views carry
it in their arcs. Every pin of both trees, buffers and macro clock pins
included, is within the grade's 50 ps at SS, TT and FF on sign-off's
extraction (48.50 ps at worst on release 1.5).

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

Each reset acts on the outputs at once, with no clock edge needed: from the
moment ``core_rst_n`` falls every ``die<p>_req_valid`` and
``die<p>_tile_credit`` is low, and from the moment ``pix_rst_n`` falls
``disp_valid`` is low. A core reset alone leaves the word in the display
output register valid until the display pipe takes it, and no other word
follows until the first word of a frame that starts after the reset.

Keep-out
--------

The block reserves a 20 x 20 um keep-out for the chip safety system's thermal
and process monitor, centered 60% of the block width in from the west edge, at
mid-height (x = 242.892 to 262.892 um, y = 130.950 to 150.950 um). It holds no
cells and no wires on M1 to M7. The block's power mesh
on M8 and M9 passes over it. The top places the monitor there. The
block's abstract does not show the keep-out on its own (see Views).

Power
-----

The block's supply rails (``VDD``, ``VSS``) end in a mesh on M8 and M9. The
parent feeds the block from a bump array with 16-um pads, one pad for each
rail every 50 um. The static drop of the block itself is signed off with feed
points on the M9 straps under those pads, so the top must place its bumps on
that grid (its origin is given with the block's views). Because the drops of
the levels add, the top's own drop and the block's must share the 3% budget.
The block's own static drop, measured by sign-off on the layout of release
1.5, is 2.40% on VDD at the mouth buffer of the odd line buffer 2 of band 1
(x = 297, y = 200 um) and 2.56% on VSS at the mouth buffer of the even one
beside it (x = 294, y = 200 um), both in the rows just above the macro row.
The top has about 0.44% left there. Release 1.3 read 2.28% and 2.38%, before
the mouth buffers grew from BUFx8 to BUFx12f and larger for the clock
transition limit.

Pin plan
--------

All signal pins lie on the block's outline. The figures are those of the
final layout.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Span
   * - west, beside the north cell strip
     - die ports 0 to 3, 324 pins each, die 0 northmost
     - M4 and M6, every second track
     - y = 260.8 to 280.5 um (die 0), 240.8 to 260.8 (die 1), 220.8 to
       240.7 (die 2), 200.7 to 220.7 (die 3)
   * - east, beside the south cell strip
     - ``disp_*``, 65 pins
     - M4 and M6
     - y = 4.9 to 32.0 um
   * - south
     - ``core_clk``, ``core_rst_n``, ``scan_en``
     - M5, M7
     - x = 212.9 to 221.1 um, below the gap round the keep-out
   * - south
     - ``pix_clk``, ``pix_rst_n``
     - M5
     - x = 292.9 and 380.9 um
   * - south
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - M5 and M7
     - x = 182.9 to 322.9 um, within 60 um of the keep-out

No pin stands beside the line-buffer macro row (y = 33.1 to 199.7 um) on the
west or east edge. The die adapters should sit west of the block, in die
order, so their wires run straight into the pins. The far adapters are
budgeted 370 ps of each core cycle on both sides, and the display pipe
675 ps of each pixel cycle.

Nothing of the block's own crosses the line-buffer row except beside the
keep-out. The top routes nothing through the block (its abstract obstructs
M1 to M9 over the whole outline).

Scan
----

Scan shift uses ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]``. Each
chain stays within one clock domain. Chains 0 to 14 hold 1,077 or 1,078
flops of the core clock and chain 15 holds the pixel clock's 74, 16,242 scan
flops in all. The synchronizers, the reset stages and the ten port flags that clear
asynchronously (request valid and tile credit of each die port, ``disp_valid``
and ``disp_first``) are left out of the chains.
SDFH has only an inverted output, so the data are inverted at every stage.
There is no capture mode of the block's own. The shift constraints time the
chains at 100 MHz; in functional mode the chain ports are budgeted against
their chain's clock with a fifth of the period outside. The chains of the
north strip start and end near the gap beside the keep-out, so their ports
reach them by the shortest way across the macro row.
Fourteen of the ``scan_out`` ports are driven by a BUFx12f repeater halfway
between the far crossing buffer in the gap and the pin, put in by the ECO.

Views
-----

``make views`` writes the block's hand-off views to ``build/views`` from the
final database of the layout. Every file is written again from each new
layout, so none of them is edited by hand.

.. list-table::
   :header-rows: 1

   * - File
     - Holds
     - Leaves out
   * - ``scanout_assembler.gds``
     - the merged layout
     - the SRAMs, which stay black boxes to be filled from their own GDS at
       the top
   * - ``scanout_assembler.lef``
     - the outline, the signal pins, the supply pins on M9, and obstructions
       over the whole outline on every layer from M1 to M9
     - the keep-out, which lies under the obstructions like the rest of the
       block
   * - ``scanout_assembler_slow.lib``, ``scanout_assembler_fast.lib``
     - one cell for the block at SS and at FF: setup and hold of each input,
       clock-to-output delays, clock tree delays, pin loads and limits
     - power, the bounds on the reset inputs, and the paths that end inside
       the block
   * - ``scanout_assembler.v``
     - the final netlist
     - fill and tap cells
   * - ``scanout_assembler.spef``
     - the parasitics, extracted as sign-off extracts them
     -
   * - ``constraints/MODE_CORNER.sdc``
     - the stand-alone constraints of ``func`` and ``shift`` at SS, TT and
       FF
     -
   * - ``constraints/grade.tcl``
     - the grade set-up, as the block's own constraints source it
     -

The SRAMs have typical views only, so every path through an SRAM is an
estimate at SS and FF. The grade set-up gives them 10% more spread on both
sides for that reason. They carry no power of their own either, and the
block's power was signed off with a fixed power for each SRAM, which the
specification's limits give. The timing views hold no power at all.

The abstract covers the keep-out with the same obstructions as the rest of
the outline. Before it places the thermal monitor there, the top must open
the keep-out in its copy of the abstract, on M1 to M7, or allow the monitor
to overlap the block.

The parasitics come from the same extractor, rules and via resistances as
sign-off's, and the timing views and the constraints are written from them.
The flow's own final SPEF comes from another extractor and is not handed
over, since it differs from sign-off's by more than the block's setup margin
at SS.

Timing views
~~~~~~~~~~~~

Each timing view is written in a session with only its own corner loaded,
from the ``func`` constraints without the boundary drivers, since a driver on
the clock port would be counted into every arc. Their delay arcs (clock to
output, clock tree) are written without the grade derates, so that the top's
derates apply to them as to any other cell. The setup and hold arcs of the
inputs carry the block's derates already, and the top's cell derates leave
timing checks alone. The top's late cell derate also reaches the block's
wire delays, which the block derates less, so a late output reads a little
pessimistic at the top (0.2 to 1.3% at SS on the reference layout). Clock
uncertainty is the top's own.

The views are timed as sign-off times the block, with each input of a gate
taken on its own. The router's timer would otherwise count two inputs that
carry one signal as switching together. On the release layout that made the
setup arcs of the ready inputs (``die0_req_ready`` to ``die3_req_ready``) up
to 8.3 ps larger at SS and their hold arcs up to 7.6 ps larger. A top that
wants this margin adds it to those pins.

A setup arc has no load index, so each input's setup is written with every
output loaded to its limit in the view (``max_capacitance``). This matters
only where a path from an input runs over an output's net. The request data
registers take their hold value back from the ``dieN_req_data`` port nets,
so the setup of ``dieN_req_ready`` grows with the load on those outputs. On
``die1_req_ready`` at SS it grew by 3.7 ps from no load to the limit. The
arcs therefore hold for any load up to the limit.

The reset inputs are bounded by a maximum delay that ignores clock latency,
and have no hold check. Their setup arcs stand for that bound in a form of
the view's own, and the views check does not compare them with the block's
timing.

Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

``constraints/func_SS.sdc`` and the others are written from the block's own
SDC of each mode, read as sign-off reads it against the routed clock trees.
Each holds the clocks and their uncertainties, the case analysis of its mode,
the grade derates and transition limits, the boundary drivers and loads, every
port delay, every exception with the reason written above it, and propagated
clocks. Nothing in them sources another file or reads the environment.

The block's port budgets count from the mean clock arrival of its registers.
That arrival differs from corner to corner, so each port delay is written as
a number for one corner: the budget with the arrival, at that corner, of the
register clock pin nearest the mean. The file names that pin and its
arrivals in its first lines. The top therefore reads the file of the corner
that it times, one corner a session. With the netlist and the SPEF of the
views, each file is to give sign-off's worst setup and hold slack of its mode
and corner within 1 ps, which ``make views-check`` checks.

The SDC keeps the boundary drivers (``BUFx4_ASAP7_75t_R`` on every input)
and the 4 fF loads that sign-off times the block with. They stand for the
top's drivers and loads when the block is timed alone, and are of no use once
the top times it in place.

Grade set-up
~~~~~~~~~~~~

Each stand-alone SDC holds the values of the grade set-up written out, so it
needs ``grade.tcl`` neither beside it nor before it. ``grade.tcl`` is handed
over as it is, for the top's own constraints. The top sources it in every
one of its modes, after its clocks, with ``FLOW_HOME`` set so that it finds
the kit's libraries. It then applies, in every mode:

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - late cell derate
     - 5% OCV and 6% end-of-life aging
   * - early cell derate, late and early net derates
     - 5% OCV
   * - SRAM cells
     - 10% more on both sides, for their typical-only views
   * - maximum transition on data
     - 75 ps
   * - maximum transition on clock paths
     - 50 ps

The transition limits only tighten the kit: ``grade.tcl`` reads the
``default_max_transition`` of every library in use and keeps the smaller
value, so a library with a tighter limit keeps its own.

Checks
~~~~~~

``make views-check`` checks the views against the layout they came from:
the abstract's pins against the final DEF's edge, layer and order, each arc
of the timing views at SS and FF against the block's own timing from the
views' netlist and SPEF (within 1 ps), and the stand-alone SDC files against
sign-off's worst slacks (within 1 ps). ``make views-check-fault`` shows each
part failing on a view with a known fault. ``make signoff`` writes the views
and runs the check after its sign-off run, against that run's report. The
tool notes say which tool runs each step.

On the release layout the check first failed in two parts. Setup under the
stand-alone SDC came out 4.7 ps below sign-off's at TT and 4.4 ps below at
FF, on a path from a receive buffer's read data through two AO32 cells whose
A2 and A3 pins share one net. The router's timer counted those inputs as
switching together, while sign-off's timer, given the same SDC, netlist and
SPEF, gave sign-off's 90.131 ps at TT. The SS timing view's setup arc of
``die3_req_ready`` (1.43 ps) stood 4 ps above the block's own timing
(-2.53 ps), because the view loads every output to its limit and the check
had timed the block with no load. Now the views and the check take each
input on its own, and the check times input setup at the load limits. The
stand-alone SDC files came out unchanged, and every part passes on the
release layout (run record Release 1.0).
