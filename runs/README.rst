Runs
====

One row for each run that decided something, failed ones included. Timing is
at the slow corner (SS) in functional mode with the grade derates and the
setup uncertainty; before the clock tree the clocks are ideal. Hold is judged
only once the tree is built, and DRC only after detailed routing, so earlier
rows leave those columns empty. Where sign-off ran, its figures are given
beside the flow's own.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow (edges)
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - LANES sweep
     - ``ad10083``
     - synthesis
     - +1 (estimate)
     -
     -
     -
     -
     - 78,226 at two lanes
     - 70,769 with macros
     - Synthesis and the choice of LANES
   * - trial, stand-in control units
     - before ``e8f2307``
     - placement
     - -270 (stand-ins and scan ports left out)
     - -50.5
     -
     - 193
     -
     - 166,585
     -
     - Placement run, first version
   * - first flow, real netlist
     - RTL ``c041913``, flow ``eb322f9~2``
     - placement
     - -870.6
     - -345.9
     -
     - 140
     -
     - 58,167 repair cells added
     -
     - Placement run, Before and after
   * - strip regions, wider gap, scan budgets
     - ``67edca7``
     - placement
     - +3.3
     - 0
     -
     - 490 (worst 113%)
     -
     - 130,161
     - 62.8% utilization at the floorplan, 66% placed
     - Placement run
   * - first routed run
     - RTL ``7ce8cb4``, flow ``f711c97``
     - GDS, sign-off
     - -38.6 (final report), -28.9 (sign-off)
     - -2.05, -1.58 (sign-off)
     - +4.7
     - 487 tracks over the adjusted capacity on 481 edges, all with free
       tracks
     - 0
     - 129,258 routed nets
     - 77,433 with macros
     - First routed run and sign-off
   * - repeater islands in the channels
     - not committed
     - placement
     - -338 to -713
     - -313 to -566
     -
     -
     -
     -
     -
     - Repeaters across the macro row
   * - timing RTL
     - ``4182c47``
     - GDS, sign-off
     - 0 (final report), -6.6 (sign-off)
     - -0.135 (sign-off)
     - -0.7 (sign-off, one die-port input)
     - 460 tracks, all with free tracks
     - 0
     - 128,446 standard cells
     - 77,451 with macros
     - Sign-off of the first pass
   * - ECO of delay cells on die-port inputs
     - ``35d3e3b``
     - GDS, sign-off
     - -11.0 (flow's extraction), met (sign-off)
     - 0 (sign-off)
     - -0.6 (sign-off, the same input)
     -
     - 0
     - 253 cells changed
     - 77,447 with macros
     - Sign-off of the first pass
   * - final, port buffer on ``pix_rst_n``, 6 ps ECO hold margin
     - ``f94ec4d``
     - GDS, sign-off
     - -4.1 (flow's extraction), +0.15 (sign-off)
     - 0 (sign-off)
     - +6.2 (sign-off, FF)
     - 461 tracks on 454 edges, all with free tracks
     - 0
     - 129,163 standard cells, 6,396 taps
     - 77,492 with macros
     - Sign-off of the first pass
   * - revision 2: die ports north, crossing buffers (placement)
     - before ``5d3f9af``
     - placement
     - -226.6
     - -30.2
     -
     -
     -
     -
     -
     - Floorplan revision 2
   * - revision 2: die ports in their own region, density 0.80
     - ``5d3f9af``
     - clock tree, global route
     - -6.5 (tree)
     - -0.006
     - +5.2
     - 5,122 of congestion
     -
     -
     -
     - Floorplan revision 2
   * - revision 2: buffers lifted 8 um, repair after global routing
     - ``cd8e192``
     - global route, failed
     - -6.7 (tree)
     - -0.016
     - +5.2
     - 383 before repair, 85,757 after it
     -
     -
     -
     - Floorplan revision 2
   * - revision 2: 22 um columns, no repair after global routing
     - ``d10b1f3``
     - GDS, sign-off
     - -111.0 (flow's final report), -92 (sign-off)
     - -3.92 (flow), -1.78 (sign-off)
     - +0.7 (flow, FF)
     - 719 of congestion
     - 0
     - 128,389 standard cells, 6,668 taps and row ends
     - 77,367 with macros
     - Floorplan revision 2
   * - release 1.0, clean checkout, ``make signoff``
     - ``89f4df0``
     - GDS, sign-off (SIGNOFF FAIL: slack; electrical open)
     - -119.5 (flow), -102.4 (sign-off)
     - -1.63 (flow), -0.97 (sign-off)
     - -1.2 (sign-off, FF, one endpoint)
     - detailed route and ECO 0 violations
     - 0
     - 129,589 standard cells, 6,668 taps and row ends
     - 77,332 with macros
     - Release 1.0
   * - release rebuilt, same constraints as sign-off, margin after setup
       repair, buffers lifted 14 um, limit repair on the global routes
     - run B of the record (uncommitted)
     - global route, stopped
     - -279.7 (placement), -104.0 (tree)
     - -7.58, -1.78
     - +5.5 (tree)
     - 234,173 after the repair
     -
     -
     -
     - Closure at the causes
   * - buffers at 8 um, margin before setup repair, limit repair on the
       global routes and a full global route
     - run C of the record (uncommitted)
     - global route, stopped
     - -79.3 (placement), -135.6 (tree)
     - -0.60, -2.77
     - +5.1 (tree)
     - 587 before the repair, 17,100 after it
     -
     -
     -
     - Closure at the causes
   * - separate hold repair behind the tree, ECO by threshold swaps and the
       routed repair
     - run D of the record (uncommitted)
     - ECO, stopped after four rounds
     - -112.3 (routed, flow)
     - -4.40
     - +5.5
     -
     -
     -
     -
     - Closure at the causes
   * - setup and hold repaired together, one-sided cells out of the gap
     - ``7f5c8dd`` with the ECO of ``c04d0b6``
     - GDS
     - +0.9 (flow)
     - 0
     - +5.3 (flow)
     - 753 of congestion
     - 0
     - 511 pins over the transition limit (flow)
     - 77,416 with macros
     - Closure at the causes
   * - scan ports beside the gap
     - ``d256938`` with the ECO of ``c04d0b6``
     - GDS, sign-off ``slack`` and ``electrical``
     - +0.1 (flow), +7.4 (sign-off)
     - 0
     - +5.9 (flow), +2.0 (sign-off)
     - 758 of congestion
     - 0
     - 2,544 pins over at SS in sign-off, 1,898 of them scan-enable pins
     - 77,298 with macros
     - Closure at the causes
   * - scan_en tree kept, larger drivers in the ECO
     - ``dbe6c50``
     - GDS, sign-off ``slack`` and ``electrical``
     - -3.1 (flow), +1.4 (sign-off)
     - -0.003 (flow)
     - +3.9 (flow), +2.9 (sign-off)
     - 849 of congestion
     - 0
     - 94 pins over at SS in sign-off (18 at TT, 17 at FF)
     - 77,215 with macros
     - Closure at the causes
   * - release 1.1, clean checkout, ``make signoff``
     - ``92d167c``
     - GDS, sign-off (SIGNOFF FAIL: placement taps, LVS wells; electrical
       open)
     - -8.6 (flow), +3.7 (sign-off)
     - -0.009 (flow), 0 (sign-off)
     - +6.2 (flow), +3.3 (sign-off, FF)
     - 0 router violations; six rings of wire
     - not finished when recorded
     - 130,374 standard cells, 6,668 taps and row ends
     - 77,375 with macros
     - Closure at the causes, Release 1.1
   * - the release's routed block through the mended ECO
     - ``c527c30``
     - GDS, sign-off ``placement``, ``lvs``, ``slack``, ``electrical``
     - +2.7 (flow), +6.8 (sign-off)
     - 0 (flow)
     - +5.8 (flow), +4.8 (sign-off)
     - no rings
     -
     -
     -
     - Closure at the causes, Release 1.1
   * - X1: tap cells FIRM in the ECO, more rounds of routed repair
     - ``8d5da3c`` with the taps held
     - GDS, sign-off ``placement``, ``lvs``, ``slack``, ``electrical``; 74 / 24 / 20 pins over the transition limit (SS / TT / FF)
     - +0.6 (flow), +5.9 (sign-off)
     - 0
     - +6.8 (flow), +6.3 (sign-off)
     -
     - 0 router violations
     -
     -
     - Closure at the causes, After release 1.1
   * - repeaters for far output ports, clean checkout, ``make signoff``
     - ``6cd8661``
     - GDS, sign-off (SIGNOFF FAIL: clocks port skew by 1.3 ps; electrical
       open); 66 / 18 / 13 pins over the transition limit
     - +2.3 (flow), +7.2 (sign-off)
     - 0
     - +6.9 (flow), +6.4 (sign-off)
     -
     - 0 router violations; one wiring fault
     -
     -
     - Closure at the causes, After release 1.1
   * - X5: clock tree's buffers FIRM in the ECO
     - ``6cd8661`` with the tree held
     - GDS, sign-off ``placement``, ``lvs``, ``slack``, ``electrical``; 77 / 20 / 15 pins over the transition limit, worst 242 ps
     - +3.0 (flow), +10.0 (sign-off)
     - 0
     - +5.0 (flow), +4.4 (sign-off)
     -
     - 0 router violations
     -
     -
     - Closure at the causes, After release 1.1
   * - X6: repeaters for long nets after the routed repair
     - ``37c7037``
     - GDS, sign-off ``placement``, ``lvs``, ``slack``, ``electrical``; 62 / 8 / 4 pins over the transition limit, worst 135 ps
     - +3.6 (flow), +9.4 (sign-off)
     - 0
     - +5.0 (flow), +4.4 (sign-off)
     -
     - 0 router violations, no wiring faults
     -
     -
     - Closure at the causes, After release 1.1
   * - release 1.2, clean checkout, ``make signoff``
     - ``37c7037``
     - GDS, sign-off (SIGNOFF OPEN: electrical, 62 / 8 / 4 pins over the
       transition limit; 27 checks pass)
     - +3.6 (flow), +9.4 (sign-off)
     - 0
     - +5.0 (flow), +4.4 (sign-off, FF)
     -
     - 0 router violations, no wiring faults
     - 128,234 standard cells, 6,668 taps and row ends
     -
     - Closure at the causes, After release 1.1, Release 1.2
   * - T1: receive buffers along the north edge, densest grid
     - ``383229d`` floorplan with ``37c7037``'s ECO
     - GDS, sign-off ``placement``, ``lvs``, ``slack``, ``electrical``,
       ``ir``; 3 / 0 / 0 pins over the transition limit, all on the scan_en
       tree's root net
     - +0.8 (flow), +9.2 (sign-off)
     - 0
     - +5.3 (flow), +5.4 (sign-off, FF)
     - 752
     - 213 spacing faults between the M8 and M9 straps
     -
     -
     - Closure at the causes, Receive buffers along the north edge
   * - release 1.3, clean checkout, ``make signoff``
     - ``5a73d64``
     - GDS, sign-off (SIGNOFF PASS, 28 checks)
     - +0.5 (flow), +5.7 (sign-off)
     - 0
     - +5.1 (flow), +2.0 (sign-off, FF)
     - 623
     - 0 router violations, no wiring faults
     - 128,271 standard cells, 6,628 taps and row ends
     -
     - Closure at the causes, Receive buffers along the north edge, Release 1.3
   * - release 1.3 rebuilt, clean checkout, ``make signoff``, then
       ``signoff run --release``
     - ``4751e52``
     - GDS, sign-off (SIGNOFF PASS, 28 checks), release run (SIGNOFF PASS,
       29 checks with record)
     - +0.5 (flow), +5.7 (sign-off)
     - 0
     - +5.1 (flow), +2.0 (sign-off, FF)
     -
     - 0 router violations, no wiring faults
     - 128,271 standard cells
     -
     - Closure at the causes, Demand at the receive buffers, Release 1.3
       rebuilt, and the release run
   * - clock tree settings on release 1.3's placement (nine runs)
     - ``0a0aacc`` with settings from the command line
     - clock tree and its repair
     - -63.3 (fanout 16) to -98.4
     - -0.7 to -1.5
     - +2.1 to +6.2 (flow)
     -
     -
     - 334 to 1,464 clock buffers
     -
     - Clock-net transitions, Tree builder settings
   * - R1: tree fanout 16, drivers sized to 40 ps
     - ``1077cc0``
     - GDS, sign-off ``slack``, ``electrical``; worst clock pin 46.4 ps at SS
     - +4.1 (flow), +4.5 (sign-off)
     - 0
     - +5.8 (flow), +4.6 (sign-off, FF)
     - 675
     -
     -
     -
     - Clock-net transitions, Fix
   * - R2: clock nets above the leaves held to M6 and M7
     - ``72e2386``
     - GDS, sign-off ``slack``, ``electrical``; worst clock pin 45.5 ps at SS
     - +0.6 (flow), +4.2 (sign-off)
     - 0
     - +5.7 (flow), +4.9 (sign-off, FF)
     - 675
     -
     -
     -
     - Clock-net transitions, Fix
   * - release 1.4, clean checkout, ``make signoff``, then
       ``signoff run --release``
     - ``4ed4a2d``, recorded as ``ea97159``
     - GDS, sign-off (SIGNOFF PASS, 28 checks), release run (SIGNOFF PASS,
       29 checks with record)
     - +0.6 (flow), +4.2 (sign-off)
     - 0
     - +5.7 (flow), +4.9 (sign-off, FF)
     - 675
     - 0 router violations, no wiring faults
     - 129,151 standard cells, 6,628 taps and row ends
     -
     - Clock-net transitions
   * - trial 1, reset repairs
     - ``f6d1613``
     - GDS
     - +0.45 (flow)
     -
     - +5.78 (flow)
     -
     -
     -
     -
     - Reset, grid and fill defects, Layouts
   * - trial 2, grid with the fences
     - ``a4a9033``
     - GDS
     - +3.40 (flow)
     -
     - +7.89 (flow)
     -
     -
     -
     -
     - Reset, grid and fill defects, Layouts
   * - release 1.5, first build, clean checkout, ``make signoff``
     - ``0b0df10``
     - GDS, own checks (clock layers and clock slew FAIL), sign-off stopped
     - +3.40 (flow)
     -
     - +7.89 (flow)
     -
     -
     -
     -
     - Reset, grid and fill defects, Layouts
   * - release 1.5, clean checkout, ``make signoff``
     - ``38c1cf3``
     - GDS, own checks 10 of 10, sign-off: every finished check passes,
       ``sdc``, ``exceptions``, ``clocks``, ``constrained`` ERROR on the
       60-minute time-out; stopped
     - +0.75 (flow), +0.96 (sign-off)
     -
     - +5.98 (flow), +7.8 (sign-off, FF)
     -
     - sign-off ``routing`` passes, no wiring faults; DRC not reached
     - 131,427 standard cells, 6,628 taps and row ends
     -
     - Reset, grid and fill defects, Release 1.5
   * - release 1.5, ``make -o layout signoff``, patience 6
     - ``3b45348`` on the layout of ``38c1cf3``, recorded as ``4c7a13a``
     - sign-off (SIGNOFF PASS, 28 checks), own checks 10 of 10, own views
       3 of 3
     - +0.75 (flow), +0.96 (sign-off)
     -
     - +5.98 (flow), +7.8 (sign-off, FF)
     -
     - 0 DRC violations, 0 router violations, no wiring faults
     - 131,427 standard cells, 6,628 taps and row ends
     - 118,804 die
     - Reset, grid and fill defects, Release 1.5
