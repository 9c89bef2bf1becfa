Early sign-off and function checks
==================================

Both runs come from a CI run on a clean clone of commit ``b47700e`` (the RTL
of ``c041913``, the flow of ``67edca7``). The whole CI took about nine
minutes and ended ``9 passed, 0 failed``.

Function checks
---------------

``signoff run signoff/scanout_assembler.toml --only lock,design,bench,mutants``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        12 of 12 items passed, 34 s
   PASS  mutants      2 of 2 items passed, 288 s
           note: survivor 23 (all): rtl/fence_ctrl.sv:485: 'band_writable[lane_tile_buffer[i]]'
           stuck at 1, in the logic of u_fence_ctrl.complete
   figures: bench_cycles=3.3502e+05 bench_scanout_gpixels_per_s=1.188
            bench_fill_pixels_per_lane_cycle=0.615

The survivor changes a lane's completion only when its done pulse comes one
or two cycles after its band's deadline, and the lane's sticky intact flag in
the crossbar already drops every other such tile. No port-level scenario
found so far tells the two apart (about 100 runs swept the done pulse across
the deadline in one-cycle steps; it always fell at multiples of 4 cycles), so
it stays listed until a test that can see it exists.

Early sign-off on the placed DEF
--------------------------------

``signoff run signoff/scanout_assembler.toml --early build/pnr/results/asap7/scanout_assembler/base/3_place.def``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 20 s
           note: only taps were judged, by the rows and by the 123785 of 123785 cells that lie on one
   PASS  exceptions   3 of 3 items passed, 196 s
   PASS  constrained  19 of 19 items passed, 196 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, pix_rst_n
   PASS  sdc          23 of 23 items passed, 197 s

The reset ports are asynchronous inputs into the reset synchronizers, so they
carry a bounded maximum delay and no port budget, as the note says. Slack,
clock latencies, reference pins and what a port delay counts from are judged
only by a whole run, which needs the routed layout.
