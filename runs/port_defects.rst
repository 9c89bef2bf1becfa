Reset, grid and fill defects
============================

Release 1.4 (``ea97159``) was signed off with five defects that show at the
ports, and two of our own checks were weaker than the requirements. This
record gives the cause and the fix of each, the tests that fail on the RTL of
``6186e11`` and pass on the RTL of ``be69adb``, and release 1.5, the layout
built from the mended RTL and signed off.

Core reset and the pixel FIFO
-----------------------------

After a core reset alone the display was handed a stale word. With the FIFO
empty and its read pointer at 16, ``disp_valid`` rose at the first pixel edge
after ``core_rst_n`` fell, with a word shown 16 words earlier, and with words
in the FIFO the display took one more after the word in its output register.
The read side's peer reset cleared the write-pointer synchronizer at once,
but the read pointer only at the next pixel edge, so for that edge the FIFO
looked non-empty.

The read side's valid is now gated by its peer reset, and each pointer
synchronizer clears with its own side's reset only. The display's output word
and first flag load from the FIFO's head flag, which moves only on pixel
edges, so of the flops outside the core reset only ``disp_valid`` sees the
reset between edges (plan, Resets between the clocks). The word in the output
register stays valid until taken.

Pixel reset into fence control
------------------------------

Fence control's ``abort`` flop captured the FIFO write side's peer reset, a
reset synchronizer of the core clock that the pixel reset clears at once, and
gated the frame decision with it. A pixel reset that fell in that flop's
setup window in the cycle of a flip could leave the flops behind the decision
in disagreement, for example with the release of the displayed frame sent
while the fence registers kept the old frame. The pixel reset now reaches the
core clock only as a level through a two-flop synchronizer
(``u_write_peer_sync``), which feeds both the FIFO's write side and
``abort``. No core-clock flop sees the pixel reset's assertion between edges.

A two-state simulation cannot show the old failure, so the test is a crossing
rule in the sign-off configuration: the pixel reset's only crossing into the
core clock is that synchronizer. On the release 1.4 netlist it fails:

.. code-block:: text

    FAIL  crossings    6 of 8 items passed, 223 s
            fail unlisted/func: 2 crossings with no [[crossing]] entry: u_pix_reset_sync.rst_n_out (pix_clk)
                 to u_pixel_fifo.u_write_peer_reset.stage (core_clk). ...
            fail synchroniser/u_pix_reset_sync.rst_n_out: u_pix_reset_sync.rst_n_out,
                 u_pixel_fifo.u_write_peer_sync.stage: matches no crossing that an earlier entry has not taken

On a layout of the mended RTL (trial 1 below) it passes, ``pass
synchroniser/u_pix_reset_sync.rst_n_out: 1 crossings``, 8 of 8 items.

Outputs in reset
----------------

``die<p>_req_valid``, ``die<p>_tile_credit``, ``disp_valid`` and
``disp_first`` had synchronous resets, so after a reset fell mid-cycle they
stayed high until the next clock edge, where a die or the display could take
a transfer. They now clear asynchronously with their own domain's reset.
ASAP7 has no scan flop with an asynchronous clear, so these ten flops stay out
of the scan chains.

Grid after a core reset
-----------------------

After a core reset the dies re-post the fences of two frames while die 0
re-sends one configuration, so the older frame could flip in with the grid
written for the newer one, and a die was asked for tiles of a region it never
rendered. No order of die 0's writes avoids this. The grid now travels with
every fence, as the map does: fence control keeps a copy with each candidate
frame and loads the displayed grid at the flip from the candidate flipped in,
and GRID writes are refused like MAP writes (Interface specification, Fences
and the region map).

Fill bound at five lanes
------------------------

At five lanes a one-die fill of 5-beat tiles took longer than
``FILL_CYCLES``. We bound a probe into each lane and die port and swept the
die's beat link, with the die answering 1,950 cycles after each request. One
die's port hands out a 5-beat tile only every 12 to 15 cycles, so four and
five lanes wait for tiles, and a five-lane lane whose tile misses its write
slot waits a whole rotation of 20 cycles:

.. list-table::
   :header-rows: 1

   * - LANES
     - Port, cycles a tile
     - Lane, mean cycles a tile
     - Longest fill
     - FILL_CYCLES before
     - FILL_CYCLES now
   * - 2
     - 26.0
     - 52.0
     - 26,943
     - 28,880
     - 28,880
   * - 3
     - 17.3 to 18.0
     - 52.0 to 54.0
     - 19,274
     - 19,920
     - 19,920
   * - 4
     - 13.0 to 15.0
     - 52.0 to 59.9
     - 16,381
     - 15,440
     - 17,360
   * - 5
     - 12.0 to 15.0
     - 60.0 to 74.8
     - 16,375
     - 14,288
     - 17,360

``T`` is now the most a lane takes per tile on average over such a fill: 64
at four lanes and 80 at five. At five lanes a single tile can take 100 cycles
(every fourth tile of one lane at some link lengths), but that lane then takes
fewer tiles and the fill is no longer. The latest legal deadline of the reset
TIMING stays at line 86 at four lanes and moves from 87 to 86 at five. The sweep covered one seed, no
gaps between a die's beats and no delay on the credit return, and it is not a
committed test. The committed ``fill_bound`` run finds the block's
``FILL_CYCLES`` from its TIMING check and times one fill against it.

Tests
-----

Each new run fails on the RTL of ``6186e11`` and passes on ``be69adb``. The
bench's fences now carry their frame's grid, which the old RTL ignores, so on
``6186e11`` every run with a grid other than the reset one fails on the grid
first. The two reset runs were therefore also built against ``6186e11`` with
only the grid repair (``5ec3f58``) applied, and the first failure there is
given:

.. list-table::
   :header-rows: 1

   * - Run
     - On ``6186e11`` (reset runs: with the grid repair)
     - On ``be69adb``
   * - ``core_reset_fifo``
     - FAIL, ``disp_valid`` high with a word before ``disp_vsync`` and with no
       word in the output register at the reset
     - PASS
   * - ``reset_outputs``
     - FAIL, ``die0_req_valid`` high 1 ps after ``core_rst_n`` fell
     - PASS
   * - ``grid_reset``
     - FAIL, die 0 asked for band 0, column 2, region 1, which die 1 renders
     - PASS
   * - ``fill_bound``, LANES 5
     - FAIL, 14,656 cycles against ``FILL_CYCLES`` 14,288
     - PASS, 14,656 of 17,360
   * - crossing rule of the pixel reset
     - FAIL (above)
     - PASS

The power-up part of ``reset_outputs`` cannot fail in this simulator, which
starts every flop at 0. With random start values it failed on the mended RTL
too, because a reset net that starts low sees no falling edge, so it is not
used.

Own checks
----------

``make signoff`` ran each own check as ``-$(MAKE)`` and returned the sign-off
command's status alone, so a failing own check, or SIGNOFF OPEN, still ended
in exit 0. Each group now runs every check, lists the failed ones and fails,
and ``make signoff`` fails unless both groups pass and the verdict is SIGNOFF
PASS. On the release 1.4 layout ``make own-checks`` passed 10 of 10, and with
``CLOCK_SLEW_LIMIT=44`` it exited 2 with ``FAIL own checks: clock-slew``. With
the sign-off command replaced by a stub, the recipe exited 0 on SIGNOFF PASS
and 2 on SIGNOFF OPEN, on SIGNOFF FAIL and on a failed views check.

The clock-layer check passed when 95% of the non-leaf wire beyond 1 um of a
pin was on M6 and M7. Pin access on release 1.4 reaches 0.421 um from a pin
at most, so the window is now 0.5 um and no wire beyond it may leave M6 and
M7. A layout fault that adds 40 um on M4 and 12 um on M5 to
``clknet_0_core_clk`` passed the old rule at 99.2% and fails the new one.

Layouts
-------

Two trial layouts were built before the last RTL change, each from synthesis
with 8 threads. Trial 1 holds the reset repairs alone and trial 2 the grid as
well. The fill change is a constant of the TIMING check.

The first ``make signoff`` on the frozen RTL (``0b0df10``, clean checkout)
failed two own checks, which the old recipe would have passed over:

.. code-block:: text

    FAIL clock layers: core_clk (core_clk) has 2.4 um off M6 and M7: M3 1.0 um, M4 1.4 um
    FAIL clock slew func/SS: 1 of 18648 clock pins over 50 ps, worst 52.93 ps at clkbuf_3_0_0_core_clk_north/A
    FAIL own checks: clock-layers
    FAIL own checks: clock-slew
    FAIL own checks: 2 of 10 failed

The grid copies added 536 flops to fence control, and the tree around them
changed. ``clknet_2_0_0_core_clk_north`` now has one load 87 um from its
BUFx16f driver. It was under the 40 ps aim at the placement estimate and was
routed 120 um, so the growth to the routed block was at least 12.9 ps,
against 9.2 ps on release 1.3. The clock port's net, 1.5 um from its root
buffer, was routed on M3 and M4, because the rule that holds the nets above
the leaves to M6 and M7 counted only instance pins. On sign-off's own SS
extraction of that build the same pin read 55.85 ps, and sign-off's
``electrical`` check (version 1.6d) passed 13 of 13 items on it, so the
``tool:`` row for the clock-path limit stays in ``signoff/pending``. We stopped
that run's sign-off, lowered the aim to 36 ps (plan, Clock tree), held the port nets to
M6 and M7, and rebuilt the tree, the routing and the ECO from the same
placement:

.. list-table::
   :header-rows: 1

   * - Build
     - Worst clock pin, SS (flow extraction)
     - Clock layers
     - Setup / hold, flow (ps)
   * - first, aim 40 ps
     - 52.93 ps
     - FAIL, port net 2.4 um on M3 and M4
     - +3.40 / +7.89
   * - from its placement, aim 36 ps
     - 45.24 ps
     - PASS, 100.0%, pin access within 0.421 um
     - +0.75 / +5.98

.. list-table::
   :header-rows: 1

   * - Layout
     - RTL
     - Setup, flow's final report (ps)
     - Hold (ps)
   * - trial 1
     - ``f6d1613``
     - +0.45
     - +5.78
   * - trial 2
     - ``a4a9033``
     - +3.40
     - +7.89

Release 1.5
-----------

``make signoff PNR_CORES=8 SIGNOFF_CORES=8`` ran on a clean checkout of
``38c1cf3`` with an empty build folder and an empty ``HOME``. Every own check
passed, and every sign-off check that finished passed, but the timing audit,
which runs on one thread, had not ended after its 60 minutes while a CI run
loaded the machine too:

.. code-block:: text

    PASS own checks: 10 of 10 passed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  crossings    8 of 8 items passed, 298 s
    PASS  equiv        6 of 6 items passed, 495 s
    PASS  electrical   13 of 13 items passed, 967 s
    PASS  slack        48 of 48 items passed, 994 s
    PASS  lvs          7 of 7 items passed, 1280 s
    PASS  bench        16 of 16 items passed, 1629 s
    PASS  power        4 of 4 items passed, 3106 s
    PASS  ir           2 of 2 items passed, 5114 s
    ERROR sdc          0 of 1 items passed, 5317 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
    PASS  routing      6 of 6 items passed, 5432 s

The same error stopped ``exceptions``, ``clocks`` and ``constrained``. We
stopped the run before its last checks (mutants, gate simulation, DRC),
raised the configuration's patience to 6 and ran ``make -o layout signoff``
again on the same layout, in a clean checkout of ``3b45348``, with nothing
else running. The audit then took about 80 minutes, and the run passed:

.. code-block:: text

    PASS  sdc          23 of 23 items passed, 5582 s
    PASS  mutants      2 of 2 items passed, 6771 s
    PASS  drc          3 of 3 items passed, 6980 s
    SIGNOFF PASS scanout_assembler: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS own checks: 10 of 10 passed
    PASS own views: 3 of 3 passed

The clock slew check on sign-off's extraction reads 48.50 ps at SS at
``clkbuf_3_0_0_core_clk_north/A``, 3.3 ps above the flow's 45.24 ps, so the
aim of 36 ps leaves 1.5 ps in hand. Setup at SS is +0.96 ps. The static drop
is 2.40% on VDD and 2.56% on VSS, and the power 216.9 mW, of which the clock
trees take 17.1 mW. No ``signoff run --release`` was run on this layout.

Worst slacks on sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS / TT / FF (ps)
     - Hold SS / TT / FF (ps)
   * - func
     - +0.96 / +99.6 / +150.6
     - +26.8 / +15.7 / +7.8
   * - shift
     - +7,515 / +7,637 / +7,705
     - +26.8 / +15.7 / +7.8
