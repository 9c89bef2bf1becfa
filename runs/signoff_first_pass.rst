Sign-off of the first pass
==========================

The final layout is ``make layout`` with the flow of commit ``f94ec4d`` and the
RTL frozen at ``6186e11``, on 8 threads; its last stage, the delay-cell ECO
(``flow/eco.tcl``, 6 ps hold margin), changed two cells and routed four nets
again. ``signoff run signoff/scanout_assembler.toml
-j 8 --record`` took 41 minutes. ``runs/signoff.csv`` is the figure record
that this run wrote (``--record``).

.. code-block:: text

    PASS  slack        48 of 48 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 580 pins over; worst rebuffer66039/A 0.2518 ns (at most 0.075)
            fail slew/func/TT: 574 pins over; worst rebuffer66039/A 0.2439 ns (at most 0.075)
            fail slew/func/FF: 570 pins over; worst rebuffer66039/A 0.2396 ns (at most 0.075)
    SIGNOFF FAIL scanout_assembler (not signed off): 27 passed; failed: electrical;
        not applicable: frozen, antenna, rebuilt, levels, faults, record

The run started before ``signoff/pending`` listed the transition misses. A
later ``signoff run --only electrical`` on the same layout, with that list,
reports the check as open (``open: electrical``), so with every other check
passing the whole run ends SIGNOFF OPEN.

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
     - +0.15
     - +104.9
     - +155.5
   * - ``func``
     - hold
     - +22.0
     - +11.6
     - +6.2
   * - ``shift``
     - setup
     - +7,497.7
     - +7,647.3
     - +7,727.7
   * - ``shift``
     - hold
     - +22.0
     - +11.6
     - +6.2

No endpoint misses, so TNS is 0 in every mode and corner. The worst setup
paths are die-port inputs, whose pin registers have hold cells for the fast
corner. On the layout before this one, the flow without the ECO stage left
73 such inputs up to 6.6 ps short of setup and one 0.7 ps short of hold, and
the ECO stage with a 3 ps margin closed setup there and left the one input
0.6 ps short of hold (runs table), which is why the margin is now 6 ps.

Static IR drop
--------------

Fed at the 120 points of each rail under the parent's bump pads (DR-12), at
0.70 V, with the SRAMs drawing their specified power at one point each. The
worst node of each region, and the worst standard-cell node:

.. list-table::
   :header-rows: 1

   * - Rail
     - Region
     - Worst node
     - Worst cell
   * - VDD
     - north strip
     - 15.7 mV (2.25%), receive buffer of port 1
     - 14.1 mV (2.01%)
   * - VDD
     - macro row
     - 5.8 mV (0.83%)
     - 4.8 mV (0.69%)
   * - VDD
     - south strip
     - 9.7 mV (1.39%), receive buffer of port 3
     - 9.0 mV (1.29%)
   * - VSS
     - north strip
     - 14.6 mV (2.09%)
     - 14.6 mV (2.08%)
   * - VSS
     - macro row
     - 8.9 mV (1.27%)
     - 5.0 mV (0.72%)
   * - VSS
     - south strip
     - 18.8 mV (2.68%), receive buffer of port 2
     - 17.4 mV (2.49%)

The limit is 3%. The parent's own drop adds to these, so the block keeps the
0.3 to 0.8% left for it only at its worst nodes; the floorplan generator had
estimated 1.3 to 1.5% for the strips. Power in the workload run is 214.3 mW
at TT.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Coverage
     - lines 99.85% (1,350 of 1,352), branches 99.79% (467 of 468)
   * - Mutants
     - 28 of 30 caught (2 proved equivalent), control 20 of 20
   * - DRC
     - 0 violations in the judged rules on 250 of the die's 1,247 windows;
       232,376 markers in 16 rules that stock blocks break too
   * - LVS
     - passes by tracing metal and vias to the cells' pins (the kit has no
       LVS deck)
   * - Gate simulation
     - the twelve bench runs pass on the synthesized and the final netlist
   * - Synthesized cells
     - 77,985 by sign-off's count
   * - Die, core
     - 118,804 um2, 117,289 um2

What was not run
----------------

The DRC deck ran on a random fifth of the die's windows, as sign-off does by
default. The SRAMs are black boxes with typical-only timing and a fixed power
figure, so paths through them, their power and the drop next to them are
estimates.
