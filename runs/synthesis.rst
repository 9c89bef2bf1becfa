Synthesis and the choice of LANES
=================================

The block was synthesized whole at the slow corner (SS, 740.7 ps core clock,
1683.5 ps pixel clock, the grade derates of the functional SDC) with
``make synth-sweep``, at ``LANES`` = 2, 3, 4 and 5, on the RTL of commit
``ad10083``. The sweep decided the value of ``LANES``.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Area with macros (um2)
     - Placed cells, estimate
   * - 2
     - 78,226
     - 15,727
     - 70,769
     - 88,000 to 93,000
   * - 3
     - 95,961
     - 17,702
     - 73,116
     - 106,000 to 111,000
   * - 4
     - 115,239
     - 19,672
     - 75,624
     - 125,000 to 130,000
   * - 5
     - 134,028
     - 21,656
     - 77,977
     - 144,000 to 149,000

The placed estimate adds the 10,000 to 15,000 cells of hold repair, timing
repair and the clock tree that the plan allows for. Two lanes come nearest
the 82,000 placed cells of the specification, so ``LANES`` is 2. A first
sweep on earlier RTL (before the lane's store read was split and the control
units were finished) gave 71,436 cells at two lanes and the same choice.

Cells by unit at LANES = 2 (``scripts/unit_cells.py``):

.. code-block:: text

   unit                  cells   flops    area_um2
   u_lane[0]             16017    1952      2180.7
   u_lane[1]             15873    1952      2177.5
   u_die_port[0..3]       2846    1139      2010.0   (each, with its 64x256 macro)
   u_tile_dispatch       10884    2467      1598.3
   u_request_gen           658     112        93.7
   u_fence_ctrl           8392    1680      1161.9
   u_write_xbar            103      40        17.8
   u_scanout              3441    1037       534.8
   u_pixel_fifo           3163    1025       478.7
   u_display_port          691      68       101.7
   u_config_regs          2903     834       437.1
   line buffers            821       0     53748.0   (16 macros)
   reset synchronizers       6       4         1.6
   top level              3983       0       212.5
   total                 78226   15727     70768.7

The lane came out at about 16,000 cells against the 11,500 of the first
estimate, and the tile dispatcher and fence control at two to three times
theirs. The dispatcher holds a two-beat flop buffer for each port, because the
beats of ports 2 and 3 cross the macro row and must land in a register on the
far side. Fence control sets bits in two 480-bit bitmaps from each lane.

Synthesis's own estimate of the layout meets the clock with 1 ps to spare at
every ``LANES`` value, because the tool trades any spare time for area. The
static report after synthesis has no layout buffering and is not a placed
figure; placement decides.

The threshold mix at LANES = 2 is 81.9% RVT, 14.3% LVT and 3.9% SLVT cells.
