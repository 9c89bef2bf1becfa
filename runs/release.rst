Release 1.0
===========

Release 1.0 is commit ``89f4df0``. It was built from a clean clone of that
commit with an empty build folder:

.. code-block:: text

    make signoff PNR_CORES=8 SIGNOFF_CORES=8
    signoff run signoff/scanout_assembler.toml --release -j 4 --out build/signoff/release

``make signoff`` rebuilt synthesis, floorplan, placement, clock tree,
routing, the ECO and the GDS, ran the project's own checks on the final
netlist and database, and then every sign-off check with ``--record``.
``make signoff`` took 53 minutes 47 seconds of wall time (374 minutes of
processor time), the layout about 12 of them.

.. code-block:: text

    make signoff:
    SIGNOFF FAIL scanout_assembler (not signed off): 26 passed; failed: slack; open: electrical;
        not applicable: frozen, antenna, rebuilt, levels, faults, record

``slack`` fails on the hold miss at FF (-1.2 ps, ``disp_vblank`` into its
register), which the pending list of ``89f4df0`` did not name; setup at SS
and the transitions were listed and read as open. The list names the hold
miss since ``50c81f8``. The layout is not signed off (run record Sign-off).

The ``--release`` run on the same layout took 45 minutes 36 seconds on 8
jobs (a first attempt on 4 jobs, beside CI and ``make signoff``, was killed
after 6 minutes when the machine ran short of memory):

.. code-block:: text

    signoff run --release:
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 912 pins over; worst scan_out[3] 0.2426 ns (at most 0.075)
    FAIL  slack        45 of 48 items passed
            fail hold/func/FF: -0.001242 ns, disp_vblank to u_display_port.vblank$_DFF_P_/D
            fail setup/func/SS: -0.10241 ns, u_write_xbar.rotation[1]$_DFFE_PP_/QN to g_band[0].g_line[0].u_odd.u_sram/addr_in[4]
    PASS  mutants      2 of 2 items passed
            note: survivor 26 (all): rtl/fence_ctrl.sv:563: 'band_writable[lane_tile_buffer[i]]' stuck at 1
    PASS  record       18 of 18 items passed
    SIGNOFF FAIL scanout_assembler (not signed off): 27 passed; failed: slack, electrical;
        not applicable: frozen, antenna, rebuilt, levels, faults

The release bars allow no open item, so the listed setup and transition
misses fail here as well. At a release only the design's own bench counts
for mutants, so the fence control mutant that the extra ``lock_edge`` run
kills survives there (93.3% of 30, above the 85% limit). The record check
compares the figures with ``runs/signoff.csv`` of the release commit and
passes.

Own checks of the release
-------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan rules, routed design
     - 16 of 16, 0 of 133,186 nets across the macro row
   * - routed nets, supplies, macros
     - pass (133,018 signal nets routed, 254,463 instances on both rails,
       20 macros legal)
   * - flow's final slack against the pending list
     - fail: the hold miss of -0.74 ps at FF was not yet listed (listed in
       ``50c81f8``); setup -119.5 ps listed
   * - scan shift
     - 16 of 16 chains, 15,849 flops
   * - four-state reset check
     - 10 of 10 outputs known, RTL and netlist
   * - cell mix
     - SLVT 12.3% of the functional cells
   * - write path
     - 832 pin bits to 312 registers, all allowed
   * - clock layers
     - 99.0% of the non-leaf clock wire on M6 and M7

README figures beside the release run's
---------------------------------------

The README's target table is written from this run. The run before it, on
the same flow with the functional scan-port budget widened (commit
``d10b1f3``), read setup -92 ps, hold +0.7 ps at FF and 696 pins over 75 ps
at SS; the release flow took that budget back to a fifth of the period, as
sign-off's constraint check requires, and rebuilt the north scan chains, so
its figures differ.

Views of the release
--------------------

``make views`` and ``make views-check`` ran on the release layout after
``make signoff``, with ``VIEWS_SIGNOFF`` set to that run's report:

.. code-block:: text

    PASS pins: 1398 pins on the same edge, layer and order (east 65, south 37, west 1296)
    FAIL liberty SS: die3_req_ready setup_rising fall_constraint: 1.43 ps in the view, -2.53 ps in the block
    PASS liberty FF: 5580 table values within 1.0 ps of the block's own timing, widest +0.72 ps
    FAIL slack: setup/func/TT: 85.467 ps with the stand-alone SDC, 90.131 ps at sign-off
    FAIL slack: setup/func/FF: 131.105 ps with the stand-alone SDC, 135.498 ps at sign-off

On the first-pass layout every part passed. On the release layout the SS
view differs by 4 ps on one setup arc of ``die3_req_ready``, and the
stand-alone SDC reads setup at TT and FF about 4.5 ps lower than sign-off;
the other comparisons hold within 1 ps. The cause was not traced. The views
are written, but they do not pass their own check, and this stays open.

Views check traced
------------------

The release layout was built again with ``make layout`` and its slack
checked with ``signoff run signoff/scanout_assembler.toml --only slack -j 4``,
which gave the release's figures (setup -102.41 ps at SS, hold -1.24 ps at
FF). ``make views`` and ``make views-check`` on it failed with the same
numbers as above.

The worst ``func`` setup path at TT and FF runs from receive buffer 0's
``rd_out[235]`` through two AO32 cells to ``beat_data[235]``, and each AO32
has its A2 and A3 pins on one net. The router's timer, which the check times
with, counts such inputs as switching together. On the rising edge it added
5.3 and 6.2 ps (with the late derate) to the two cells, which made that edge
the worst at 85.47 ps. Sign-off's timer takes each input on its own. OpenSTA,
given the stand-alone ``func_TT.sdc`` with the views' netlist and SPEF, gave
90.131 ps on the falling edge, which is sign-off's figure, and 97.14 ps on
the rising one. The SDC was right, and the check timed with a setting that
sign-off does not use.

The SS view's setup arc of ``die3_req_ready`` came from a different load.
The path to ``req_data[29]`` passes an AO21 whose other input is the
register's own output net ``die3_req_data[29]``, so the port's load changes
the slew on the path. The check timed the block with no load on its outputs
and read -2.53 ps. With the net of every output loaded to its limit in the
view, the same timing read 1.43 ps, the view's value.
With each input on its own as well, the block read 4.81 ps on the rising
setup of ``die1_req_ready``, the value of a view written that way.

The views and the check now take each input on its own, and the check times
input setup with the outputs at their limits. The six stand-alone SDC files
came out byte for byte the same. The SS timing view changed in 19 first
table values, on the four ready inputs, ``disp_ready`` and the two clocks'
minimum periods. The largest were the setup arc of ``die0_req_ready``
(8.3 ps lower), the hold arc of ``die3_req_ready`` (7.6 ps lower) and the
minimum period of ``pix_clk`` (5.8 ps lower).

.. list-table::
   :header-rows: 1

   * - Part
     - Before
     - After
   * - pins
     - pass, 1,398 pins
     - pass, 1,398 pins
   * - timing view SS
     - fail, ``die3_req_ready`` setup fall 1.43 ps in the view, -2.53 ps in
       the block
     - pass, 5,580 values, widest +0.69 ps
   * - timing view FF
     - pass, widest +0.72 ps
     - pass, widest +0.72 ps
   * - stand-alone SDC slack
     - fail, ``setup/func/TT`` 85.467 against 90.131 ps, ``setup/func/FF``
       131.105 against 135.498 ps
     - pass, 24 slacks, widest -0.596 ps (``setup/shift/SS``)

.. code-block:: text

    setup/func/TT                89.987     90.131  -0.144  g_port[0].u_die_port.beat_data[235]$_DFFE_PP_/D
    setup/func/FF               135.440    135.498  -0.058  g_port[0].u_die_port.beat_data[235]$_DFFE_PP_/D
    PASS slack: 24 worst slacks within 1.0 ps of sign-off's

``make views-check-fault`` fails each part on its fault. Its slack fault had
added 2 ps to the die inputs' late delay, which does not reach the worst SS
setup of this layout (a register into a line buffer), so it passed with
either timer setting. It now adds 2 ps to every late output delay and fails
with ``output_setup/func/SS`` at 15.168 ps against 16.836 ps.

``make signoff`` now ends with the views and their check. That target was not
run as a whole here. ``make own-views`` ran against the slack run's report
and passed in 5 minutes 15 seconds. The hold arcs did not depend on the
output load on this layout, so which load the writer takes for them was not
seen.
