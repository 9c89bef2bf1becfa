Runs
====

One row for each run that decided something, failed ones included. Timing is
at the slow corner (SS) in functional mode with the grade derates and the
setup uncertainty; before the clock tree the clocks are ideal. Hold is judged
only once the tree is built, and DRC only after detailed routing, so those
columns are empty so far.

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
