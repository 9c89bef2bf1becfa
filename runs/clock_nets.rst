Clock-net transitions
=====================

Release 1.3 (``5a73d64``) was signed off, but the grade's limit of 50 ps on
clock nets did not hold above the registers. The SDC gives that limit with
``set_max_transition -clock_path``, and sign-off's ``electrical`` check read
no clock pin against it: on release 1.3 it passed while our own check, timed
on sign-off's own SS extraction, read 45 clock pins over 50 ps. Sign-off's
``clocks`` check reads the registers' clock pins at TT only, where the worst
was 28.5 ps. We wrote that check (``make clock-slew``, ``scripts/clock_slew.tcl``),
which reads the timer's worst slew at every pin of both trees, in both modes
at SS, TT and FF, and fixed the tree. Release 1.4 (``ea97159``) passes it with
4.5 ps in hand.

Cause
-----

The tree builder aims only at the registers' clock pins (38.5 ps on this
block). Above them it had let each of the 32 buffers of the last branch level
drive 18 to 28 leaf buffers, and the mouth buffers of the macros hang on the
same nets (plan, section Clock tree). The worst nets of release 1.3 at SS on
sign-off's extraction:

.. code-block:: text

    slew  pin                                  net driver                       loads  routed  box
    63.4  clock_mouth_g_port_2_.../A           clkbuf_5_8__f_core_clk_north      25    180 um  132 um
    61.9  clock_mouth_g_port_3_.../A           clkbuf_5_9__f_core_clk_north      28    196 um  118 um
    54.8  clock_mouth_g_band_1__g_line_0_.../A clkbuf_5_4__f_core_clk_north      18    169 um   94 um
    52.5  clkbuf_leaf_42_core_clk_north/A      clkbuf_5_1__f_core_clk_north      28    142 um   56 um

These nets were already over the limit when the tree was built. Timed again
on the clock tree stage's database with the placement estimate, the worst
pin read 64.9 ps. Routing then added up to 9.2 ps (43.3 to 52.4 ps at
``clkbuf_leaf_43``), from the detours of the M6 and M7 routes and the via
stacks down to the pins. Over the 351 pins that read above 40 ps routed, the
largest ratio of routed to estimated slew was 1.21.

Tree builder settings
---------------------

Each setting was tried on release 1.3's placement, through the clock tree
stage and its repair. Worst clock pin at the placement estimate:

.. list-table::
   :header-rows: 1

   * - Setting
     - Worst clock pin (ps)
     - Clock buffers
     - Latency, skew (ps)
     - WNS after repair (ps)
   * - as release 1.3
     - 64.9
     - 566
     - 322.0 to 332.7, 10.6
     - -75.1
   * - ``-load_ratio 0.45``
     - 64.9, no change
     - 566
     - 322.0 to 332.7, 10.6
     - -75.1
   * - ``-sink_buffer_max_cap_derate`` 0.5 and 0.3
     - 64.9, no change
     - 566
     - 322.0 to 332.7, 10.6
     - -75.1
   * - ``-distance_between_buffers 60``
     - 56.2
     - 334
     - 350.0 to 360.0, 10.0
     - -65.0
   * - ``-sink_clustering_size 16``
     - 52.2
     - 1,062
     - 306.4 to 326.8, 20.4
     - -98.4
   * - the same with a 30 um cluster diameter
     - 50.9
     - 1,088
     - 299.3 to 308.4, 9.1
     - -83.7
   * - fanout of every tree net at most 16
     - 44.8
     - 1,107
     - 306.5 to 316.7, 10.2
     - -63.3
   * - fanout at most 12
     - 44.5
     - 1,464
     - 309.9 to 321.1, 11.1
     - -65.3

Clustering the sinks alone left the nets above the leaves as long as before.
A fanout bound on every net of the tree shortened those too, and at 16 it
also shortened the latency. At 12 the tree grew by a third with no gain.

Fix
---

The fanout of the tree's nets is held to 16 while the tree is built and
lifted again before any repair of the data nets (``flow/cts_macros.tcl``,
``flow/cts_repair.tcl``). Behind the tree and the mouth buffers,
``flow/cts_slew.tcl`` times every clock net with the placement estimate and
sizes up the driver of each net over 40 ps, one step in the tree's buffer
list a round. The aim is 50 ps less the 9.2 ps of growth, rounded down. On
release 1.4 it sized 20 drivers in three rounds and left one net at 40.5 ps
(``clknet_7_0_0_core_clk``, 82 um to two loads, already a ``BUFx24``)::

    Clock-net slews, round 1: 18 nets over 40.0 ps, worst 44.95 ps on clknet_6_13__f_core_clk_north
    Clock-net slews, round 2: 2 nets over 40.0 ps, worst 41.31 ps on clknet_7_0_0_core_clk
    Clock-net slews, round 3: 1 nets over 40.0 ps, worst 40.50 ps on clknet_7_0_0_core_clk
    Clock-net slews: 20 drivers sized up

The first routed run (R1) read 46.4 ps at worst on sign-off's extraction,
but the router had left three of the new nets into leaf buffers on M2 to M5
(48 to 51 um each), and the non-leaf share on M6 and M7 fell from 97.2% to
95.0%, just at the 95% bound. The router takes the layer rule as a
preference, so ``flow/route_layers.tcl`` now holds every clock net that
drives no register or macro to M6 and M7 (121 nets). The share is then
100.0% (R2, and release 1.4, whose layout is the same figure for figure).

Before and after
----------------

Release 1.3 is the sign-off run on ``5a73d64``, release 1.4 ``make signoff``
on ``4ed4a2d`` (recorded as ``ea97159``). The clock slews are
``make clock-slew CLOCK_SLEW_SOURCE=signoff`` on each run's sign-off
extraction; the values are the same in both modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Clock pins over 50 ps, SS / TT / FF
     - 45 / 7 / 5 of 17,097
     - 0 / 0 / 0 of 18,187
   * - Worst clock pin, SS / TT / FF (ps)
     - 63.4 / 56.7 / 55.9
     - 45.5 / 43.5 / 44.3
   * - Worst register clock pin at SS (ps)
     - 38.2
     - 30.5
   * - Latency and skew at the tree stage (ps)
     - 322.0 to 332.7, 10.6
     - 306.5 to 316.7, 10.2
   * - Mean register clock arrival at SS, worst port skew (sign-off, ps)
     - 321.2, 14.3
     - 310.2, 13.4
   * - Register clock pins at TT (sign-off ``clocks``, ps)
     - 28.5
     - 23.9
   * - Worst data pin transition at SS (sign-off, ps)
     - 73.6
     - 74.8
   * - Core clock tree buffers, of them leaf buffers
     - 566 + 20 mouths, 504
     - 1,107 + 20 mouths, 990
   * - Non-leaf clock wire on M6 and M7
     - 97.2%
     - 100.0%
   * - Setup in ``func``, SS / TT / FF (ps)
     - +5.7 / +111.5 / +144.7
     - +4.2 / +105.7 / +155.9
   * - Hold in ``func``, SS / TT / FF (ps)
     - +26.7 / +14.8 / +2.0
     - +27.1 / +15.5 / +4.9
   * - Setup at SS: die-port inputs, outputs, line buffer writes (ps)
     - +8.5 / +32.3 / +34.0
     - +6.1 / +41.0 / +14.3
   * - Hold at FF: die-port inputs, outputs, line buffer writes (ps)
     - +2.0 / +43.7 / +15.1
     - +4.9 / +42.2 / +15.8
   * - Standard cells without fill
     - 128,271
     - 129,151
   * - Power, of it the clock trees (sign-off, mW)
     - 210.8, 12.0
     - 215.6, 16.6
   * - Static drop, VDD / VSS (sign-off)
     - 2.28% / 2.38%
     - 2.36% / 2.54%

The worst setup path is again ``u_tile_dispatch.tile_legal[3]``, as on
release 1.3. The write path into the line buffers lost 20 ps of its setup
margin and keeps 14.3 ps; we did not trace where between the two leaves the
20 ps went. The 545 more buffers of the two trees cost 4.6 mW of clock
power. The mouth buffers grew from ``BUFx8`` to ``BUFx12f`` and larger (16
of them ``BUFx12f``, three ``BUFx24``), and both worst nodes of the static
drop now lie at mouth buffers above the macro row: 2.36% on VDD at band 1's
line 2 and 2.54% on VSS at the west line buffer, against 3%. The plan's 2%
share for the block was already missed there on release 1.3; the parent now
has about 0.46% left.

The worst clock pins of release 1.4 at SS, func, on sign-off's extraction::

    # clock pin slews (ps), worst first: func/SS, limit 50 ps
       45.49 core_clk  tree     clkbuf_5_7_0_core_clk_north/A
       45.39 core_clk  tree     clkbuf_5_6_0_core_clk_north/A
       42.53 core_clk  tree     clkbuf_5_5_0_core_clk_north/A
       41.59 core_clk  tree     clock_mouth_g_band_0__g_line_1__u_even_u_sram/A
       41.41 core_clk  tree     clock_mouth_g_band_0__g_line_1__u_odd_u_sram/A
    PASS clock slew func/SS: 18187 clock pins, worst 45.49 ps at clkbuf_5_7_0_core_clk_north/A, limit 50 ps

and of release 1.3::

       63.38 core_clk  tree     clock_mouth_g_port_2__u_die_port_u_receive_ram_u_sram/A
       61.94 core_clk  tree     clock_mouth_g_port_3__u_die_port_u_receive_ram_u_sram/A
       60.31 core_clk  tree     clkbuf_leaf_169_core_clk_north/A
       59.40 core_clk  tree     clkbuf_leaf_167_core_clk_north/A
    FAIL clock slew func/SS: 45 of 17097 clock pins over 50 ps, worst 63.38 ps at clock_mouth_g_port_2__u_die_port_u_receive_ram_u_sram/A

The worst pin now sits on an upper branch of the north tree
(``clknet_4_1_0_core_clk_north``, a ``BUFx24`` driving four loads over a
76 um box). It read 40.1 ps at the tree stage, after the data repair that
follows the sizing, and grew by 5.4 ps. The two worst pins are its loads.

Release 1.4
-----------

``make signoff PNR_CORES=8 SIGNOFF_CORES=8`` on a clean clone of ``4ed4a2d``
with an empty build folder took 59 minutes and ends in SIGNOFF PASS (28
checks). Every own check passed, the views passed their check, and the clock
slew check passed on the flow's extraction (45.2 ps at worst) and on
sign-off's (45.5 ps). Its record was committed as ``ea97159``, and
``signoff run signoff/scanout_assembler.toml --release -j 8`` on the same
layout took 52 minutes:

.. code-block:: text

    PASS  electrical   13 of 13 items passed, 454 s
            note: nothing fails under the pending row scanout_assembler:electrical:clock_path in signoff 1.6d: remove the row if its fault is mended
    PASS  slack        48 of 48 items passed, 463 s
    PASS  ir           2 of 2 items passed, 1478 s
    PASS  clocks       16 of 16 items passed, 2412 s
    PASS  mutants      2 of 2 items passed, 2923 s
            note: survivor 3 (all): rtl/tile_dispatch.sv:409: u_tile_dispatch.state[4] stuck at 0 in 'state[p] == IDLE', ...
    PASS  drc          3 of 3 items passed, 3116 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS scanout_assembler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``tool:`` row stays: the electrical check passes with or without clock
pins over 50 ps, so its note does not show that the fault is mended. At a
release only the design's own bench counts for mutants; the fence control
mutant is now caught by the status run (29 of 30, 96.7%).

Picture
-------

The routed picture of every layer is replaced by one of the clock trees over
the floorplan (``runs/clock_tree.png``, ``make clock-picture``, release 1.4):
the trunk from the south edge through the gap beside the keep-out, the
branches by level above it, the leaf nets fainter, and the mouth buffers at
the north ends of the line buffer columns and beside the receive buffers.

.. image:: clock_tree.png
   :width: 640

What was not done
-----------------

The growth of 9.2 ps comes from one layout. On release 1.4 the worst pin
grew by 5.4 ps, and 4.5 ps are left in hand. The sizing can't help a net
whose wire alone is the limit, such as ``clknet_7_0_0_core_clk`` at 40.5 ps;
a repeater there would change the tree's balance, and was not tried.
