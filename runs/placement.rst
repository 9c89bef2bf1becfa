Placement run
=============

This run took the netlist of ``make synth`` at ``LANES`` = 2 (RTL of commit
``c041913``, 78,226 cells, 15,727 registers, inputs hash ``5bf837af``)
through ``make floorplan`` and ``make place`` on 4 threads, with the flow in
``flow/``. ``runs/placement.png`` shows the placed cells coloured by unit,
the placement regions (white outlines), the keep-out (red) and the gap round
it. Timing is at the slow corner in functional mode, with scan flops, the
grade derates (OCV and aging), uncertainty and ideal clocks, on placement
parasitics. The same netlist through the previous flow (as committed in
``c041913``) gives the "before" column of the last table.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 419.1 x 279.2 um; north strip 64.6 um, south strip 48.0 um
   * - Gap between the macro groups
     - 26.0 um, 3.0 um on each side of the keep-out, 1.0 um (18 sites) of rows
   * - Utilization at the floorplan (cells, taps, macros)
     - 62.8%
   * - Placed cells
     - 130,161: 76,375 synthesized, 47,410 from repair, 6,376 taps and end caps
   * - Utilization after placement
     - 66%
   * - SLVT, LVT, RVT share of cells
     - 12.3%, 16.7%, 71.0%
   * - Scan flops, chains, chain length
     - 15,697, 16, 1,041 or 1,042 (core clock, chains 0 to 14), 76 (pixel clock, chain 15)
   * - WNS, TNS
     - +3.3 ps, 0
   * - Pins over the 75 ps transition limit
     - 1,525 (median 211 ps, worst 382 ps)
   * - Global route after placement
     - 490 overflowing edges, worst gcell 113%, 0.8% of the die over 100%
   * - Run time, floorplan and placement steps
     - 9 s and 103 s on 4 threads

.. code-block:: text

   Register to register
   g_lane[0].u_lane.stage[57]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  687.57  684.29    3.28 (MET)
   Die and display inputs
   g_port[2].u_die_port.req_data[29]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  676.99  653.24   23.75 (MET)
   Die and display outputs
   die3_req_data[29] (output)            348.70  271.14   77.56 (MET)

   Total         11952389       2306197           19.29%             4 /  2 / 490
   Tightest area (127.7, 217.7) (130.0, 220.0) um: 113% of what detailed routing can fill

The ten worst path groups (``reports/3_place_paths.tsv``; logic depth is
gates and buffers):

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Ends
     - Depth
     - Distance (um)
   * - 3.3
     - ``u_tile_dispatch.bound_port``
     - ``g_lane[0].u_lane.stage``
     - 192
     - 11 + 7
     - 136
   * - 3.3
     - ``g_lane[1].u_lane.stage``
     - ``g_lane[1].u_lane.store``
     - 422
     - 18 + 3
     - 27
   * - 6.5
     - ``u_tile_dispatch.bound_port``
     - ``g_lane[1].u_lane.stage``
     - 192
     - 9 + 9
     - 67
   * - 12.0
     - ``g_lane[0].u_lane.stage``
     - ``g_lane[0].u_lane.store``
     - 389
     - 17 + 6
     - 51
   * - 13.8
     - ``u_tile_dispatch.bound_port``
     - ``g_lane[1].u_lane.u_unpack.next_bytes``
     - 4
     - 9 + 17
     - 64
   * - 17.0
     - ``u_pixel_fifo.u_write_peer_reset.rst_n_out``
     - ``u_fence_ctrl.older_ports``
     - 128
     - 16 + 9
     - 239
   * - 18.9
     - ``u_config_regs.check_margin_2``
     - ``u_config_regs.check_product_low_3``
     - 10
     - 13 + 5
     - 27
   * - 19.9
     - ``u_config_regs.grid_bands``
     - ``u_request_gen.die_region``
     - 6
     - 8 + 7
     - 62
   * - 21.7
     - ``u_tile_dispatch.width_sum``
     - ``u_tile_dispatch.protocol_error``
     - 4
     - 11 + 7
     - 12
   * - 23.8
     - ``die2_req_ready``
     - ``g_port[2].u_die_port.req_data``
     - 51
     - 5 + 6
     - 52

All of them meet, but by less than the clock tree and routing will take. The
lane's ``stage`` to ``store`` paths (17 and 18 gates within 51 um) and the
configuration check's product (13 to 16 gates within 39 um) are logic, not
distance, and need a shorter stage in the RTL. So do the fan-out of
``u_tile_dispatch.bound_port`` into both lanes (9 to 11 gates and up to 17
buffers) and the FIFO's peer reset into 16 gates of fence control.

Causes and fixes
----------------

The placer starts every cell at the core's centre, inside the macro row, and
spreads whole units to either side. On this netlist the old flow put lane 1
(14,241 of its 15,068 cells) and 3,605 of the dispatch's cells in the south
strip, and a third of die ports 2 and 3 in the north. ``flow/floorplan.py``
now writes exclusive regions that cover both strips: north (lanes, dispatch,
request generator, fence control, crossbar, configuration registers, die
ports 0 and 1, scanout's read address registers), south (die ports 2 and 3,
scanout, the pixel FIFO's words and write side) and a pixel region in the
south-east corner (display side, the FIFO's read side), below an 8 um band
left to the capture registers at the east unit's mouth. Cells of no unit join
the region of the cells they share nets with. The two synchronizers into the
core clock that feed fence control (vertical blank, the FIFO's write-side
peer reset) are placed north; from the pixel region their paths ran 300 to
500 um. Port buffers are off (``DONT_BUFFER_PORTS``), since they would join
no region.

Buffers that repair adds join no group, or the group of the cell they are
buffered from while they stand across the macro row, and the legalizer then
moved them up to 483 um (no group) and 250 um (wrong group), with the
wire length up by a third. ``flow/region_members.tcl`` puts every cell
outside its region into the nearest one after each repair, and
``flow/repair_placed.tcl`` legalizes, repairs slews again, repairs setup,
legalizes and repairs setup once more. Legalizing after setup repair moved
the buffers that stood round the keep-out and over the channels by up to
94 um and took the worst slack from +16.7 to -69.3 ps; the second setup repair
won it back by sizing alone (+0.4 ps).

The macro groups now stop 3 um short of the keep-out on each side (gap 26 um).
With the row halo of 2 um that leaves 1 um of rows beside the keep-out on
each side, room for a BUFx8 but not a BUFx12f.

The scan ports were budgeted against both clocks, so ``scan_in`` and
``scan_out`` carried cross-clock paths (worst -870.6 ps, ``scan_out`` from a
lane's store, and -584 ps from ``scan_in``). They are now budgeted per chain
clock (chains 0 to 14 core clock, 15 pixel clock, 20% of the period) with
``at_mean_arrival`` kept, and ``scan_en`` against both clocks. The stitch stops
if its split of chains by clock differs from ``SCAN_CHAIN_CLOCKS``.

Most of the 52,526 rebuffer cells of the old flow came from the timing-driven
placer: it removes synthesis' buffers and buffers the nets again at an
overflow of 0.3, while the cells are still heaped in the macro row and the
estimates lead wires round the macros (+35% of cell area). The false scan
paths then kept setup repair far from its target. Global placement now goes by
wire length (``GPL_TIMING_DRIVEN = 0``) and keeps synthesis' buffers. What
remains is repair after placement: slew repair inserts about 28,000 buffers
for the 75 ps limit at SS (2,580 nets of 100 to 200 um and 653 over 200 um
after global placement, mostly the die ports' beats, the channel nets and the
buses between the strips), and setup repair then inserts 31,107 and removes
13,452, starting from -865 ps, where strings of 20 to 38 repeaters carry the
core reset from ``u_core_reset_sync`` to the far registers. The repair cells
fell from 58,167 to 47,410, not to the 10,000 to 15,000 of the plan.

.. list-table::
   :header-rows: 1

   * - Change
     - Before
     - After
   * - Regions for the strips
     - lane 1 and 35% of the dispatch south, die ports 2 and 3 split
     - every unit in its strip; one cell of the vertical blank synchronizer south
   * - Gap round the keep-out
     - 20.0 um, no rows beside it
     - 26.0 um, 1.0 um of rows on each side
   * - Scan ports per chain clock
     - WNS -870.6 ps, TNS -345.9 ns, 250 ends within 100 ps
     - WNS +3.3 ps, TNS 0, 122 ends within 100 ps
   * - Placement by wire length, repair after it
     - 52,526 buffers in global placement; repair cells 58,167
     - none in global placement; repair cells 47,410
   * - Placed cells, of them taps
     - 138,388, 6,072
     - 130,161, 6,376
   * - Global route overflow
     - 140 edges, worst 101%
     - 490 edges, worst 113%

What failed or went unchecked
-----------------------------

Fences round the die ports in the west ends of the strips (the first layout of
the regions) let slew repair string 100 repeaters on ``queue_flush`` of fence
control, -4.7 ns, and the run ended at -172 ps. A reset tree rebuilt by place
ahead of repair (clusters of 16, branches of 4) made the reset paths worse
(-2.0 to -2.3 ns after slew repair, against -1.2 ns). Placement densities of
0.55 and 0.60 ended 50 to 190 ps worse than 0.70. Sending repaired cells of a
unit back to the region of their unit cost 80 ps. Setup repair first without
buffering gave 4,483 fewer cells at -35.8 ps.

Results move by tens to hundreds of picoseconds with small changes of the
flow, since setup repair starts from -865 ps; the reset from one flop into
2,650 registers with a synchronous reset is the largest part of that miss. A
reset register per unit in the RTL would shorten it. Placement estimates lead
crossing nets through the gap, where the global router crosses the macro row
on M5 and M7 over the macros.

The placed cell count is above the 82,000 of the specification and the
110,000 that sign-off fits. 1,525 pins stay over the 75 ps transition limit;
a further slew repair on the placed design fixes most of them only at
-525 ps. The congestion is worst at the north-west mouth, east of port 1's
receive buffer. Hold, the clock tree, the reset and ``scan_en`` trees through
the gap, routing, equivalence and sign-off were not run. The rows beside the
keep-out were not tried with clock buffers.
