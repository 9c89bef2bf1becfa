First routed run and sign-off
=============================

The RTL of commit ``7ce8cb4`` (a reset register per unit, the six review
fixes) went through the whole flow of ``f711c97`` on 8 threads: synthesis to
GDS in 14 minutes, of which detailed routing took 4 min 25 s and ended with
no violations. The sign-off run on it took 41 minutes.

.. list-table:: Slow corner, ``func`` mode
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Pins over 75 ps
   * - placement (ideal clocks)
     - -76.0
     - -2.66
     -
     -
   * - clock tree and repair
     - -39.9
     -
     -
     -
   * - global route and repair
     - -39.8
     - -12.27
     - 703
     - 1,142
   * - final report
     - -38.6
     - -2.05
     - 332
     - 1,090
   * - sign-off ``slack``
     - -28.9
     - -1.58
     - 286
     - 1,101 (``electrical``)

Hold met everywhere; sign-off's worst hold slack was +4.7 ps. The clock tree
came out at 301 to 307 ps of latency with 6.8 ps of skew on ``core_clk``.
Global routing ended with 487 tracks over the adjusted capacity on 481
edges, all with free tracks, and detailed routing cleared them.

Failing paths
-------------

The worst path of each failing register group at global route, with the
distance between its ends:

.. code-block:: text

    slack  group                                            from                               um
    -41.5  u_fence_ctrl.fences_in                           u_fence_ctrl.fences                 17
    -41.2  g_lane[1].u_lane.stage                           u_tile_dispatch.bound_port          64
    -33.5  u_fence_ctrl.older_fences                        u_pixel_fifo.u_write_peer_reset    336
    -32.5  u_config_regs.check_product_low_3                u_config_regs.check_margin_2        15
    -29.0  u_tile_dispatch.protocol_error                   u_tile_dispatch.width_sum            6
    -20.6  g_port[3].u_die_port.req_data                    die3_req_ready                      76
    -19.2  u_request_gen.die_region                         u_request_gen.region_column        149
    -18.1  u_tile_dispatch.head_data                        g_port[2].u_die_port.prefetch_head 253

The pixel reset's path into fence control carried about 8 ns of the TNS. The
fence count was a 64-input sum written as a chain, mapped to a ripple of full
adders. The RTL changes of commits ``1acc746`` to ``6186e11`` register the
pixel reset inside fence control, count fences by a tree, keep each lane's
bound port one-hot, register the tile length check and the die port's head
beat, and pipeline the TIMING check product and the grid compares.

Sign-off
--------

18 checks passed. Seven (``rtl``, ``structure``, ``crossings``, ``equiv``,
``power``, ``ir``, ``gatesim``) could not read the final netlist: the macro
clock leaf buffers and their nets had the same names
(``clock_mouth_g_band_0__g_line_0__u_even_u_sram``), which Verilog readers
refuse, and ``parasitics`` missed the same 20 nets. The nets now carry a
``_net`` suffix. ``slack`` and ``electrical`` failed with the figures above;
the transition misses are the nets across the macro row (see Repeaters across
the macro row). ``record`` failed because the run was not recorded.
