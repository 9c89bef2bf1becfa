Repeaters across the macro row (tried and taken back)
=====================================================

The first routed run (commit ``f711c97``'s flow on the RTL of ``7ce8cb4``)
left 1,090 pins over the 75 ps transition limit at SS, on 1,072 nets. All
but six of these are nets that cross the 166.6 um line-buffer row in one piece, from a buffer in
one strip to a single load in the other:

.. code-block:: text

    slew  net        driver             dy (um)  wire (um)
    428.6 net36913   BUFx16f_ASAP7_75t_L  173.9   291.3
    414.0 net87127   BUFx16f_ASAP7_75t_SL 174.4   286.9
    387.6 net88519   INVx13_ASAP7_75t_SL  175.8   292.0

Traced back through their buffers, 993 of them start at the prefetch
registers of die ports 2 and 3 in the south strip and end in the tile
dispatch in the north, which takes each port's 256-bit head beat. No row
crosses the macro row apart from the gap round the keep-out, so repair can
only put buffers at the two ends, and a minimum-width M7 wire of 175 to 290
um has about 400 ps of transition whatever drives it.

What was tried
--------------

Each routing channel between a pair of line buffers kept rows over the
middle third of the macro height (macro y 64.8 to 101.8 um, where the read
pins end and the write pins begin), under a soft blockage, and a script put
one buffer for every net with pins in both strips into the nearest island
(1,276 buffers in 8 islands), fixed, after the final global placement.

.. list-table::
   :header-rows: 1

   * - Placement, SS, ideal clocks
     - WNS (ps)
     - TNS (ns)
   * - without islands
     - -76
     - -2.7
   * - buffers placed before global placement
     - -338
     - -325
   * - buffers placed after global placement
     - -713
     - -566
   * - as above, the two short wires of each buffer kept unbuffered
     - -588
     - -314

Why it failed
-------------

The worst paths cross twice. A register in the north drives, through an
island, one inverter of top-level glue logic that the floorplan gave to the
south strip because two of the four die ports it feeds stand there, and the
inverter drives back through another island to the north die ports (for
example ``u_request_gen.request_band`` to ``g_port[1].u_die_port.queue``).
Every crossing adds an island buffer and its repair buffers, and the
second repair before legalization inserted 43,000 buffers and left the
legalizer 19,000 sites short. Global placement also pulls the far cells
towards the fixed island buffers.

Decision
--------

The islands and the crossing buffers were taken out again; the committed
flow routes these nets on M6 and M7 as before, and the transition misses
stay open in ``signoff/pending``. A fix needs the glue logic between the
request generator and the die ports split by strip before repeaters can
help, or die ports 2 and 3 moved into the north strip with their receive
buffers, so that no head beat crosses the row. Neither was done.
