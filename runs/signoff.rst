Sign-off
========

The layout is floorplan revision 2, built by ``make signoff`` on a clean
checkout of commit ``89f4df0`` with an empty build folder on 8 threads, the
RTL frozen at ``6186e11`` (run record Release 1.0). ``signoff run
signoff/scanout_assembler.toml -j 8 --record`` wrote ``runs/signoff.csv``;
the whole ``make signoff`` took 53 minutes.

.. code-block:: text

    PASS  lvs          7 of 7 items passed, 553 s
    OPEN  electrical   7 of 13 items passed, 576 s
            fail slew/func/SS: 912 pins over; worst scan_out[3] 0.2426 ns (at most 0.075)
            fail slew/func/TT: 135 pins over; worst scan_out[3] 0.2321 ns (at most 0.075)
            fail slew/func/FF: 68 pins over; worst scan_out[3] 0.2266 ns (at most 0.075)
    FAIL  slack        45 of 48 items passed, 582 s
            fail hold/func/FF: -0.001242 ns (at least 0), disp_vblank to u_display_port.vblank$_DFF_P_/D; 1 of 33601 endpoints miss
            fail hold/shift/FF: -0.001242 ns (at least 0), disp_vblank to u_display_port.vblank$_DFF_P_/D; 1 of 33601 endpoints miss
            fail setup/func/SS: -0.10241 ns (at least 0), u_write_xbar.rotation[1]$_DFFE_PP_/QN to g_band[0].g_line[0].u_odd.u_sram/addr_in[4]; 39 of 33612 endpoints miss, by 0.9718 ns in all [open]
    PASS  ir           2 of 2 items passed, 1938 s
    PASS  mutants      2 of 2 items passed, 2742 s
    PASS  drc          3 of 3 items passed, 2856 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL scanout_assembler (not signed off): 26 passed; failed: slack; open: electrical;
        not applicable: frozen, antenna, rebuilt, levels, faults, record

The pending list of ``89f4df0`` already named the setup and transition
items, with the figures of the run before it, so they read as open. The hold
miss at FF, 1.2 ps on ``disp_vblank`` into its register, was new, and the
run ends SIGNOFF FAIL on it. The list now names it (commit ``50c81f8``),
which makes the same layout's verdict SIGNOFF OPEN.

Failures by class
-----------------

.. list-table::
   :header-rows: 1

   * - Class
     - First pass (``f94ec4d``)
     - Release (``89f4df0``)
   * - electrical, transitions over 75 ps
     - 580 pins at SS, 574 at TT, 570 at FF, worst 252 ps; 516 of 518 nets
       across the macro row
     - 912 pins at SS, 135 at TT, 68 at FF, worst 243 ps on ``scan_out[3]``;
       no net across the row
   * - slack, setup
     - met, +0.15 ps at SS
     - -102.4 ps at SS in ``func``, 39 endpoints, TNS -0.97 ns, on the write
       crossbar's select into the westmost line buffers
   * - slack, hold
     - met, +6.2 ps at FF
     - -1.2 ps at FF, one endpoint (``disp_vblank``)
   * - ir
     - met, VDD 2.25%, VSS 2.68%
     - met, VDD 2.71%, VSS 2.76%
   * - everything else
     - pass
     - pass

The transitions left are not crossings any more. They are nets near the
limit all over the north strip, and the two ``scan_out`` ports whose last
stretch runs from the gap's buffer to the pin. They are what the repair after
global routing would have taken, and that repair is left out because it
buffered 8,300 to 12,000 nets at once around the receive buffers and failed
the route (run record Floorplan revision 2). A slew repair on the routed
block, tried as a first round of the ECO, fixed them at the price of setup
(-284 ps in the flow's report) and was taken back.

Timing
------

.. list-table:: Worst slack in ps (sign-off, extracted, 5% OCV and the grade derates)
   :header-rows: 1

   * - Mode
     - Check
     - SS
     - TT
     - FF
   * - ``func``
     - setup
     - -102.4
     - +90.1
     - +135.5
   * - ``func``
     - hold
     - +12.7
     - +2.4
     - -1.2
   * - ``shift``
     - setup
     - +7,423.0
     - +7,571.1
     - +7,653.3
   * - ``shift``
     - hold
     - +12.7
     - +2.4
     - -1.2

The flow's own final report reads setup -119.5 ps at SS (TNS -1.63 ns) and
hold -0.74 ps at FF on the same two paths. Sign-off reads setup 17 ps better
and hold 0.5 ps worse. The flow's report reads the SPEF of its own
extractor, which on the first pass timed the core clock about 4 ps earlier at
SS than sign-off's extraction; the rest of the difference was not traced.
The hand-off views are written from sign-off's extraction for that reason
(integration notes, Views). The die-port inputs carry 2,218 hold
cells (1.7% of the placed cells), 3,959 buffers in all on the 1,049 port
nets, since each port register sees its input with no minimum delay outside
while its clock arrives 311 to 329 ps after the edge at the pin (the tree's latency, skew 17.5 ps).

Static IR drop
--------------

Fed at the 120 points of each rail under the parent's bump pads, at 0.70 V,
with the SRAMs drawing their Liberty power at one point each. The receive
buffers' figures are estimates, since their power is fixed and drawn at one
point.

.. list-table::
   :header-rows: 1

   * - Rail
     - Region
     - Worst node
     - Worst cell
   * - VDD
     - north strip
     - 18.9 mV (2.71%), a macro clock leaf at an east unit's north mouth
       (x = 346 um, y = 200 um)
     - 18.9 mV (2.70%)
   * - VDD
     - receive buffers (estimate)
     - 1.77 to 1.91%
     -
   * - VDD
     - macro row
     - 5.8 mV (0.83%)
     - 5.3 mV (0.75%)
   * - VDD
     - south strip
     - 5.4 mV (0.78%)
     - 5.4 mV (0.78%)
   * - VSS
     - north strip
     - 19.3 mV (2.76%), the same mouth (x = 343 um, y = 200 um)
     - 19.3 mV (2.75%)
   * - VSS
     - receive buffers (estimate)
     - 1.48 to 1.69%
     -
   * - VSS
     - macro row
     - 7.8 mV (1.12%)
     - 4.6 mV (0.65%)
   * - VSS
     - south strip
     - 7.7 mV (1.10%)
     - 7.7 mV (1.10%)

The limit is 3%. The plan's budget of 2% for the block is missed in the north
strip: the worst nodes are the rows just above the macro row at the mouths
of the east units, where the lanes' write registers and the macro clock
leaves stand on short rows beside the macros. The floorplan generator's
estimate put the north strip's worst at 1.93% on its north edge; its model
spreads the logic evenly over the strip and does not see that crowding. The
parent then has under 1% of its own left there.
