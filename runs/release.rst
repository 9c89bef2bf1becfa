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
