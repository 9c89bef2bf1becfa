Design review
=============

The plan was reviewed once before design work by reviewers who had no part in
it and saw only the requirements and the plan. Each finding below came with a
failing case worked through the plan, and the plan was changed to remove it.
A second review of the plan raised DR-15 to DR-20 after the RTL was written,
and a review of floorplan revision 3 (receive buffers along the north edge)
raised DR-23 to DR-26, by a reviewer who saw only the requirements and the
plan.
Four of these were already handled by the specification as it had changed
since the plan was first written, and their rows give the reason instead of a
fix. A row stays open until the test or run in its last column exists and
passes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - ``disp_ready`` drops at the end of an active line. A ready registered
       at the pin is seen a cycle late, so one word is lost, or, if words are
       held for the registered ready, repeated. ``die<p>_req_ready`` loses or
       repeats a request the same way, and the band never fills.
     - high
     - The two ready inputs are the only unregistered inputs. Each drives its
       output register's load enable and the pop of its source directly.
     - bench run ``stress`` (random ready on every port, single-cycle drops)
   * - DR-2
     - Scanout reads a word per core cycle while the display drains 0.44.
       With the FIFO one entry from full, six reads in flight land on unread
       entries.
     - high
     - A credit count (depth minus occupancy minus reads in flight) gates
       each read, and the FIFO holds 16 words.
     - bench runs ``workload`` and ``stress`` (FIFO held full); RTL assertion
       that the FIFO is never written full
   * - DR-3
     - A core reset after all fences of frame N+1 are posted loses fences, map
       and timing. The dies wait for a release and the block waits for fences.
     - high
     - A no-frame state after reset, a resync message on each request channel,
       and dies that re-send the configuration and re-post their fences.
     - bench run ``core_reset``
   * - DR-4
     - Credits pulsed after reset reach an adapter that leaves its own reset
       later, and are lost for good.
     - medium
     - No credit pulses after reset. Both sides start with 64 credits and a die
       sends its first beat after it has taken the resync message.
     - bench run ``core_reset`` (dies leave reset late)
   * - DR-5
     - After reset the first deadline has no frame to repeat, so unwritten
       SRAM words are shown and most of them count as ECC errors.
     - medium
     - Blank frames in the no-frame state, sent without reading the line
       buffers, until the first flip.
     - bench run ``core_reset`` (a blank frame after a mid-frame reset, zero
       ECC counts until the first flip)
   * - DR-6
     - Die 0 holds ``die0_req_ready`` low, its credits are exhausted and a
       status read waits at the head of its receive buffer for the request
       channel. Neither side moves.
     - medium
     - At most one status read outstanding per die, answered from a one-entry
       register that is sent ahead of requests. The dispatcher never waits on
       the request channel.
     - bench run ``status``
   * - DR-7
     - The rotation writes a tile's rows in the order 2, 3, 0, 1. Setting the
       completion bit at row 3 locks the band while rows 0 and 1 are unwritten.
     - medium
     - The lane counts rows and the bit is set after the fourth row's last pair.
     - bench runs ``workload`` and ``stress``; lane unit test (every burst
       start line); pipeline model
   * - DR-8
     - The lane's cycle budget assumed 30 cycles a tile. It is 48 to 51 (60
       with five lanes) in the lane alone and 52 (60) back to back in the
       block, and a second tile store would break the 2,000-flop bound.
     - medium
     - 2 pixels per lane per cycle is the step and write rate. The plan carries
       the real cycle table into the fill rate and the frame deadline. From
       one die the port hands out a 5-beat tile only every 12 to 15 cycles,
       so ``T`` is 56 up to three lanes, 64 with four and 80 with five.
     - RTL assertion that a lane writes 16 pairs with no bubble; ``FIGURE
       fill_pixels_per_lane_cycle`` of the workload run (0.615, 52 cycles a
       tile); the cycle table and the one-die fill table of the plan
   * - DR-9
     - A map change moves a region to another die for frame N+1. N+1 misses a
       fence, N is repeated, and the live map asks the new die for N's tiles.
     - medium
     - Displayed copies of the map and the grid, and a copy of both with each
       candidate frame, recorded from its fences. A candidate's copies go live
       only at its flip.
     - bench runs ``repeat`` and ``grid_reset``; message model
   * - DR-10
     - A deadline on the last blank line leaves 5,000 cycles, but two bands
       from one die with 5-beat tiles need about 9,600.
     - medium
     - The flip happens as soon as the fences are in and the frame has ended.
       The latest legal deadline is derived for each ``LANES`` value and a later
       one is refused.
     - bench runs ``first_flip`` (latest legal line, one die, worst-case tiles)
       and ``repeat`` (an illegal deadline refused)
   * - DR-11
     - Die-port pins spread along the whole west edge would face the macro row,
       with no room for port registers or receive buffers.
     - high
     - Ports 0 and 1 on the north strip's part of the west edge, ports 2 and 3
       on the south strip's, receive buffers one register column in.
     - floorplan check in CI; placed port-register positions
   * - DR-12
     - At 2 to 3 W/mm2 in the north strip, one feed point per bump gives 4 to 7%
       of static drop.
     - high (estimate)
     - Feed points on the M9 straps under each 16-um pad of the 50-um bump
       array, strap pitch from a per-region drop budget, receive buffers apart.
     - sign-off ``ir`` check with those sources; drop per region in the run
       record
   * - DR-13
     - Unbuffered spans across the 166.6-um macro row break the 50 ps clock and
       75 ps data transition limits.
     - medium
     - The clock trunk and the reset and ``scan_en`` trees climb through the
       gap beside the keep-out. Read addresses come from a register at each
       unit's north mouth. Every crossing wire has a strong driver on one side
       and a register on the other.
     - sign-off ``electrical`` check for the data nets; the clock slew check
       (``make clock-slew``) for every clock pin, on sign-off's extraction;
       clock-layer report
   * - DR-14
     - A 25 fF macro clock pin on a register leaf gives 45 to 63 ps of clock
       transition.
     - medium
     - Each macro clock pin gets its own leaf buffer at its mouth, balanced to
       the registers that write it.
     - the clock slew check (``make clock-slew``) for every clock pin, mouth
       buffers and the nets they hang on included, in both modes at SS, TT
       and FF on sign-off's extraction; sign-off ``clocks`` for the balance
       at the port registers
   * - DR-15
     - A core reset alone ends while a die still has beats of a tile on its
       link. Taken as new traffic, they break the port's packet framing, and
       once the die restarts with 64 credits they overflow the receive buffer
       and their credits lift the die's count above 64.
     - high
     - None needed. A die takes the resync only when its link is empty and
       sends nothing while it is offered, and the port ignores beats, without
       credits, until the cycle after the resync was taken.
     - bench run ``test=reset_inflight``; message model (link latency)
   * - DR-16
     - After a core reset each die re-posts two frames of fences. With one set
       of fence bits, the newer frame's fences are lost while the bits still
       collect the older one, and the newer frame never completes. With the
       no-frame candidates a variant was left: when a die had lost a release,
       the older frame could flip first, and another die's fences for the
       second frame after it were dropped, so the display froze on repeats.
     - high
     - Two candidate sets with a frame displayed too, the second opened by a
       fence for the frame after the pending one. A flip waits until every
       die has taken the previous release, and a die renders ``f + 2`` only
       after a release of ``f``, so the dies hold three consecutive frames at
       most.
     - bench run ``test=fence_reposts``; RTL assertion that a flip has every
       fence of its frame
   * - DR-17
     - A frame moves every region to die 1 and flips on die 1's fences while
       die 0's map for it still waits on port 0, so its tiles are requested
       from die 0, which never rendered them.
     - high
     - None needed. The map is recorded from the ports of the frame's own
       fences and MAP writes are refused, so a frame cannot flip before its
       map is whole.
     - bench run ``test=map_move``; message model; RTL assertion that a flip
       has every fence of its frame
   * - DR-18
     - A release is lost in a core reset before one die takes it. The first
       frame after the resync flips from the no-frame state with nothing to
       release, so that die keeps the old frame and can never render the next.
     - high
     - None needed. A release frees every older frame, and the first flip
       after a core reset releases the frame before the one flipped in.
     - bench run ``test=release_lost``; message model; RTL assertion that a
       release names the frame before the one flipped in
   * - DR-19
     - A pixel reset covers the frame deadline while bands 250 and 251 sit in
       the buffer. The next frame starts with those bands at the top of the
       screen, or waits for a band 0 that was never requested.
     - medium
     - None needed. The core side ends its frame at the pixel reset and
       decides at the next rise of ``disp_vblank``, and every frame start
       gives both buffer bands bands 0 and 1 with new epochs.
     - bench run ``test=pixel_reset_deadline``; RTL assertion that no buffer
       band is left assigned after its frame has ended
   * - DR-20
     - After power-up a band shown at its deadline with tiles missing shows
       random SRAM words and reports false ECC errors. A first flip just
       before the first active line cannot happen, since it comes no later
       than the frame deadline, but one late tile in the first frame does the
       same.
     - medium
     - After every core reset the line buffers are cleared to the blank code
       word 0, 2,048 cycles in which no frame is decided. The SRAM model
       powers up with random words.
     - bench run ``test=first_flip``; RTL assertion that no lane writes during
       the clear
   * - DR-13 reopened
     - The first routed run measured 250 to 430 ps of transition at SS on the
       463 head-beat nets that carried die ports 2 and 3 from the south strip
       to the dispatcher over the row (BUFx16f drivers, 175 to 290 um of M7),
       against the 80 ps estimated and the 75 ps limit, and 580 pins failed
       sign-off's ``electrical`` check. A wire over a macro has no place for a
       repeater, and repeater islands in the channels broke placement.
     - high
     - Floorplan revision 2. Every die port, its receive buffer and its pin
       and prefetch registers stand in the north strip, with all die-port pins
       on the north strip's part of the west edge. The few nets that still
       join the strips are broken by two buffers in the gap's rows, one at
       each end of the keep-out, and pass beside it.
     - floorplan check rule that no net has pins on both sides of the row, on
       the placed and the routed design; sign-off ``electrical``
   * - DR-14 reopened
     - Release 1.3 moved DR-14's failing case one net up. Each mouth buffer
       hangs on the net that feeds its nearest leaf buffer, and the tree
       builder held only the registers' clock pins to the limit. Those nets
       carried 18 to 28 leaf buffers over 130 to 200 um, and on sign-off's
       SS extraction 45 clock pins read over 50 ps, 63.4 ps at port 2's
       mouth buffer, while sign-off's ``electrical`` and ``clocks`` checks
       passed, since neither reads those pins against the clock limit.
     - high
     - The tree's nets are held to a fanout of 16 while it is built, and the
       driver of every clock net over 40 ps at the placement estimate is
       sized up; 40 ps is the 50 ps limit less the 9.2 ps measured from that
       estimate to sign-off's extraction (plan, section Clock tree). Clock
       nets above the leaves are held to M6 and M7.
     - the clock slew check on sign-off's extraction in ``make signoff``, and
       on the flow's extraction in CI
   * - DR-21
     - Two upright receive buffers need 93.6 um of height against an 81 um
       north strip. Turned R90, their 512 data pins would lie on a horizontal
       edge at 0.048 um, and the V4 cuts to reach them would stand 0.024 to
       0.027 um apart against a spacing of 0.034 um.
     - high
     - The four buffers stand upright side by side, port 0 to the west, each
       with a 22 um register column in front of its pin edge. Revision 2 put
       them 8 um above the macro row; revision 3 puts them flush with the
       north edge, so that a corridor of 34 um runs under them. The floorplan
       generator places them and counts the horizontal tracks under and over
       them before placement.
     - floorplan check (positions, orientation, port order, columns);
       global-route overflow at the buffer row; sign-off setup and hold on the
       port paths
   * - DR-22
     - Port 1's buffer measured 2.25% of drop on VDD about 33 um from a VDD
       pad. Along the north edge the four buffers would stand about 34 um
       from the VDD pad row at y = 225 um, with the strip's load rising from
       about 76 to 83 mW, which scales to about 2.4% and leaves little of the
       3% limit.
     - medium (estimate)
     - Revision 2 stood the buffers along the macro row. Revision 3 moves
       them to the north edge for the corridor under them (DR-21) and makes
       the mesh denser there. The generator solves the whole die's M8 and M9
       mesh, fed at the pads' straps, with each buffer's power drawn under
       its own outline, and chooses the grid against a 2.4% target per rail
       before placement, among pitches that keep the strap spacing.
     - sign-off ``ir`` with the drop by region in the run record
   * - DR-23
     - With the buffers at the north edge, the Power section still gave the
       drop of revision 2 (1.93% at the north edge, 0.88 to 1.09% at the
       buffers) and no pitches for the north strip. The only figure for the
       new place, 2.5 to 2.6%, is over the block's 2% share, and the model
       read 0.6% low under dense logic.
     - high
     - The Power section gives the new pitches (M9 at 50 / 9 um, M8 at 6.0 um
       over the north strip) and the generator's estimate per region, and
       says that the block's 2% share is missed at the line buffers' north
       mouths, which leaves the parent about 0.6%.
     - sign-off ``ir``; integration notes for the parent's share
   * - DR-24
     - The floorplan check's rules in the Verification table (a gap of 25 to
       28 um, die ports in the west 35%) did not match the floorplan (a gap
       of 31 um, die ports up to x = 225 um).
     - medium
     - The table now states the rules that the check holds: a gap of 30 to
       33 um, die ports in the west 60%, buffers flush with the north edge.
     - floorplan check on the placed and routed design
   * - DR-25
     - Port 1's pins and some of port 2's face port 0's column and buffer.
       Straight east over buffer 0, about 824 nets would meet 731 tracks of
       M6, so a hundred or more must drop through port 0's 20.9 um column.
     - low
     - The generator prints, for each buffer, the facing pins of ports
       further east and the read data that pass it, beside the tracks over
       it and in the corridor (buffer 0: 433 pins and 256 bits against 731
       M6 tracks over it). ``make buffer-crossings`` counts the routed nets
       across each buffer, its column and the corridor.
     - sign-off ``electrical`` and ``routing`` in the north strip
   * - DR-26
     - The Repair margins section still placed the late transition misses in
       the rows under the receive buffers, which revision 3 removed.
     - low
     - The section now describes those rows as revision 2's and the ECO as
       it stands.
     - none (text)

Status
------

A row is closed when its test or run exists and passes on the committed
design. The function rows rest on the testbench runs, which pass on the RTL
of commit ``be69adb`` (sign-off's bench check on release 1.5, 16 of 16 items,
and ``fill_bound`` at two and five lanes), the
lane unit test, the protocol models and the RTL assertions. The layout
rows rest on the routed block and its sign-off run.

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - DR-1 to DR-6, DR-9, DR-10
     - closed by the named bench runs, which pass
   * - DR-7
     - closed by the lane unit test and the pipeline model; the bench cannot
       see rotation phases at the ports
   * - DR-8
     - closed by the lane's no-bubble assertion, the fill figure of the
       workload run, the plan's cycle table and its one-die fill table
   * - DR-11
     - closed: the floorplan check passes on the placed design, the die-port
       pins keep their sides, and sign-off's setup and hold on the port paths
       pass
   * - DR-12
     - closed: sign-off's ``ir`` check, fed at the 120 bump points of each
       rail, measures 2.36% on VDD and 2.54% on VSS against the 3% limit on
       release 1.4 (run record Clock-net transitions); release 1.0 read
       2.71% and 2.76%
   * - DR-13
     - closed: with revision 2 no net crosses the row (floorplan check, 0 of
       132,755 nets on the routed design of release 1.4), sign-off's
       ``electrical`` check passes on release 1.4 with no data pin over
       75 ps at any corner, and the clock slew check reads no clock pin over
       50 ps, the trunk's included (run record Clock-net transitions)
   * - DR-14
     - closed again by release 1.4 (DR-14 reopened): ``make signoff`` on
       ``4ed4a2d`` reads every one of the 18,187 clock pins at or under
       50 ps in both modes at SS, TT and FF on sign-off's extraction, 45.5 ps
       at worst, and the mouth buffers' inputs 41.6 ps at worst; sign-off's
       ``clocks`` check passes (run record Clock-net transitions). Before
       that it was closed on release 1.3 as follows. Each macro clock pin has
       its own leaf buffer, and sign-off's ``clocks`` check passes. The write
       path's report of release 1.0 showed
       the macro's clock 47 ps ahead of the register that writes it, which
       looked like a leaf balanced to its neighbours rather than to its
       writers. Timed without the derates, the 20 macro leaves arrive at
       300.3 to 320.0 ps at SS and the rotation registers at 305.2 to
       305.4 ps, so the balance holds; the 47 ps are the grade's derates on
       the 150 ps of tree that the two do not share (run record Closure at
       the causes)
   * - DR-21
     - closed: on release 1.3 (revision 3, buffers flush with the north edge)
       the floorplan check passes on the placed and routed design, detailed
       routing ends with no violations, and sign-off's ``electrical`` and
       ``slack`` checks pass
   * - DR-22
     - closed: sign-off's ``ir`` check passes on release 1.3, 2.28% on VDD at
       port 2's receive buffer and 2.38% on VSS at the west line buffer's
       north mouth, against the 3% limit; the block's 2% share is missed, so
       the parent has about 0.6% left (integration notes)
   * - DR-23
     - closed as DR-22; the Power section gives the pitches and estimates of
       revision 3
   * - DR-24
     - closed: the Verification table states the check's rules, and the check
       passes on release 1.3
   * - DR-25
     - closed: on the release layout 364 nets cross buffer 0 on M6 (50% of
       its 731 tracks), 776 its register column (26% of the tracks on M2, M4
       and M6) and 985 the corridor under it (47%); the corridor is fullest
       under buffer 3, 1,180 nets (57%, M6 at 70%). Detailed routing is
       clean and no pin in the north strip is over the transition limit
       (run record Closure at the causes, section Demand at the receive
       buffers)
   * - DR-26
     - closed (text)
   * - DR-15 to DR-20
     - closed by the named bench runs, which pass; ``fence_reposts`` and
       ``first_flip`` failed on the RTL before the fixes of DR-16 and DR-20
