Floorplan revision 2
====================

The first routed run left 580 pins over the 75 ps transition limit, 463 of
them on the head beats of die ports 2 and 3 that crossed the 166.6 um macro
row to the dispatcher in one piece (run record Sign-off of the first pass). Revision 2 moves
every die port into the north strip and breaks whatever still joins the
strips in the gap round the keep-out. The RTL is unchanged (``6186e11``); the
outline is the frozen one. These runs decided the details, each judged after
placement, the clock tree or global routing at SS in functional mode, with
the flow's own estimates and 8 threads unless noted.

.. list-table::
   :header-rows: 1

   * - Step
     - Nets across the row
     - WNS (ps)
     - TNS (ns)
     - Global-route congestion
   * - die ports north, nothing else (placement)
     - 239
     - +36.4
     - 0
     -
   * - crossing buffers in the gap (placement)
     - 178 broken, 61 left by repair
     - -226.6
     - -30.2
     -
   * - scanout's address logic north, chains south first (placement)
     - 124 broken
     - -140.2
     - -8.5
     -
   * - scanout's walk registers north, density 0.70 (placement)
     - 64 broken
     - -190.3
     - -31.5
     -
   * - density 0.55 / 0.62 / 0.80 / 0.88 (placement, 6 threads)
     - 64
     - -207.7 / -195.5 / -145.6 / -161.8
     - -67.9 / -59.4 / -25.9 / -14.8
     -
   * - density 0.80, clock tree, global route
     - 64
     - -149.4 (tree)
     - -9.8
     - 59,303, failed (156% beside port 1's buffer)
   * - die ports in a region of their own (placement, 6 threads)
     - 64
     - -45.2
     - -0.4
     -
   * - scan ports' functional budget, clock tree, global route (6 threads)
     - 64
     - -6.5 (tree)
     - -0.006
     - 5,122 before repair
   * - receive buffers 8 um above the row (6 threads)
     - 64
     - -6.7 (tree)
     - -0.016
     - 383 before repair, 85,757 after it
   * - 22 um register columns, no repair after global routing (7 threads)
     - 64
     - -43.5 (tree)
     - -0.19
     - 747, detailed route 0 violations
   * - flow of ``d10b1f3``: trunk at placement, chain rule, scan ports'
       budget widened
     - 64 broken, 0 left
     - -111.0 (final report), -92 (sign-off)
     - -3.92, -1.78 (sign-off)
     - 719, detailed route and ECO 0 violations
   * - release flow (``89f4df0``): scan ports' budget back, chains out and
       back near the gap
     - 64 broken, 0 left
     - -119.5 (final report)
     - -1.63
     - detailed route and ECO 0 violations

The crossing buffers first showed what crosses. With the die ports north,
239 nets still had pins on both sides. The scan chains were ordered along one
Hilbert curve over the whole die and crossed many times, so they now take the
south strip first. Scanout's read-address registers were north but their
next-state logic south, so a path from fence control crossed twice in a cycle
(-116 ps). Moving scanout's walk (band, line, word and unit counters, the
in-flight count and the address stage) north with its registers, and every
scanout cell whose loads are all north, left 64 crossing nets.

The remaining misses were inside the north strip. The die ports, placed by
wire length among the other units, spread east and split fence control into
two clusters 250 um apart, and the lanes were pushed away from the west
units' mouths. A region of their own for the die ports, over the receive
buffers, took placement from -146 ps to -45 ps. The scan ports' budget of a
fifth of the period in functional mode was the next miss (-85 ps on
``scan_in``), since the north chains started and ended up to 400 um from
their pins. The runs below bounded those ports with the whole period inside,
which sign-off's constraint check refuses (it wants a fifth of the period
outside every port, and the first sign-off of the final flow failed ``sdc``
for it). The budget went back, and each north chain now runs out from the
end of its stretch nearer the gap over every second flop and back over the
others, so both its ports meet it beside the gap.

Global routing then failed in the receive buffers' columns. On the row,
between two channel mouths, each column was 14.1 um wide and had to take the
buffer's 512 data pins and the channel's mouth. Lifting the buffers 8 um
brought congestion before repair from 5,122 to 383, but the repair after
global routing buffered 11,300 nets at once and drove the column of port 2's
buffer to 381%. With 22 um columns and no repair after global routing,
detailed routing finished with no violations.

Repair buffers could still land on the far side of the row: a wire into a
channel is estimated round the macros, and a buffer or two of a chain into a
write-data pin stood south of the row. ``flow/keep_sides.tcl`` moves such
chains to their driver's side ahead of each legalization.

The floorplan check's rule that no net has pins on both sides of the row
passes on the release's placed and routed designs (0 of 133,186 nets routed). On the
first routed layout, before this revision, it fails with 630 nets across
the row, and ``make check-floorplan-fault`` makes it fail on a copy of the
routed DEF with one gap buffer moved north.

What is left is setup at SS on the write crossbar's select into the line
buffers of the westmost units, which stand under the receive buffers about
200 um from the lanes. On the release layout the flow's final report reads
-119.5 ps, TNS -1.63 ns (run record Release 1.0 gives sign-off's figures). Repair after global routing would have taken these paths, but it
buffered 8,300 to 12,000 nets at once around the receive buffers and failed
the route, so it is left out, and the ECO only steps delay cells for hold.
