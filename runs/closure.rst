Closure at the causes
=====================

Release 1.0 (``89f4df0``) was routed to GDS with setup at SS missed by 102 ps in
sign-off, 912 pins over the 75 ps transition limit and hold missed by 1.2 ps on
``disp_vblank``. We rebuilt that layout on a new machine from ``dee2d3b`` (same
flow, 8 threads) and got the same database: the flow's final report read setup
-119.48 ps (TNS -1.63 ns) and hold -0.74 ps. Everything below starts from that
layout, took one cause at a time, and ends in the flow of release 1.1.

Transitions
-----------

We timed the release database at each saved stage with the same constraints
and counted every pin over 45 ps at SS, so that a pin could be followed from
stage to stage.

.. code-block:: text

    stage                       pins over 45 ps   pins over 75 ps
    clock tree (placement est.)           1,877                64 of the final ones
    global route                         16,872             1,809
    routed, extracted                    15,140             1,093

Of the 1,093 pins over the limit on the routed block, 1,029 were under 45 ps
on the clock tree stage's estimate, so no margin at placement could have caught
them. From global routing to the routed block the same pins grew by 6% or less
(95% of them). Of the 1,024 cells behind them, 1,022 stand in the rows under
the receive buffers (y = 200 to 240 um, x = 0 to 240 um). Their nets run three
to five times their bounding box:

.. code-block:: text

    pin                   driver             fanout  box (um)  routed (um)
    load_slew25389/A      INVx2_ASAP7_75t_R      1      14.6        71.3
    load_slew25405/A      INVx3_ASAP7_75t_R      1      21.8        91.1
    rebuffer67867/A       BUFx5_ASAP7_75t_SL     1      40.1       137.2

Global routing's tightest area was at (187, 203) um, at 111%, beside the
register column of port 3, where the write buses to the western line buffers
pass under the receive buffers and the port logic stands. On the final layout
the remaining violators' wires run 100 um on average, 92% of it on M5 to M7,
so once routed they are long rather than resistive, and their drivers are two
to three fingers wide.

Write-path setup
----------------

The worst path of the release ran from ``u_write_xbar.rotation[1]`` through
the unit's pin multiplexer and eleven repeaters to ``addr_in[4]`` of
``g_band[0].g_line[0].u_odd``. Its launch clock arrived at 336.9 ps and the
macro's at 289.5 ps. Without the derates the two arrive at 305.4 and 316.7 ps:
the macro leaf is 11 ps later than the register that writes it, and over all
20 macros the leaves lie between 300.3 and 320.0 ps, within the registers'
spread. The 47 ps are the 11.3% late and 5% early derates on the 150 ps of
tree that the two do not share, less 28.6 ps of pessimism removal. The
balance of DR-14 therefore holds, and the skew is the grade's price on a tree
that spans 230 um.

The data path was the cause. At the clock tree stage of one run, the worst path
left the multiplexer at (233.7, 207.6) um, went down the gap's rows to an
inverter at (242.0, 46.2) um, came back up to the channel mouth and then ran
west to x = 22 um, 14 small buffers in all (469 ps of buffer delay). Placement
and repair had put 1,108 cells of one side's nets into the gap's rows, beside
the line buffers' deep write pins. A hold cell (BUFx3, 70 ps) and two HB1
delay cells used as setup buffers sat on the release's path too.

Hold
----

``disp_vblank`` reached its register with no cell on the path, and the ECO of
release 1.0 could only step delay cells that a path already had.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placement WNS / TNS
     - Clock tree WNS / TNS / hold
     - Routed (flow)
     - Result
   * - release, rebuilt
     - none
     - -92.8 / -0.73
     - -120.0 / -0.19 / +5.1
     - -119.5, TNS -1.63, hold -0.74, 1,093 slew pins
     - baseline
   * - B
     - same constraints as sign-off, 15% limit margin after setup repair,
       receive buffers lifted 14 um, limit repair on the global routes
     - -279.7 / -7.58
     - -104.0 / -1.78 / +5.5
     - global route failed
     - taken back: the margin after setup repair cost 200 ps (chains of
       BUFx2), and 4,842 nets had to cross a column of 3,905 tracks east of
       port 3's buffer
   * - C
     - buffers at 8 um again, margin before setup repair, limit repair on the
       global routes followed by a full global route
     - -79.3 / -0.60
     - -135.6 / -2.77 / +5.1
     - stopped at global route
     - taken back: the repair took congestion from 587 to 17,100 and 5% of the
       die over 100%
   * - D
     - C without the limit repair on the global routes, ECO by threshold swap
       and routed repair
     - -79.3 / -0.60
     - -135.7 / -2.77 / +5.1
     - -112.3, TNS -4.40 after four rounds
     - taken back: the separate hold repair after setup repair cost 70 ps at
       the die ports, and the routed repair could not route its changes
   * - F
     - D with setup and hold repaired together behind the tree
     - -79.3 / -0.60
     - -63.3 / -1.32 / +5.2
     - not routed
     - superseded by E
   * - E
     - F with cells of one side kept out of the gap's rows
     - -27.2 / -0.10
     - -77.9 / -0.13 / +5.1
     - +0.9, TNS 0, hold +5.3, 511 slew pins
     - kept
   * - G
     - E with the scan ports beside the gap
     - -6.7 / -0.01
     - -4.1 / -0.004 / +5.9
     - +0.1, TNS 0, hold +5.9, 472 slew pins
     - kept; sign-off: setup +7.4 ps, hold +2.0 ps, 2,544 slew pins at SS
   * - H
     - G with the scan_en tree kept and larger drivers in the ECO
     - -21.4 / -0.06
     - -9.0 / -0.05 / +5.1
     - -3.1, TNS -0.003, hold +3.8, 119 slew pins
     - kept; sign-off: setup +1.4 ps, hold +2.9 ps, 94 slew pins at SS

Runs B, C, D and F ran from uncommitted working copies of the scripts; the
changes they tried are described above, and each row's figures come from its
own logs. E, G and H ran from worktrees of the commits named in the run table.

Constraints
-----------

The flow used to read ``constraints/func.sdc`` with ``scan_en`` free and a
setup false path from it, so that its net got a buffer tree and the shift
paths got hold repair. Sign-off's ``func`` holds ``scan_en`` at 0. Both now
read the same file. The scan inputs keep their hold checks under the case
analysis, because the Liberty's SI checks are unconditional (we timed
``g_lane[1].u_lane.u_unpack.tail[35]/SI`` at FF with the case set: +5.1 ps).
Repair leaves a net under case analysis with all its loads, so the
placement's limit repair lifts the case for its own pass and builds the
``scan_en`` tree there.

That tree then needed one more fix. On G, sign-off read 2,544 pins over the
transition limit at SS, 1,898 of them scan-enable pins at up to 306 ps. Setup
repair sees no timing on a constant net and had taken its buffers out. The
tree is now dont_touch once built, and the ECO lifts the case for its limit
passes, so that the tree's pins are counted there too.

ECO
---

The ECO of release 1.0 stepped delay cells that a path already had. Three
steps replace it (``flow/eco.tcl``):

1. Drivers of pins over the limit go to a lower threshold voltage of the same
   size, in place. The footprint and pins are the same, so no wire changes.
   On the release layout 778 swaps took the violators from 1,096 to 520 and
   setup from -119.5 to -106.3 ps, hold unchanged.
2. Drivers still over the limit take the next drive of their family, unless
   a setup or hold check through them gets worse and fails. Only these cells
   move in legalization, with a site free on each side, and their nets are
   routed again. A sized cell on a net that the router cannot close goes
   back to its size. The first try abutted the sized cells and left five M1
   shorts that no further pass of the router removed.
3. The router's routed repair, six rounds of setup, hold and limit repair on
   extracted wires, each round routed and extracted and undone if it ends
   worse. On the release layout alone it took setup from -119.5 to +4.0 ps
   in four rounds, by resizing nine cells on the worst path at first, but
   its limit repair gained only about 20 pins a round, since most of its new
   repeaters could not be routed in the crowded rows.

On H the ECO took 9 minutes on 8 threads:

.. code-block:: text

    Transition drivers swapped to a lower threshold voltage: 783, kept for hold: 4
    Transition drivers sized up: 316
    Sized drivers taken back beside routing violations: 16
    Routed: setup slack -30.276, total -589.498, hold slack -9.780, pins at or over limits 227.
    Round 2 kept: setup slack -3.098, total -4.935, hold slack 3.831, pins at or over limits 231.
    Transition drivers swapped to a lower threshold voltage: 75, kept for hold: 4

The routed repair's hold pass inserts a delay cell where a path has none: on
the release 1.0 layout its first round put one hold buffer before
``u_display_port.vblank``. Sign-off's worst hold on H is +2.9 ps.

Flow and sign-off
-----------------

On H the flow's final report read setup -3.1 ps and sign-off +1.4 ps; on G
+0.1 and +7.4 ps. Part of the spread is the timer: laypnr counts gate inputs
that carry one signal as switching together, which OpenSTA does not. On the
worst stand-alone path of the views' check, two AO32 cells with pins A2 and
A3 on one net took 5.3 and 6.2 ps more for it (run record Release 1.0, Views
check traced). The rest is the two extractions, not traced further. The flow
stays on its own timer, the more pessimistic on setup, and hold keeps its
5 ps margin against the 0.5 ps that the flow read better than sign-off.

Nets across the row again
-------------------------

The floorplan check failed on H and on the first release attempts with one
net across the row, ``crossing__04559__south_net``. Setup repair moves cells
along late paths, and it moved ``u_scanout._3074_``, an inverter fed by the
south buffer of the crossing of ``u_fence_ctrl.walk_abort`` and feeding north
loads, from (298.5, 32.8) um in the south strip to the row's north edge.
Neither rule of ``flow/keep_sides.tcl`` caught it, because the crossing
buffer stands in the gap and counted for no side. Now a crossing buffer counts
for the side in its name, and a cell whose nets reach both strips takes a
fixed site in the gap's rows. Left at the rows' top edge instead, the same
cell was pushed back north by the legalizer. The third buffer that E, G and H
put behind each far crossing buffer was taken out again (``8c7ddc9``): it was
meant for ``scan_out[3]``'s 200 um wire, which the scan ports beside the gap
made short.

What was not done
-----------------

The write buses were not planned as buses with repeaters of a derived size
and spacing. Once the gap's rows held only crossing cells, the write paths
met setup after the clock tree (E), so nothing was left for that plan to
close. Timing-driven global placement stays off, for the reason in
``flow/config.mk``. The HB delay cells are still freed for the combined
setup and hold repair behind the clock tree: a hold repair of its own after
setup repair (D) cost 70 ps of setup at the die-port inputs. Transitions stay
open at 94 pins at SS on H.

Release 1.1
-----------

``make signoff PNR_CORES=8 SIGNOFF_CORES=8`` on a clean clone of ``92d167c``
with an empty build folder. Up to the ECO the layout was the best of all
runs: the placement ended at -30.7 ps (TNS -0.17 ns) and the clock tree stage
at +1.0 ps with TNS 0 and hold +5.5 ps. Routing took the write paths into the
westmost line buffer to -99.9 ps again (the rows under the receive buffers,
481 ps in buffers on the worst path), and the ECO brought the flow's final
report to setup -8.6 ps and hold +6.2 ps, with 521 pins at or over the limits
in the flow's count.

.. code-block:: text

    PASS  slack        48 of 48 items passed
    OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 164 pins over; worst load_slew102817/A 0.2198 ns
          fail slew/func/TT: 36 pins over
          fail slew/func/FF: 28 pins over; worst scan_out[14] 0.1294 ns
    FAIL  placement    3 of 4 items passed
          fail taps: 16 cells lie on a well with no tap cell
    FAIL  lvs          6 of 7 items passed
          fail wells: 1 n-wells reach no tap (fill every row): 168.831,201.15 um

Of the 147 cells behind the 164 pins at SS, 137 stand in the rows under the
receive buffers; 14 of the pins are ``scan_out`` ports, behind the crossing
buffers in the gap.

A picture of the routed block, M2 to M7 from the GDS, stood here until
release 1.4, when the picture of the clock trees replaced it (run record
Clock-net transitions). Its densest wiring, above the macro row at the west
end, was the rows under and beside the receive buffers.

The ECO's incremental routes of the sized drivers left six rings of wire,
which the routed-net check failed on (``net16862`` and five more, all in the
same rows); the ECO now ends with the router's ``finish_route``, which opens
rings (``c527c30``). The tap and well failures sit on cells that stood in the
rows 0.9 to 1.8 um above the macro row from the clock tree stage on. We first
took the padding that keeps a site free beside each sized driver for their
cause, since fillers keep clear of padding, and took it off after
legalization (``3b53863``). The release's routed block through the mended
ECO still failed both checks, on 19 cells, so the padding was not the cause.
Sign-off's ``placement`` check passes on E, G and H. Compared with the
floorplan, none of the 6,668 tap cells and row ends had moved in the
release's placement and clock tree stages, 38 had moved in H's final layout
and 507 in the release's, 59 of them in the rows just above the macro row.
They are placed, not fixed, and the legalization inside the routed repair
moves them. Fixing them at the start of the ECO is the next step. We tried it
on the release's routed block, but the routed repair then stood at setup
-30.4 ps after three rounds (against -4.4 ps without it), so it did not go
into this commit; that run was stopped before its last rounds.

.. code-block:: text

    release routed block, ECO of c527c30, signoff --only placement,lvs,slack,electrical
    FAIL  placement    3 of 4 items passed
          fail taps: 19 cells lie on a well with no tap cell
    FAIL  lvs          6 of 7 items passed
    OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 107 pins over; worst scan_out[14] 0.1368 ns
    PASS  slack        48 of 48 items passed
    figures: setup_slack_ns=0.00684 hold_slack_ns=0.004791

Worst paths at SS
-----------------

Before, the release 1.0 layout in the flow's extraction (the path that
sign-off read at -102.4 ps):

.. code-block:: text

    336.9 ^ u_write_xbar.rotation[1]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_R)
    442.9 v u_write_xbar.rotation[1]$_DFFE_PP_/QN
    513.8 v rebuffer45820/Y (HB1xp67_ASAP7_75t_SL)
    602.0 v _09760_/Y (OA332x1_ASAP7_75t_L)
    914.8 ^ hold385/Y (BUFx3_ASAP7_75t_L)           eleven repeaters, x = 261 to 31 um
   1106.3 ^ g_band[0].g_line[0].u_odd.u_sram/addr_in[4]
    986.8   data required time
   -119.5   slack (VIOLATED)

After, sign-off at SS on release 1.1 (``func``, ps):

.. code-block:: text

    349.3 ^ u_write_xbar.rotation[0]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_SL)
    401.2 ^ u_write_xbar.rotation[0]$_DFFE_PP_/QN
    620.7 v g_band[0].g_line[0].u_odd._047_/Y (AO32x1_ASAP7_75t_L)
    922.6 v rebuffer59615/Y (HB1xp67_ASAP7_75t_SL)
    973.7 v rebuffer59621/Y (BUFx6f_ASAP7_75t_SL)
    988.3 v g_band[0].g_line[0].u_odd.u_sram/wd_in[6]
    992.0   data required time
      3.7   slack (MET)

The register is now an SDFHx4 in SLVT (52 ps against 106 ps from clock to
output), the select reaches the unit's multiplexer in 165 ps, and the haul to
the macro takes 368 ps in nine cells against 504 ps in eleven. Two HB1 delay
cells still stand on the path as setup buffers, since setup and hold are
repaired together behind the clock tree with the delay cells freed.

After release 1.1: taps, the tree and the long wires
----------------------------------------------------

Every run below starts from the routed block of release 1.1 (the
``5_route.odb`` of ``92d167c``; the clean checkouts of ``6cd8661`` and
``37c7037`` rebuilt it byte for byte) and differs only in the ECO. Sign-off
was run with ``--only placement,lvs,slack,electrical`` on each, 4 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - ECO
     - Flow setup / hold (ps)
     - Sign-off setup / hold (ps)
     - Pins over 75 ps, SS / TT / FF
     - Taps, wells
     - make eco
   * - mended ECO
     - ``c527c30``
     - +2.65 / +5.80
     - +6.8 / +4.8
     - 107 / 26 / 23, worst 137 ps
     - fail (19 cells)
     - 25 min
   * - X1
     - taps FIRM, ``-more_rounds``
     - +0.63 / +6.79
     - +5.9 / +6.3
     - 74 / 24 / 20, worst 137 ps
     - pass
     - 45 min
   * - X3 (= ``6cd8661``)
     - X1 with repeaters for far output ports
     - +2.30 / +6.89 at the routed repair's end
     - +7.2 / +6.4 (full run)
     - 66 / 18 / 13, worst 142 ps (full run)
     - pass
     - 45 min
   * - X5
     - X3 with the clock tree's buffers FIRM
     - +3.02 / +4.98
     - +10.0 / +4.4
     - 77 / 20 / 15, worst 242 ps
     - pass
     - 11 min
   * - X6 (= ``37c7037``)
     - X5 with repeaters for long nets after the routed repair
     - +3.60 / +4.98
     - +9.4 / +4.4
     - 62 / 8 / 4, worst 135 ps
     - pass
     - 13 min

Taps. The tap cells and row ends were placed, not fixed, and the routed
repair's legalization moved them. With them FIRM for the ECO the two checks
pass on every run that followed (X1: sign-off's placement 4 of 4 and lvs 7 of
7, once their pending rows were gone). The run of the last record that was
stopped at -30.4 ps after three rounds was the same ECO; left to its end with
``-more_rounds`` it closed (X1).

Scan outputs. Fourteen ``scan_out`` ports were driven from the far crossing
buffer in the gap at y = 130 um over 140 to 213 um of wire to their pins on
the south edge, 137 ps at the port at SS and 129 ps at FF, so the wire and not
the cell set them. The crossing buffer is dont_touch and port nets are not
buffered, so no repair reached them. Each output further than 100 um from
its single driver now gets a BUFx12f halfway along the way down the gap
(``flow/eco_stretches.tcl``); none of the 14 is over the limit afterwards.

The clock tree. X1 and X3 read five or six leaf buffers of the north tree at
101 to 126 ps at every corner, all on ``clknet_5_21__f_core_clk_north``. Before
the ECO its driver was a BUFx16f at (208.1, 204.4) um; after it a BUFx24 at
(225.4, 232.5) um, 45 um from its western leaves: the routed repair had moved
and sized it. On the full run of ``6cd8661`` sign-off's ``clocks`` failed
port skew by 1.3 ps (two die-port registers 38.4 ps off the mean, against
37.0 ps), a check that release 1.1 passed on the same tree before the ECO.
We first gave the driver a copy beside the far leaves after the routed
repair (X3 as run): hold went from +6.9 to -20.5 ps and setup from +2.3 to
-8.0 ps, since those leaves' registers lost 30 ps or so of latency, so that
was dropped. Holding the tree's buffers FIRM through the ECO (X5) keeps the
tree as the clock tree stage built it; no clock pin is over the limit, and the
routed repair reached setup +3.0 ps in its second round.

Long nets. X5's routed repair stopped after five rounds (rounds 3 to 5 were
undone), and four nets were left at 196 to 242 ps: repair buffers of 16 to 24
fingers driving 118 to 172 um, several of them write-data nets down the
channels between the line buffers to their pins on the macros' edge. Each
load over the limit whose driver stands 50 um or more away now gets a
BUFx12f halfway after the routed repair, which put 20 in on X6. Setup rose
from +3.0 to +3.6 ps in the flow, hold stayed at +4.98 ps.

What is left. Of X6's 62 pins at SS, 61 stand in the rows under the receive
buffers (y = 195 to 240 um, x below 240 um), and 29 of their nets run 2.5
times their bounding box or more: the routes lead round the crowded rows
between the macro row and the receive buffers. That wants room in those rows,
which is a floorplan change, and we did not make it in this round.

Release 1.2
~~~~~~~~~~~

``make signoff PNR_CORES=8 SIGNOFF_CORES=8`` on a clean clone of ``37c7037``
with an empty build folder, about 100 minutes up to the views. The routed
block was again byte for byte that of release 1.1, and the ECO repeated X6:
14 output ports and 20 long nets given a repeater, flow setup +3.60 ps and
hold +4.98 ps, no routing violations and no wiring fault. Every own check
passed (floorplan 16 of 16 with 0 of 131,831 nets across the row, routed
nets, supplies, macros, slack, scan 16 of 16, reset 10 of 10, SLVT 11.1%,
write path, clock layers 97.6%).

.. code-block:: text

    PASS  placement    4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 62 pins over; worst load_slew22142/A 0.1346 ns
          fail slew/func/TT: 8 pins over; worst long_repeater_1/A 0.1236 ns
          fail slew/func/FF: 4 pins over; worst long_repeater_1/A 0.1236 ns
    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN scanout_assembler (not signed off): 27 passed; open: electrical

Sign-off's worst slacks: setup +9.4 ps at SS, +111.2 ps at TT, +150.2 ps at
FF in ``func`` (``shift`` +7,496 ps at SS); hold +14.8, +8.6 and +4.4 ps.
Static IR drop 2.63% on VDD and 2.78% on VSS. 128,234 placed cells without
fill (57.9% from synthesis, 26.8% setup repair, 12.9% slew and load repair,
1.7% hold, ``make cell-origins``), against 130,374 at release 1.1.

The worst setup path at SS in ``func`` is now a die-port input; the write
paths into the line buffers have more slack than it (sign-off, ps):

.. code-block:: text

    721.4 ^ input external delay (die3_tile_data[110], budget on the tree's mean latency)
    749.8 ^ die3_tile_data[110] (in)
    903.6 v rebuffer95908/Y (HB1xp67_ASAP7_75t_SL)     six repair cells from the pin
    970.3 ^ g_port[3].u_die_port.pin_data[110]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    979.7   data required time (capture clock 1,038.1 at the register)
      9.4   slack (MET)

An HB1 delay cell still stands on it as a setup buffer, as on release 1.1's
worst path.

Receive buffers along the north edge
------------------------------------

Release 1.2's 62 pins over the limit were a floorplan cause, and we read it
from its routed block. Cell area per 10 um bin stood at 69 to 94% in the 8 um
of rows between the macro row and the receive buffers and at 93 to 96% in the
register columns, while the 26 um of rows above the buffers held 0 to 7%.
After placement, 1,562 nets crossed x = 223 um in the north strip (800 of
them driven by the placement repair's buffers and 568 by setup repair's),
which are the die ports' beats on their way to the dispatcher. East of port
3's buffer they had M2 and M4 only under the buffers or above them, and M6
over them. Global routing's overflow gathered there (651 of its 702 edges in
the north strip west of x = 240 um, tightest at (187, 203) um), and the nets
over the limit ran 3 to 5 times their bounding box round the crowded rows.

Floorplan revision 3 (``f5a563d``) puts the four buffers flush with the north
edge, which leaves one corridor of 34 um between them and the macro row. The
same flow then left the corridor's lowest rows at 3 to 30% and the rows just
under the buffers at 74 to 98%, and 1,544 nets crossed x = 223 um. Global
routing still reports 623 edges of overflow, 558 of them at the hand-off to
the dispatcher (x = 220 to 240 um, y = 220 to 240 um) and at the die-port
pins, but detailed routing ends clean and sign-off finds no pin over the
limit in the north strip.

The buffers now stand about 32 um from the last VDD pad row, so the power
grid had to follow. The first run of revision 3 (T1) took the generator's
densest grid, M9 at 50 / 11 um and M8 at 5.0 um over the north strip, and
detailed routing marked 213 spacing faults between the VDD and VSS straps
(183 on M9, 30 on M8): 1.6 um wires must stand 1.0 um apart, and those
pitches left 0.67 and 0.9 um. The generator now offers only pitches that keep
the spacing and aims at 2.4% (plan, Power), and chose M9 at 50 / 9 um and M8
at 6.0 um over the north strip.

T1 also left three pins over the limit at SS, all on one net of the scan_en
tree in the south strip: its root, a BUFx2 in RVT, drove 56 um to two
buffers at 82 ps. The ECO's threshold swap had been taken back by its hold
guard, which read 145 ps of hold miss through the tree from the pixel clock's
input delay into core-clock registers, a path that neither mode times since
both hold scan_en by case analysis. The tree's cells are now swapped and
sized without that guard (``383229d``).

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan and grid
     - Global-route overflow
     - Flow setup / hold (ps)
     - Sign-off setup SS / hold FF (ps)
     - Pins over 75 ps, SS / TT / FF
     - IR drop VDD / VSS
     - Routing
   * - release 1.2
     - buffers on the row; M9 50 / 7, M8 6.4
     - 702
     - +3.60 / +4.98
     - +9.4 / +4.4
     - 62 / 8 / 4
     - 2.63 / 2.78%
     - clean
   * - T1
     - buffers at the north edge; M9 50 / 11, M8 5.0 north
     - 752
     - +0.79 / +5.29
     - +9.2 / +5.4
     - 3 / 0 / 0
     - 2.40 / 2.47%
     - 213 spacing faults on M8 and M9
   * - release 1.3
     - buffers at the north edge; M9 50 / 9, M8 6.0 north; scan_en tree in the ECO
     - 623
     - +0.52 / +5.13
     - +5.7 / +2.0
     - 0 / 0 / 0
     - 2.28 / 2.38%
     - clean

T1's sign-off ran ``--only placement,lvs,slack,electrical,ir``, and a run of
``--only clocks`` on it had not ended after 45 minutes and was stopped. The
flow's own clock limit (50 ps at SS) reads 36 clock pins over it on the
release 1.3 layout, up to 62.4 ps at the receive buffers' leaf buffers, which
now stand further from the tree. Sign-off's ``clocks`` check, whose limit is
60 ps at TT, passes.

Release 1.3
~~~~~~~~~~~

``make signoff PNR_CORES=8 SIGNOFF_CORES=8`` on a clean clone of ``5a73d64``
(``383229d`` with the stale pending row for transitions removed) with an
empty build folder, 99 minutes up to the views' check. The routed block was
byte for byte that of the same flow on ``383229d``. The ECO swapped 32
drivers to a lower threshold voltage, sized 10 (2 taken back beside routing
faults) and added no long-net repeater; flow setup +0.52 ps, hold +5.13 ps, no
routing violations and no wiring fault. Every own check passed (floorplan 16
of 16 with 0 of 131,875 nets across the row, routed nets, supplies, macros,
slack, scan 16 of 16, reset, SLVT 8.9%, write path, clock layers 97.2%), and
so did the views' check.

.. code-block:: text

    PASS  electrical   13 of 13 items passed
    PASS  slack        48 of 48 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS scanout_assembler: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's worst slacks in ``func``: setup +5.7 ps at SS (from
``u_tile_dispatch.width_sum[107]`` to ``tile_legal[3]``), +111.5 ps at TT and
+144.7 ps at FF; hold +26.7, +14.8 and +2.0 ps, the last from
``die3_req_ready`` to ``req_data[22]`` of port 3. ``shift`` setup +7,465 ps.
Worst transition 73.6 ps at SS. Static drop 2.28% on VDD at port 2's receive
buffer and 2.38% on VSS at the west line buffer's north mouth. 128,271 placed
cells without fill (58.4% from synthesis, 25.6% setup repair, 13.1% slew and
load repair, 2.3% hold, ``make cell-origins``).

``signoff run --release`` was started on the same layout while these records
were written and had not finished when they landed. It was run again on a
rebuild of the layout (Release 1.3 rebuilt, below).

Demand at the receive buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The review of revision 3 asked how many of the die ports' nets must pass each
receive buffer, since port 1's pins and some of port 2's face buffer 0 and a
straight route east over it meets only its 731 tracks of M6. The floorplan
generator now prints its estimate before placement, and ``make
buffer-crossings`` (``scripts/buffer_crossings.tcl``) counts the routed nets
that cross a vertical line at each buffer's centre, at the centre of its
register column, and at its centre in the corridor below, once a net and
layer. On the rebuilt release layout (``4751e52``):

.. code-block:: text

    demand east past each receive buffer, facing pins of ports further east
    + read data: 0 433 + 256, 1 109 + 512, 2 0 + 768, 3 0 + 1024; tracks M6
    731 over, corridor 2077

.. list-table:: Routed nets across each cut, M2 + M4 + M6 (share of the tracks)
   :header-rows: 1

   * - Buffer
     - Over it (M6 only)
     - Its register column
     - Corridor under it
   * - 0
     - 364 (50%)
     - 776 (26%)
     - 985 (47%)
   * - 1
     - 249 (34%)
     - 414 (14%)
     - 1,062 (51%)
   * - 2
     - 251 (34%)
     - 458 (15%)
     - 1,133 (55%)
   * - 3
     - 291 (40%)
     - 425 (14%)
     - 1,180 (57%)

The router put half of buffer 0's M6 tracks to use and sent the rest of the
ports' traffic down the columns and along the corridor. The corridor is
fullest under buffer 3, where M4 holds 463 nets on 673 tracks (69%) and M6
355 on 505 (70%), just west of the hand-off to the dispatcher where global
routing's overflow gathers. The track counts are raw, before the power
straps and the cells' pins take their share, so the shares are lower bounds.
Detailed routing is clean there and no pin is over the transition limit.

Release 1.3 rebuilt, and the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff PNR_CORES=8 SIGNOFF_CORES=8`` on a clean clone of ``4751e52``
(release 1.3's ``5a73d64`` with documents only on top) and an empty build
folder, on a new machine, took 56 minutes to the views' check: about 5 for
synthesis and the layout, 47 for sign-off, and the rest for the views. It
ends in SIGNOFF PASS with the same 28 checks, and its ``--record`` left
``runs/signoff.csv`` byte for byte as committed (setup +5.721 ps, hold
+2.014 ps, 1,174,080 um of wire). Every own check and the views' check
passed again.

``signoff run signoff/scanout_assembler.toml --release -j 8`` then ran on that
layout alone, in 55 minutes:

.. code-block:: text

    PASS  slack        48 of 48 items passed
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 3 (all): rtl/tile_dispatch.sv:409: u_tile_dispatch.state[4] stuck at 0 in 'state[p] == IDLE', ...
            note: survivor 26 (all): rtl/fence_ctrl.sv:563: 'band_writable[lane_tile_buffer[i]]' stuck at 1, ...
    PASS  drc          3 of 3 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS scanout_assembler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At a release only the design's own bench counts for mutants, so the fence
control mutant that the extra ``lock_edge`` run kills survives there, as on
release 1.0 (28 of 30, 93.3%, against 85%). The record check compares the
figures with the committed ``runs/signoff.csv`` and passes on all 18.

The ``--only clocks`` run that had not ended on T1 was tried again on the
rebuilt layout, alone but for a CI run, with a limit of 40 minutes. It had
not hung: the clocks check waits for sign-off's timing audit (``audit.tcl``
for each mode at SS), which took 30.5 minutes there and 34 minutes in the
release run. The audit printed its last line 5 seconds before the limit
stopped the run, so that run gave no verdict. A ``--only clocks`` run needs
about 45 minutes.
