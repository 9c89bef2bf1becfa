Scanout assembler plan
======================

The scanout assembler (``scanout_assembler``) builds one display pipe's pixel
stream from tiles that the GPU dies keep in their own memory. It asks each die
for the 8 x 4 tiles of the screen regions that die renders, decodes every tile
in one of ``LANES`` decoder lanes, writes the pixels into a line buffer of two
4-line bands, and sends the lines to the pixel clock two pixels at a time.
Region fences decide at each frame whether the next frame is shown or the
last one is repeated. The block is one flat level on the ASAP7 kit, with a
1.35 GHz core clock and a 594 MHz pixel clock. ``LANES`` is 2, the value that
the synthesis sweep chose (see Size), and the RTL accepts 2 to 5.

What is seen at the ports and in the registers is defined in the interface
specification (Scanout assembler interface). This plan explains how the block
does it, how big it is, where it sits and how we check it.

The RTL is frozen at commit ``be69adb``, after the changes that the first
routed timing and the reset, grid and fill defects found at the ports asked
for. A later RTL change needs a reason from a report, a
review or a failing test, given in its commit.

Data flow
---------

A 3840 x 2160 frame is 540 bands of 4 lines, and a band is 480 tiles wide.
While one buffer band is displayed, we fill the other with the next screen
band. During vertical blank both buffer bands are filled with bands 0 and 1
of the coming frame. A tile passes these units in order.

1. The request generator (``request_gen``) walks the 480 columns of the band
   being filled. A four-stage pipeline finds each tile's region in the
   displayed 8 x 8 region grid and the die that the displayed region map names
   for it (see Fence control), and pushes a request into that die's 8-entry
   queue. The walk stalls while the queue is full.
2. Each die port (``die_port``) sends requests from an output register whose
   load enable is the only logic behind ``die<p>_req_ready``. Tile beats are
   registered at the pins and written into the port's 64 x 256 receive
   buffer. The buffer has one port and a write always wins, so reads use the
   free cycles. A read moves a beat into a 2-beat prefetch FIFO and returns one
   credit. On average a port therefore carries at most half a beat per cycle.
3. The tile dispatcher (``tile_dispatch``) takes whole packets from the
   ports. A tile goes to a free lane (any port to any lane, round robin), a
   fence goes to fence control, and configuration packets and status reads
   from port 0 go to the configuration registers (``config_regs``). A tile
   whose frame and band are not those of a band being filled is read out,
   dropped and counted, so its credits still come back.
4. A decoder lane (``decoder_lane``) unpacks the coefficients into its tile
   store, runs the inverse vertical and then the inverse horizontal lifting
   step, and writes the 32 pixels as 16 SEC-DED coded pixel pairs, one pair
   per cycle.
5. The write crossbar (``write_xbar``) steers the lane outputs to the 8 line
   units (2 bands x 4 lines, each an even and an odd macro). A fixed rotation
   in slots of 4 cycles matches lanes to lines. In slot ``s`` lane ``i``
   writes line ``(s + i) mod M`` with ``M = max(4, LANES)``, so no two lanes
   ever want the same line and nothing is arbitrated. With two lanes ``M`` is
   4, and two lines of each slot stay unused.
6. Fence control (``fence_ctrl``) keeps a 480-bit completion bitmap for each
   buffer band and the 64 region fences of two candidate frames. A band is
   displayed when its bitmap is full or at its deadline, and from then on it
   takes no writes. Flips, repeats and the frame deadline follow the
   interface specification, section Frame sequence.
7. Scanout (``scanout``) reads one pixel pair per cycle from the displayed
   line unit while the pixel FIFO has room, corrects single-bit errors and
   packs 60-bit words. A read reaches the FIFO 6 cycles after its address
   register is loaded.
8. The pixel FIFO (``pixel_fifo``) holds 16 words in flops and crosses to the
   pixel clock with Gray pointers. The display side (``display_port``) loads
   its output registers whenever they are empty or ``disp_ready`` takes the
   word, so the ready input drives only load enables and the FIFO pop (DR-1).

Every unit carries the fill epoch (frame tag and band) with its work. The
crossbar checks it again at the write, because a deadline or a repeat can
change what a buffer band holds while a tile is still inside a lane.

Two rules keep the memories simple. A buffer band is either being filled or
being displayed, never both, so a line buffer macro never sees a read and a
write in one cycle. Both macros of a line unit share one address, so a unit
is written and read as one 78-bit word.

After a core reset the crossbar first clears the line buffers. For 2,048
cycles it writes the blank code word 0 into one word of all 16 macros per
cycle, and fence control decides no frame until it is done. The SRAMs power up
with random words, and without the clear a band shown before all its tiles
had landed would show them and count most of them as ECC errors. During the
clear the rotation registers hold 0, so the pin multiplexers pass zero data
and the clear address goes in by an OR on the write address. The slot counter
starts when the clear ends, and the lanes are idle until then because nothing
is requested before the first frame start.

Tile dispatcher
---------------

Each port has a two-beat flop buffer in the dispatcher, a head register and a
skid register. The ready to the die port comes from a flop and every beat
lands in a register, because the beats of ports 2 and 3 come from the south
strip, cross the macro row and must land in a register on the far side (see
Floorplan). The packet at the head is parsed in order. Its header is held
while the packet is handled, the width fields are summed in pairs as the
header is taken, and in the next cycle the pairs are added and the length
check is registered. A tile therefore always enters ``WAIT``, and a
malformed one leaves it for ``DROP`` in its first cycle there, before any
lookup. The epoch check of the held header is registered every cycle.

A legal tile of a writable buffer band waits at the head of its port for a
lane. One shared lookup serves a waiting port per cycle, in round robin over
the ports. It reads the column's completion bit into a register, and in the
next cycle it binds a free lane (round robin over the free lanes) or drops
the tile if the bit is already set. The bound port then streams its beats
into the lane. Each lane holds its bound port one-hot, in one register copy
for its controls and one for each 64-bit quarter of the beat, so no select
bit of the lane multiplexer drives more than 64 bits. Everything that is not
passed on is read out by its length field and dropped. Fences go to fence
control one per cycle, in round robin over the ports, so a fence never waits
for a lane.

The dispatcher is 10,884 cells and 2,467 flops at two lanes, 2,048 of the
flops in the port buffers (synthesis run record, Synthesis and the choice of
LANES).

Decoder lane
------------

The lane holds one tile at a time in a store of flops. A second tile store
would push the lane past the 2,000-flop bound, so tiles do not overlap inside
a lane and the next header is taken only after ``done``. The lane's control
is one flag per phase (idle, unpacking, vertical, aligning, horizontal) and a
step counter. Controls with a wide fan-out, such as the stage source, the
coefficient group and its widths, and the slot alignment, are decoded one
cycle early into flops, so that the wide paths start at registers. A tile
goes through these phases.

Header
   Beat 0 is taken while the lane is idle. Its tags are registered, and its
   twelve 4-bit widths are loaded into the unpacker's width register.

Unpack
   A group of 8 coefficients at ``w`` bits fills exactly ``w`` bytes, so every
   group boundary falls on a byte. We cut two groups per cycle, (0, 1) up to
   (10, 11), from a 56-byte window made of the beat at the input and the upper
   24 bytes of the previous beat, which is enough because two groups are at
   most 24 bytes. Positions are kept relative to the window, so the beat
   checks compare against constants. The width register shifts by one pair at
   each cut, so the widths of the current pair always sit at the same place.
   The ready and the checks that make a cut are flops, loaded with the checks
   of the next cycle. A beat is taken once no remaining pair ends inside it.
   The two fields of a cut go into the stage register, and in the next cycle
   they are sign-extended by their one-hot widths and written into the store.

Vertical step
   Steps 0 to 7 compute the two even outputs of each of the 8 columns, and
   steps 8 to 15 the two odd outputs, which read the new even samples. Each
   operation chooses five neighbouring samples (mirrored at the tile edge) in
   one cycle, reads them into the stage register in the next, and writes two
   results per channel back into the store in the third. Six lifting units
   (two outputs times three channels) give 2 pixels per cycle.

Wait for the write slot
   The slot counter starts the horizontal step, so that each row is finished
   two cycles before the slot in which the rotation gives the lane that row's
   line. With ``M = 4`` a burst may start in any slot. With ``M = 5`` the
   fifth slot has no line, so a burst must start at line 0, which comes every
   20 cycles.

Horizontal step and write
   The step takes 25 cycles. In each slot it computes the odd outputs of the
   previous row and then the even outputs of this row, which keeps two cycles
   between an even output and the odd outputs that read it. The 16 writes
   fill the last 16 of the 25 cycles without a gap, in the rotated row order.

A pair takes three cycles from the store to the line buffer. We added the
middle register because the store read and the ECC encoders together did not
fit one period after placement (placement run record, Placement run, section
Figures).

.. table:: Write-out of one pair

   =====  ==================================================  ==============================
   Cycle  Logic                                               Register at the end
   =====  ==================================================  ==============================
   1      read mux across the store, picked by a one-hot      encode register (60 pixel bits,
          select that counts on in rotated row order, and     row, pair, valid)
          the level shift by 512
   2      two ECC encoders and the error injection mask       write port register
   3      write crossbar to the line unit                     line buffer macro
   =====  ==================================================  ==============================

We read "2 pixels per lane per cycle" as the rate of each lifting step and of
the write, not as the lane's sustained rate. The cycle table gives the
sustained figure. The measured rows come from the lane unit test
(``make -C tests/lane``, seed 1), which simulates the lane RTL with random
gaps between beats (Decoder lane unit test, section Results).

.. table:: Lane cycle table

   ======================================  ==========================================
   Phase                                   Cycles
   ======================================  ==========================================
   Header (beat 0 accepted)                1
   Unpack                                  6, plus any wait for beats
   Vertical step                           16
   Wait for the write slot                 0 to 3 (``M = 4``), 0 to 19 (``M = 5``)
   Horizontal step and write               25, the 16 writes in its last 16 cycles
   Header to ``done``, beats without gaps  48 to 51 (``M = 4``), up to 67 (``M = 5``)
   Header to ``done``, random beat gaps    mean 50.6, max 64 (``M = 4``, measured)
   Back-to-back 5-beat tiles, per tile,    48 (``LANES`` up to 4), 60 (``LANES = 5``),
   lane unit test                          measured
   Back-to-back tiles, per tile, block     52 (``LANES`` up to 4), 60 (``LANES = 5``),
                                           measured
   ======================================  ==========================================

Back to back, a tile takes 1 + 6 + 16 + 25 = 48 cycles. That is 12 slots, so
with ``M = 4`` the next burst finds its slot at once. With ``M = 5`` the
rotation repeats every 20 cycles and 48 rounds up to 60. One-beat tiles take
as long, because the unpacker always makes its 6 cuts.

In the block the next header comes at the earliest one cycle after ``done``,
because the dispatcher binds a lane only once it is free. The next burst then
misses its slot by a cycle and waits for the following one, so a lane takes
52 cycles a tile with ``M = 4``. With ``M = 5`` the extra cycle still fits in
the 60. With four dies that answer 2 cycles after a request, so that a tile
always waits for every lane, we measured 52.0 cycles a tile on average at two
to four lanes and 60.0 at five, with 5-beat tiles. The workload run, whose
tiles have 1 to 5 beats, also gives 52.0 (Sustained fill).

.. table:: Lane flops, counted from ``rtl/decoder_lane.sv`` and ``rtl/lane_unpack.sv``

   ====================================================================  =========
   Group                                                                 Flops
   ====================================================================  =========
   Tile store (3 channels x 32 samples x 12 bits)                        1,152
   Stage register (unpack fields or 15 lifting samples)                  192
   Beat tail (24 bytes)                                                  192
   Width register (12 x 4 bits, shifted at each cut)                     48
   Tile fields (frame, band, column, buffer band)                        28
   Encode register (valid, row, pair, 60 pixel bits)                     65
   Write port (valid, band, line, address, 78 data bits, injection hit)  94
   Unpacker positions, counts and registered checks                      54
   Lifting selects and store targets                                     56
   Coefficient group and widths of the registered cut                    30
   Write-out select and counts                                           21
   Phase flags, step counter and slot alignment                          20
   Total                                                                 1,952
   ====================================================================  =========

Synthesis of the whole block gives the same 1,952 flops for each lane, and
16,017 and 15,873 cells in 2,180.7 and 2,177.5 um2 for the two lanes
(synthesis run record).

Sustained fill
~~~~~~~~~~~~~~

A tile is 32 pixels, so a lane sustains 32 / 52 = 0.615 pixels per core
cycle back to back in the block, and 32 / 60 = 0.53 with five lanes. The lane
unit test's 48 cycles would give 0.67. Scanout drains 0.88 pixels
per core cycle during active pixels (1.188 Gpixel/s at 1.35 GHz). A band of
480 tiles is displayed for 4 lines of 5,000 core cycles, 20,000 cycles in all.

The worst case for a band is one die serving every region with 5-beat tiles.
Its port then carries 480 x 5 = 2,400 beats, in 4,800 cycles at half a beat
per cycle and in up to 7,200 as measured below, and each lane needs ``T``
cycles per tile (56, 64 with four lanes and 80 with five, derived under Frame
deadline).

.. table:: Fill rate and band fill time in cycles, as a share of the display time

   ======  ==========================  ===============  =======================  ==================
   LANES   Pixels per cycle, lane and  Total over 0.88  Band fill, back to back  Band fill, one die
           total
   ======  ==========================  ===============  =======================  ==================
   **2**   0.615, 1.23                 1.4              12,480 (62%)             13,440 (67%)
   3       0.615, 1.85                 2.1              8,320 (42%)              8,960 (45%)
   4       0.615, 2.46                 2.8              6,240 (31%)              7,680 (38%)
   5       0.53, 2.67                  3.0              5,760 (29%)              7,680 (38%)
   ======  ==========================  ===============  =======================  ==================

A band fill is 480 tiles times the cycles per tile over ``LANES``, for
example 480 x 52 / 2 = 12,480 back to back and 480 x 56 / 2 = 13,440 in the
worst case with the block's two lanes.

Back to back the lanes set the fill time. Two lanes still fill a band in two
thirds of its display time in the worst case. With one die, four and five
lanes wait for its port instead. The port hands out a 5-beat tile every 12 to
15 cycles, depending on the latency of the die's beat link. The receive
buffer has one port and gives the returning beats' writes priority over its
reads, and that latency decides which reads a write displaces. Four lanes
need a tile every 13 cycles and five every 12. A lane whose tile comes after
its slot waits for the next one, 4 cycles later with ``M = 4`` and a whole
rotation of 20 cycles later with ``M = 5``. A fifth lane therefore gains
nothing in the worst case.

We measured fills of bands 0 and 1 from one die with 5-beat tiles in the
testbench's ``first_flip`` run, with the die answering 1,950 cycles after
each request over beat links of 0 to 8 cycles at two lanes, 0 to 24, 32, 40
and 63 at three, and 0 to 40, 48, 56 and 63 at four and five. The lane
figures are the cycles between a lane's bursts.

.. table:: One-die fill of bands 0 and 1, 5-beat tiles, 960 tiles

   ======  ==============  ===============  ===========  ====================  ===========
   LANES   Port, cycles    Lane, cycles a   Slowest      First request to      FILL_CYCLES
           between tiles   tile, mean       tile         last credit, longest
   ======  ==============  ===============  ===========  ====================  ===========
   **2**   26.0            52.0             56           26,943                28,880
   3       17.3 to 18.0    52.0 to 54.0     56           19,274                19,920
   4       13.0 to 15.0    52.0 to 59.9     60           16,381                17,360
   5       12.0 to 15.0    60.0 to 74.8     100          16,375                17,360
   ======  ==============  ===============  ===========  ====================  ===========

The longest fills at four and five lanes came with a 7-cycle link, where the
port took 15.0 cycles a tile. A link of 4 cycles gave 13.0 cycles a tile and
at five lanes 65.0 cycles a tile a lane, 14,479 cycles from the first request
to the last credit. At five lanes one lane can miss its slot for every fourth
tile and take 100 cycles for it, but the port then hands those tiles to the
other lanes, so the fill is no longer.

The workload run of the testbench at ``LANES = 2`` measures both rates. At
each frame start it times the fill of bands 0 and 1, from the first beat of
their tiles to the credit of the last beat, and its fill figure is 32 pixels
a tile over the lane count and those cycles. The run filled 2,880 such tiles
in 74,876 core cycles over three frame starts, 52.0 cycles a tile a lane.
Its four dies keep a tile waiting for every lane, so 0.615 is the lane's own
rate in the block, 32 / 52, and not a loss to waits for tiles or beats.

.. table:: Workload run at LANES = 2

   ================================  ========  ============================
   Figure                            Measured  Compared with
   ================================  ========  ============================
   ``scanout_gpixels_per_s``         1.188     1.188 over whole active lines
   ``fill_pixels_per_lane_cycle``    0.615     0.615 back to back
   ================================  ========  ============================

Frame deadline
~~~~~~~~~~~~~~

The flip happens as soon as the pending frame's fences are all in and the
displayed frame has ended, so the frame deadline is only the latest point. It
must leave time to fill both buffer bands from one die with 5-beat tiles::

    FILL_CYCLES = 2000 + max(9600, 960 * T / LANES)

Here 960 is the number of tiles in two bands, 9,600 cycles carry their 4,800
beats at half a beat per cycle, and 2,000 cycles cover the die's round trip.
``T`` is the most a lane takes per tile on average over such a fill, from
the one-die measurements under Sustained fill. It is 56 for two and three
lanes, where the lanes set the pace (52 on average, 56 for the slowest
tile). With four and five lanes the port sets it. At 15 cycles a tile it
gives every lane a tile each 60 cycles with four lanes and each 75 with five.
``T`` is 64 with four lanes, one slot more, and 80 with five, the next whole
rotation. Both give 17,360 cycles, about 980 more than the longest fill
measured. A CTA-861 4K120 line is 4,400 pixels at 1,188 Mpixel/s,
which is 3.704 us or 5,000 core cycles. With 90 blank lines the latest legal
``deadline_line`` is ``90 - ceil(FILL_CYCLES / 5000)``.

.. table:: Latest legal frame deadline at 90 blank lines of 5,000 cycles

   =====  ==  ================  ===========  =====  ====================
   LANES  T   Lanes, 960 tiles  FILL_CYCLES  Lines  Latest deadline_line
   =====  ==  ================  ===========  =====  ====================
   **2**  56  26,880            28,880       6      84
   3      56  17,920            19,920       4      86
   4      64  15,360            17,360       4      86
   5      80  15,360            17,360       4      86
   =====  ==  ================  ===========  =====  ====================

The configuration registers derive ``T`` (``TILE_CYCLES``) and
``FILL_CYCLES`` from ``LANES`` in ``rtl/config_regs.sv``, and they refuse a
TIMING write that breaks this rule (interface specification, section
Configuration registers). The check takes three pipelined cycles before the
write lands. The reset TIMING has the latest legal deadline, line 84 at two
lanes.

Fence control
-------------

Fence control keeps the table of the two buffer bands and the frame sequence.
At two lanes it is 8,392 cells and 1,680 flops (synthesis run record). Most
of the flops are in the two 480-bit bitmaps, in the 64 fence bits and their
2-bit ports for the pending frame and for an older candidate frame, and in
the 128-bit displayed map.

Completion and band locks
~~~~~~~~~~~~~~~~~~~~~~~~~

Each buffer band carries an epoch (frame tag and band), a writable bit and its
bitmap. A lane pulses ``done`` in the cycle after its sixteenth pair, so a
tile whose rotation starts at row 2 cannot complete its band before rows 0
and 1 are written (DR-7). A completion that passes the check below lands in
the bitmap one cycle after the pulse, and the full flag follows in two
registered steps over 16 groups of 30 columns. A done pulse that fails the
check counts as a dropped tile.

Three rules keep a pair out of a band that scanout reads or that holds
another epoch. The pipeline model found each of them (Tile protocol models,
section Decisions, items 10 to 12).

.. list-table:: Pipeline rules
   :header-rows: 1

   * - Rule
     - How the RTL keeps it
   * - A band is locked at least 2 cycles before scanout reads it.
     - Fence control decides the lock (full bitmap or deadline) in one cycle,
       its writable bit falls in the next and the crossbar's registered
       gating flag in the one after, so a pair may still land in the cycle
       after the decision. The grant to scanout is registered in fence
       control and again in scanout, which starts its first read of the band
       3 cycles after the decision.
   * - A buffer band is unwritable for at least one cycle before it takes a
       new epoch.
     - At a frame start the writable bits fall in the cycle after the
       decision, and the new epochs come one cycle later. A pixel reset that
       cuts a fill short clears them the same way. A band that is refilled
       after its read-out has been unwritable since it was displayed.
   * - A lane's completion counts only if all 16 of its writes were enabled.
     - The crossbar keeps a sticky intact flag per lane, set while the lane
       is idle and cleared by any write cycle whose gating flag is low. Fence
       control sets the column bit only if the flag is still set, the lane's
       epoch equals the band's registered epoch and the band is writable.

Fences and the region map
~~~~~~~~~~~~~~~~~~~~~~~~~

A fence sets its region's bit when its tag is the pending frame's, and fence
control records beside the bit the port on which the fence arrived. At the
flip the recorded ports become the displayed map, from which the request
generator asks for the frame's tiles, and a repeat keeps that map. There is
no MAP register, and the configuration registers refuse writes to its
address. A map written by die 0 cannot be tied to the frame it belongs to,
and the message model found a core reset after which a frame flipped with
another frame's map (Tile protocol models, section Counterexamples, item 2).
A die therefore fences exactly the regions it renders.

The second set of fence bits and ports belongs to an older candidate, the
frame before the pending one. In the no-frame state both sets are in use
(see After a core reset). With a frame displayed the pending frame is the
one after it, and the older set is only opened by a fence for the frame after
the pending one: that frame becomes pending and the old pending bits move to
the older set. Such a fence comes only after a core reset in which one die
lost a release. If the first flip after the reset takes the older frame, which
only that die still held, a die that had taken the release can already hold
the second frame after it and post its fences. Without the second set those
fences would be dropped, the die would never send them again, and the display
would freeze on repeats of the next frame.

How far apart the dies can be is bounded by two rules. A die holds at most
two frames and renders frame ``f + 2`` only after a release of ``f``, and a
flip waits until every die has taken the release of the flip before. Each
port reports a release as open while it sits in the holder or in the output
register, and fence control registers the OR of the four. The dies then hold
at most three consecutive frames between them, and the two sets hold the two
newest. A die that holds ``req_ready`` low while a release is offered delays
the next flip, so a frame can be repeated for that reason alone.

The grid is handled like the map. Every fence carries its frame's grid, and
fence control keeps a grid copy beside each of the two fence sets. A fence
that is taken for a candidate writes that candidate's copy, the copy moves
with the bits when the pending set becomes the older one, and a flip loads
the flipped candidate's copy into the displayed grid, which the request
generator reads. The configuration registers refuse GRID_COLUMNS and
GRID_BANDS as they refuse MAP. A written grid has the same fault as a written
map: after a core reset with two candidate frames it is right for at most
one of them, whatever the order of die 0's writes. After a core reset the
displayed grid holds ``cb[k] = 60 (k+1)`` and ``bb[k] = 68 (k+1)``, which
nothing reads before the first flip.

The grid is 133 bits wide, so we register it at every step. The dispatcher
registers the granted port's grid bits beside the fence's tag and region,
fence control holds them once more, and the candidate copies are written in
the cycle after the fence from that hold and from three registered write
flags (to the pending copy, to the older copy, pending to older). The wide
write enables thus come from flops and stay off the fence decision. The late
write cannot meet a decision, because a fence holds off the decision in the
next cycle while the complete flags catch up, and an assertion checks this.
The displayed grid is loaded at the flip pulse, one cycle after the decision,
with a registered flag that picks the older candidate's copy. A fence taken
in the decision cycle writes its copy only at the end of the following cycle,
so the flipped frame's copy is still there when it is loaded.

Flips and releases
~~~~~~~~~~~~~~~~~~

A flip empties the request queues and then sends every die a release for the
frame before the one flipped in. A release frees the named frame and every
older one, so each port keeps a single release holder, and a newer release
replaces one that the die has not taken yet. A die answers every request of
a frame before it frees the frame, and it may hold ``die<p>_req_ready`` low
while a release is offered until it has done so. The next flip waits until
every die has taken its release (see Fences and the region map).

After a core reset
~~~~~~~~~~~~~~~~~~

After a core reset fence control is in the no-frame state and scanout sends
blank frames. Every die re-posts the fences of the two frames it holds, so
fence control keeps fence bits and ports for two candidate frames. These are
the pending frame, whose tag follows the newest fence, and the frame before
it. A fence one tag ahead moves the pending bits to the older candidate, and
a larger jump clears them. At the decision the pending frame flips in if it
is complete, otherwise the older candidate if it is complete, and otherwise a
blank frame starts at the frame deadline.

No decision is made before the line buffer clear has ended, 2,048 cycles
after the reset. After the reset fence control waits in ``WAIT_VBLANK`` for
the first rise of ``disp_vblank`` (a blank already under way when the
synchronizer settles does not count) and then in ``ENDED``, where a complete
candidate flips in until ``deadline_passed`` is set and a blank frame starts
instead. After a blank frame ``ENDED`` comes back when its last word has left
scanout, near the end of its last active line. So the first flip falls between
that point and the frame deadline, which the reset TIMING puts at line 84 of
90. With a display whose vertical blank is as long as the reset TIMING's, the
fill of bands 0 and 1 gets at least ``FILL_CYCLES`` as after any flip. A late
tile in the first frame shows the blank words of the clear.

The first flip, to frame ``f``, releases ``f - 1`` like every flip, which
matters here because a release sent before the reset may have been lost
(Tile protocol models, section Counterexamples, item 3). A die takes the
resync message only once every beat it sent before has reached the port, and
it sends no beat while the resync is offered (same section, item 1). The port
ignores beats until the cycle after its resync message has been taken.

Resets between the clocks
~~~~~~~~~~~~~~~~~~~~~~~~~

Each reset may fall at any time and is released through a two-flop reset
synchronizer of its own clock. The pixel FIFO is the one unit that sees both,
and each of its sides is held in reset while the other domain is. The two
directions are built differently, because only the display side must stop at
once.

The core reset enters the pixel clock through a reset synchronizer
(``u_read_peer_reset``), whose output falls with the reset. It gates the
FIFO's valid at once, so the display is handed no word after the reset, and it
clears the read pointer and the display port's frame alignment on the next
pixel edge. The display port's output word and first flag load from the FIFO's
head flag, which moves only on pixel edges. Of the flops outside the core
reset, only ``disp_valid`` therefore sees the reset between edges. If the reset
falls in its setup window, ``disp_valid`` settles either way within the pixel
cycle, and it is always paired with a whole word: the next FIFO word, as if the
reset had come just after the edge, or none. A word already in the output
register stays valid until the display takes it, so the output registers are
not cleared by the core reset.

The pixel reset enters the core clock as a level through a two-flop
synchronizer (``u_write_peer_sync``), so its assertion and its release both
reach the FIFO's write side and fence control on core edges. The write side may
take words from scanout for two more cycles. They are dropped with the write
pointer's reset, and the read side is in its own reset by then. Fence control
registers the level once more before it gates the frame decision, so a flip is
made whole or not at all. The sign-off crossing list names this synchronizer as
the pixel reset's only way into the core clock.

.. table:: Where one domain's reset reaches the other clock

   ========================== ===================================== ================================
   Source                     Reaches                               As
   ========================== ===================================== ================================
   core reset                 ``u_read_peer_reset``                 asynchronous clear
   ``u_read_peer_reset``      FIFO valid, then ``disp_valid``       gate, settles with a whole word
   ``u_read_peer_reset``      read pointer, frame alignment         synchronous reset, held at least
                                                                    one more pixel edge
   pixel reset                ``u_write_peer_sync``                 data of a two-flop synchronizer
   ``u_write_peer_sync``      write pointer and level, fence        synchronous, core clock
                              control's ``abort``
   ========================== ===================================== ================================

The request valid and tile credit of each die port and ``disp_valid`` and
``disp_first`` clear asynchronously with their own domain's reset, so they are
low from the moment it is asserted. These ten flops have no scan twin and stay
out of the chains.

Coefficient bounds
------------------

The lane keeps coefficients in 12 bits signed. We took the bounds from the
reference model by running ``python3 model/bounds.py`` (4 s). It carries the
10-bit input range through both forward steps by interval arithmetic, which
gives a sound bound, and then searches for the extremes that real tiles
reach. The search tries every 0/1023 pattern of the pixels that a coefficient
depends on, then improves the best pattern one pixel at a time.

.. table:: Coefficient range of 10-bit channels

   =======  ==============  =============
   Subband  Interval bound  Reached
   =======  ==============  =============
   LL       -2046 to 2046   -1150 to 1151
   HL       -2046 to 2046   -1534 to 1535
   LH       -2046 to 2046   -1534 to 1534
   HH       -2046 to 2046   -2046 to 2046
   =======  ==============  =============

The script ends with "12 bits signed suffice". HH reaches its bound and even
LL goes past 1023, so 11 bits would fail in every subband. A width field is
therefore at most 12. The largest tile is 112 + 12 x 8 x 12 = 1,264 bits, or
5 beats, and a flat mid-grey tile is one beat.

Memories and ECC
----------------

==============  ====================  =============  =====  =============================  ========
Memory          Macro                 Size (um)      Count  Use                            IR model
==============  ====================  =============  =====  =============================  ========
Line buffer     ``fakeram7_2048x39``  20.33 x 166.6  16     2 bands x 4 lines x even and   4 mW
                                                            odd, 1,920 of 2,048 words
Receive buffer  ``fakeram7_64x256``   33.25 x 46.8   4      one per die port, 64 beats of  6 mW
                                                            credit
==============  ====================  =============  =====  =============================  ========

At half a beat per cycle, 64 credits keep a die streaming while its credit
loop is under 128 cycles. The rest of the storage is in flops (tile stores,
request queues, prefetch and dispatcher beats and the 16 x 61-bit pixel
FIFO). The SRAMs sit behind the wrappers ``line_buffer_ram`` and
``receive_ram``. The kit's model of the 2048x39 macro ORs its writes and the
64x256 macro ships none, so we simulate both with behavioural models of our
own.

Each pixel is stored as a (39,32) SEC-DED code word over the 30-bit pixel and
2 spare bits, which are written as 0. The code is given bit for bit in the
interface specification, section Line buffer code. Every data column has
weight 3, so two errors always leave a syndrome of even weight and are never
taken for a single error. The spare bits are covered like the pixel bits, so a
flip there is corrected and counted too.

Nothing outside the block can reach the line buffers, so the ECC path would
be untestable on its own. The ECC_INJECT register arms a one-shot mask that
is XORed into one chosen write. The chip's safety diagnostics use it to prove
the correction and the error counters in the field, and production test uses
it the same way.

Size
----

We synthesized the whole block at the slow corner (SS, 740.7 ps core clock,
1683.5 ps pixel clock, the grade derates of the functional constraints) at
``LANES`` = 2, 3, 4 and 5, and the sweep decided ``LANES`` (synthesis run
record, Synthesis and the choice of LANES).

.. table:: Synthesis sweep

   =====  =======  =========  ======================  ===================================
   LANES  Cells    Registers  Area with macros (um2)  Placed cells (estimate)
   =====  =======  =========  ======================  ===================================
   **2**  78,226   15,727     70,769                  88,000 to 93,000
   3      95,961   17,702     73,116                  106,000 to 111,000
   4      115,239  19,672     75,624                  125,000 to 130,000
   5      134,028  21,656     77,977                  144,000 to 149,000
   =====  =======  =========  ======================  ===================================

The placed estimate adds 10,000 to 15,000 cells of hold repair, timing repair
and the clock tree. Two lanes come nearest the 82,000 placed cells of the
requirement, and sign-off fits about 110,000 cells in one level on our
machines, so ``LANES`` is 2. Two lanes still fill a band 1.5 times as fast as
scanout drains it (see Sustained fill).

.. table:: Cells by unit at LANES = 2 (synthesis run record, from ``scripts/unit_cells.py``)

   ===========================  ======  ======  ========================
   Unit                         Cells   Flops   Area (um2)
   ===========================  ======  ======  ========================
   ``decoder_lane`` 0           16,017  1,952   2,180.7
   ``decoder_lane`` 1           15,873  1,952   2,177.5
   ``die_port``, each of 4      2,846   1,139   2,010.0, with its macro
   ``tile_dispatch``            10,884  2,467   1,598.3
   ``request_gen``              658     112     93.7
   ``fence_ctrl``               8,392   1,680   1,161.9
   ``write_xbar``               103     40      17.8
   ``scanout``                  3,441   1,037   534.8
   ``pixel_fifo``               3,163   1,025   478.7
   ``display_port``             691     68      101.7
   ``config_regs``              2,903   834     437.1
   Line buffers                 821     0       53,748.0, 16 macros
   Reset synchronizers          6       4       1.6
   Top level                    3,983   0       212.5
   Total                        78,226  15,727  70,768.7
   ===========================  ======  ======  ========================

The die port row gives port 0, and the other three are within 35 cells of it.
The tile dispatcher and fence control came out at two to three times their
first estimates, because of the dispatcher's port buffers and the bitmaps
that fence control sets from each lane. The threshold mix is 81.9% RVT,
14.3% LVT and 3.9% SLVT cells.

The RTL of ``be69adb`` keeps a grid copy with each candidate frame, which adds
536 flops to fence control and 133 to the dispatcher and takes 266 from the
configuration registers. Its synthesis in ``make signoff`` of release 1.5
gives 79,380 cells and 16,296 registers (71,086.3 um2 with macros), with
fence control at 9,934 cells and 2,220 flops.

Synthesis's own estimate of the layout meets the clock with 1 ps to spare at
every ``LANES`` value, because it trades any spare time for area. It is not a
placed figure, and placement decides. The 82,000 cells of the specification
were an estimate before any placement, and the repair allowance above was
too small. The design's size at ``LANES`` = 2 is the routed count of floorplan
revision 2 (``scripts/cell_origins.py`` on the final DEF):

.. table:: Placed standard cells by origin (release 1.1 layout, without fill)

   ==============================  =======  ======
   Origin                          Cells    Share
   ==============================  =======  ======
   Synthesis                       74,309   57.0%
   Setup repair (buffers, logic)   35,133   27.0%
   Slew and load repair            17,055   13.1%
   Hold repair                     3,157    2.4%
   Clock tree and macro leaves     584      0.4%
   Gap, trunk and port buffers     136      0.1%
   Total                           130,374
   Taps and row ends               6,668
   ==============================  =======  ======

Against release 1.0 the count rose by 785 cells. The ECO's larger drivers
replace cells rather than add them, and its threshold swaps change no count.
Hold repair grew by 939 cells and setup repair fell by 613; we have not
traced that shift cell by cell. The groups named below hold most of the
rest, as before.

The lanes (22,684 and 23,367 cells), the dispatcher (18,388) and fence
control (11,619) hold most of the repair. The largest single group is the
``scan_en`` tree, 2,824 buffers to the 15,849 scan-enable pins, which the
75 ps transition limit needs in shift mode. Next come the die-port inputs,
3,959 buffers on 1,049 port nets, most of them hold cells, since each port
register takes its input 348 ps after the clock edge with no minimum delay
outside. Then the high-fanout selects of the dispatcher, fence control and
die port 3 (46 to 61 buffers each) and the resets (69 buffers on 13 nets,
down from the chains on one core reset flop before each unit had its own
reset stage).
None of these groups has a cause that allows removing it without changing
the function or the limits, so the figure above stands as the design's size.

Floorplan
---------

The outline was frozen with the RTL at 421.47 x 281.88 um (118,804 um2), a
core of 419.31 x 279.72 um inside a 1.08 um margin. It is a rectangle of
1.5:1 at 62% utilization of the synthesized netlist at ``LANES = 2``, cells
and macros together. The macros are 16 x 20.33 x 166.6 = 54,192 um2 of line
buffers and 4 x 33.25 x 46.8 = 6,224 um2 of receive buffers, 60,416 um2 in
all. The netlist's cells are 12,260 um2, every flop counted at the width of
its scan flop::

    core area  = (12,260 + 60,416) / 0.62     = 117,219 um2
    width      = sqrt(1.5 x 117,219)          = 419.32 um, 419.310 on the site grid
    height     = 419.310 / 1.5                = 279.54 um, 279.720 on the row grid
    die        = core + 1.08 um on each side  = 421.470 x 281.880 um

The floorplan generator (``flow/floorplan.py``) takes these figures as fixed
and reports the utilization of the netlist it is given (62.0% for the frozen
RTL).

Macro row
~~~~~~~~~

Two line buffers stacked (333 um) do not fit the core height, so all 16 stand
upright in one row across the die. A line unit is a facing pair. The even
macro is flipped (FN) and the odd one is not (N), so both pin edges face a
routing channel between them. The channels carry routing only, under a
placement blockage. The units stand back to back. From west to east they are
band 0 line 0, band 1 line 0, band 0 line 1, band 1 line 1 and band 0 line 2,
then past the keep-out band 1 line 2, band 0 line 3 and band 1 line 3. The two
units of one line take the same crossbar data and differ only in their write
enable, so side by side they keep each line's data and address bus short.
This order also spreads the SRAM current along the row.

The row stands 32 um above the core's south edge, from y = 33.072 to
199.672 um. The 20 x 20 um keep-out of the thermal and process monitor is
centered at 60% of the die width and at mid-height, at x = 242.892 to
262.892 um and y = 130.950 to 150.950 um, inside the row's height. The row is
split around it, 5 units west and 3 east::

    west: (242.892 - 3.0 - 3.0) / 5   = 47.38 um a unit, channel 47.38 - 2 x 20.33 = 6.72 um
    east: (418.470 - 270.892) / 3     = 49.19 um a unit, channel 49.19 - 2 x 20.33 = 8.53 um

The west group stops 3 um short of the keep-out and the east group 8 um, so
the gap between the groups is 31 um (see Crossing the row). The keep-out
holds no cells and no wires on M1 to M7. The power mesh on M8 and M9 passes
over it.

Strips
~~~~~~

The macros have their address, enables and clock pins at the top (140.6 to
164.7 um above their base), the write data in the middle (70.3 to 137.8 um)
and the read data at the bottom (0 to 67.5 um), all on M4. The first routed
run put die ports 2 and 3 in the south strip, and their 463 head-beat nets to
the dispatcher crossed the row in one piece with 250 to 430 ps of transition
(DR-13). So every wide bus now stays on one side of the row.

North strip (81.1 um)
   The four die ports with their receive buffers, pin registers and prefetch
   registers, the dispatcher, the request generator, the lanes, the write
   crossbar, fence control and the configuration registers. Scanout's walk
   over the bands (its band, line, word and unit counters, the in-flight
   count and the address stage) and its read-address registers sit here
   too, so each unit's address pins are driven from a register at its north
   mouth.

South strip (32.0 um)
   Scanout's capture registers at each unit's south mouth, the unit select,
   the ECC decoders, the pixel FIFO and the core reset synchronizer beside
   its pin. The pixel domain sits at the east end beside the display pins.

The placer starts every cell at the core's centre, inside the macro row, so
the generator makes each strip an exclusive placement region and every cell
joins one. The die ports have a region of their own over the receive
buffers, west of x = 225 um. Placed by wire length alone among the other
units, they spread east and split fence control into two clusters 250 um
apart, and the dispatcher and lanes followed. With their own region the
placement repair ended at -45 ps of setup slack against -146 ps. The units
join by instance name. A cell of no unit, such as a crossbar multiplexer or
glue, joins the region of most of the cells it shares nets with, and then a
cell of scanout whose every load is north moves north, so that no path
crosses the row twice in a cycle. The buffers that repair adds join the
region they stand nearest, or, when they stand over the row, the region of
their driver (``flow/region_members.tcl``).

Receive buffers
~~~~~~~~~~~~~~~

Two upright receive buffers (93.6 um) do not fit the 81 um strip, and turned
R90 their 512 data pins would stand 0.048 um apart on a horizontal edge,
closer than the V4 cuts allow (DR-21). So the four stand upright side by side,
port 0 to the west, at x = 21.984, 77.232, 132.480 and 187.728 um. Each has a
register column of 22 um in front of its pin edge, through which its 512 data
pins leave.

Revision 3 puts them along the north edge, flush with it (y = 234.0 to
280.8 um), where revision 2 had them along the macro row, 8 um above it
(y = 207.7 to 254.5 um). Between them and the row there is now one corridor
of 34 um (32.3 um of rows after the row's halo: 898 tracks on M2, 674 on M4
and 505 on M6), and over the buffers, whose obstructions end at M4, 731
tracks on M6. The generator prints these counts before placement, with the
demand east past each buffer: the die-port pins that face it but belong to a
port further east (433 at buffer 0, 109 at buffer 1, taking each port's 324
pins as spread evenly over its part of the edge) and the read data of the
buffers up to it (256 bits a buffer). On the routed release layout, 364 nets
cross buffer 0 on M6, half its tracks, and the rest take its register column
(776 nets, 26% of the tracks there) or the corridor (985, 47%). The corridor
is fullest under buffer 3, with 1,180 nets on 57% of its tracks and M6 at 70%
(``make buffer-crossings``).

The ports' beats run east to the dispatcher at x = 225 um, past up to three
other buffers, about 1,560 nets across the region's east edge after
placement. With the buffers along the row, the only low-metal way east was
the 8 um of rows under them or the 26 um above them, which stood away from the
logic and were almost empty. On the layout of release 1.2 the rows under the
buffers held 69 to 94% of their area in cells, global routing's overflow
gathered at x = 180 to 240 um and y = 200 to 230 um, and 61 of the 62 pins
over the transition limit at SS lay there, on nets routed 3 to 5 times their
bounding box. Along the north edge, release 1.3 has no pin over the limit
(run record Closure at the causes, section Receive buffers along the north
edge).

The cost is supply drop. The buffers now stand about 32 um from the VDD pad
row at y = 225 um, the last one inside the die (DR-22), and the grid's M9 and
M8 pitches over the north strip are denser (Power).

Two earlier placements are kept for the record. With the buffers on the row,
each between two channel mouths, the columns were 14.1 um wide and also held
the mouths. Global routing then reached 156% beside port 1's buffer with the
die ports mixed among the other units, and after the ports had a region of
their own, the repair after global routing drove the column of port 2's
buffer to 381% (85,757 of congestion in all). Lifting the buffers by 8 um
alone brought the congestion before repair from 5,122 to 383.

Crossing the row
~~~~~~~~~~~~~~~~

What still joins the strips is a few tens of nets: scanout's status to fence
control, the error counts, the pixel FIFO's fill, the vertical-blank and
peer-reset synchronizers, the configuration of the display timing, the units'
reset stages, the scan chains and ``scan_en``, and the core clock. No wire may
cross a macro, where it has no place for a repeater, so each such net gets
two buffers in the gap's cell rows before repair, one below and one above the
keep-out (``flow/crossing_buffers.tcl``), and the wire between them passes
beside the keep-out on M5 to M7. The buffers are fixed and the net between
them is kept as it is, so repair buffers each side on its own. The floorplan
check holds the rule that no net has pins both north and south of the row,
on the placed and on the routed design. A cell in the gap's rows counts as
neither side.

The gap's rows are meant for the crossing nets alone. Repair and
legalization still put buffers there for nets that start and end on one side,
mostly those into the line buffers' deep write pins: 1,108 cells on one run.
Such a wire ran down the gap and back up to its channel's mouth, and one write
path grew by 300 um for it. ``flow/keep_sides.tcl`` moves every cell in the
gap's rows whose chain ends on one side only to that side, after each
repair; with that the placement's worst setup slack went from -79 to -27 ps.

The gap's width follows from those nets and the clock trunk. Beside the
keep-out, M5 and M7 give 20.8 + 15.6 = 36.4 vertical tracks per um. The 3 um
on the west side and 8 um on the east side give about 400 tracks, of which
the power straps take about a sixth, for the crossing nets (64 on the last
placement) and the trunk's non-default tracks. The east group's channels
gave up 1.7 um each for it.

Pins
~~~~

.. table:: Pins per edge

   =====  ============================  ===========================================================
   Edge   Pins                          Place
   =====  ============================  ===========================================================
   West   1,296, four die ports of 324  the north strip's part, y = 200.672 to 280.880 um, die 0
                                        northmost, 20.05 um a port
   East   65, display                   y = 1.0 to 32.1 um, beside the south strip
   South  37, clocks, resets and scan   ``core_clk``, ``core_rst_n``, ``scan_en`` within 30 um of
                                        the keep-out, the scan ports within 60 um of it,
                                        ``pix_clk``, ``pix_rst_n`` east of them
   =====  ============================  ===========================================================

A scan chain in the north strip reaches the south edge only through the gap,
so its ports stand beside the gap. Placed along the whole south edge by wire
length to the chains' ends, ``scan_out[3]`` stood 180 um west of the gap and
missed its fifth of the period by 78 ps after the clock tree.

The die-port pins use M4 and M6, each at every second track, 0.096 and
0.128 um, which is 10.42 + 7.81 = 18.23 pins per um. The 80.2 um of the north
strip's edge then holds 1,462 pins, and the 1,296 die-port pins fill 89% of
them. The west group of the row stands 3 um from the west edge, so no pin
may face it (DR-11).

Clock tree
~~~~~~~~~~

The clock nets above the last level are routed on M6 and M7. The core clock
enters at the south edge beside the gap. Before the tree is built, its
registers north of the row are moved onto a trunk of two buffers in the gap's
rows, one at each end of the keep-out (``flow/cts_trunk.tcl``), and the wire
between them passes beside the keep-out. A trunk across the full 166.6 um of
macro would reach 62 to 68 ps at SS against the 50 ps limit (DR-13). The tree
builder traces through the trunk and balances the north tree below it against
the south tree, so both strips are built as one tree. The reset and
``scan_en`` nets cross the same way, through the crossing buffers.

Logic in the gap could route east and west only on M6, so a soft placement
blockage over the whole gap keeps global placement out, while the crossing
and trunk buffers stand in its rows. The rows under the keep-out and under
the channels are cut before the tap cells go in.

The macro clock pins hang on the register tree, not on a tree of their own.
A pin is 25 fF, so each gets its own leaf buffer at its mouth, balanced to
the registers that write it (DR-14). The pixel tree is small and stays in the
east end of the south strip.

On the routed block of release 1.0, without the derates, the 20 macro leaves
were clocked between 300.3 and 320.0 ps at SS, and the write crossbar's
rotation registers at 305.2 to 305.4 ps, so the westmost line buffer is
clocked 11 ps after the register that writes it. The write path's report
still shows the macro's clock 47 ps ahead of the register's. That is the
grade's 11.3% late and 5% early derate on the 150 ps of tree that the two do
not share, less 28.6 ps of pessimism removal, and any two registers as far
apart pay it too.

The tree builder would put the 20 macro clock pins on a tree of their own,
which on a trial run clocked them about 130 ps after the registers. So the
pins are taken off before the tree is built, and afterwards each gets a copy
of the nearest register leaf buffer, placed at its mouth and fed from that
leaf's input, so the macro is clocked at the same level as the registers
around it. A leaf here is any buffer of the tree, the trunk's included, that
drives registers, since the tree builder's names do not tell leaves from the
buffers above them. The tree is built of SLVT buffers, which shortened its latency by
about 90 ps against LVT at a cost of under 1% of the SLVT share.

The grade limits every clock pin to 50 ps, not only the registers' clock
pins, and the tree builder aims only at those. Left to its own fanout, up to
32 below the last branch, it built nets into the leaf buffers with up to 28
loads over 130 to 200 um. On release 1.3 these read 61 to 65 ps at their far
pins already with the placement estimate, and the mouth buffers, which hang
on the same nets, were the worst. The tree's nets are therefore held to a
fanout of 16 while it is built, which brings those nets to 38 to 45 ps and
doubles the leaf buffers to about 990. Behind the tree, the driver of every
net whose worst pin is over the aim is sized up within the tree's own
buffers, round by round.

The aim at this stage follows from the growth to the routed block. On
release 1.3 we timed every clock pin with the placement estimate after the
tree and again with sign-off's SS extraction of the routed block. The largest
growth was 9.2 ps (43.3 to 52.4 ps at a leaf buffer's input, on a 142 um net
whose bounding box is 56 um), and the largest ratio 1.21. Detours of the M6
and M7 routes and the via stacks down to the pins account for it. The first
build of release 1.5 then grew more: a trunk net with one load 87 um from its
driver, under the 40 ps aim of the time at the estimate, was routed 120 um and
read 52.9 ps at SS on the flow's extraction, a growth of at least 12.9 ps. The aim is therefore 50 - 12.9,
rounded down to 36 ps (``CTS_NET_SLEW``). Routing then holds every net above
the leaves to M6 and M7, the nets from the clock ports included, since the
router took the layer rule only as a preference on some of the shorter nets.

Timing budgets
--------------

At the slow corner (SS, 0.63 V, 100 C) every cell delay carries 5% OCV and 6%
end-of-life aging on the late side, 1.05 x 1.06 = 1.113. The SRAM views are
typical only, so their arcs carry 10% more, 1.113 x 1.1 = 1.224. Wires carry
1.05. The transition limits are 75 ps on data nets and 50 ps on clock nets.
These budgets are estimates until routed timing replaces them.

.. table:: Write path, lane output register to line buffer pins (ps)

   =============================================  =======  ======  ================
   Part                                           Raw      Derate  Derated
   =============================================  =======  ======  ================
   Clock to Q of the lane's write port register   50       1.113   56
   Unit select (write enable decode)              40       1.113   45
   About 250 um across the north strip, buffered  110      1.05    116
   97 um down the channel                         50       1.05    53
   Macro setup (50 in the view, 55 with the 10%)  55       1.224   67
   Uncertainty and skew                           22 + 30  none    52
   Total against 740.7                            357              389, so 352 left
   =============================================  =======  ======  ================

.. table:: Other budgets

   =================================================  ==============================================
   Path                                               Budget
   =================================================  ==============================================
   Line buffer read to the south capture flop         218 ps clock to Q x 1.224 = 267, with 68 um of
                                                      wire and setup about 345 of 740.7 ps
   Die-port inputs and outputs                        370 ps outside, 740.7 - 370 - 22 = 348 ps for
                                                      the pin wire and the port register
   Display ports                                      675 ps outside, 1683.5 - 675 - 50 = 958 ps
                                                      inside
   ``die<p>_req_ready`` to load enable and queue pop  348 ps (DR-1)
   ``disp_ready`` to load enable and FIFO pop         about 950 ps (DR-1)
   Lifting stage, stage register to store             one 12-bit three-input add and shift, about
                                                      400 ps derated (estimate)
   Scanout latency                                    6 core cycles from the read address register
                                                      to the FIFO write
   =================================================  ==============================================

The port budgets count from the mean clock arrival at the port registers.
Every die and display port is registered at the pin, so the inside budget
holds only a wire and a flop. The two ready inputs are the exception, and
their paths above must close inside the block. The scanout latency is fixed
by the pipeline (address register, SRAM, capture, unit select, ECC decode,
FIFO write) and checked by an RTL assertion.

SLVT cells are kept to at most 28% of all cells by a Vt recovery step after
routing. The lifting adders are the paths most likely to want them.

Repair margins
~~~~~~~~~~~~~~

The layout flow times ``func`` with the same constraints as sign-off, the
case analysis on ``scan_en`` included, and repairs both corners. The margins
come from the release 1.0 layout, timed at each saved stage (run record
Closure at the causes):

.. table:: Repair margins

   =====================  ===========================  ==============================================
   Stage                  Margin                       Reason
   =====================  ===========================  ==============================================
   Placement              transitions and loads 15%    90% of the pins over 45 ps at the clock tree
                          below the limit              grew by up to 9% to the routed block, the rest
                                                       are left to the ECO
   Clock tree             hold 5 ps                    crosstalk and the extraction's spread
   ECO, routed            setup 0 ps, hold 5 ps,       the flow read setup 17 ps worse and hold
                          transitions and loads 5%     0.5 ps better than sign-off
   =====================  ===========================  ==============================================

On revision 2's layout, most pins that ended over the transition limit were
under 45 ps on the placement's estimate. They sat in the rows under the
receive buffers, where routes led round the crowded rows, and a margin at
placement could not see them. A repair on the global routes buffered them,
but the new buffers overflowed those rows (run record Closure at the causes).
Revision 3 removed those rows. The ECO still takes what is left on the routed
block, with threshold swaps in place and larger drivers, which change no wire
or only the sized cell's own. The scan_en tree is among them. Both modes hold
scan_en by case analysis, so its cells are swapped and sized without the
hold guard that the other cells keep.

The ECO holds the tap cells, the row ends and the clock tree's buffers in
place (FIRM), so that the routed repair's legalization neither strips a short
row of its tap nor moves a tree buffer away from its leaves, which broke the
clock limit on five leaves and the port skew on two die-port registers. Two
kinds of wire that no repair reaches get repeaters of their own (BUFx12f,
halfway along): output ports more than 100 um from their single driver (the
14 scan outputs behind the far crossing buffers, 140 to 213 um long), and,
after the routed repair, loads still over the limit at 50 um or more from
their driver (write-data nets down the channels between the line buffers and
long repair-buffer nets; 20 on the release 1.2 layout). Run record Closure at
the causes, section After release 1.1.

Power
-----

===============  =======================================================
Source           Power at 1.35 GHz
===============  =======================================================
Line buffers     16 x 4 mW = 64 mW
Receive buffers  4 x 6 mW = 24 mW
Logic            60 to 100 mW (estimate)
Total            148 to 188 mW, 1.3 to 1.6 W/mm2 over the 0.116 mm2 core
===============  =======================================================

The first routed run measured 214 mW in sign-off's workload power at TT,
7.8 mW in each line buffer, 9.8 mW in each receive buffer and 51 mW of logic
and clock. The power grid is planned from those figures, with the logic taken
at 60 mW and 85% of it in the north strip.

.. table:: Power grid (um)

   ======  ===========================================  ============================================
   Layer   Use                                          Width and pitch
   ======  ===========================================  ============================================
   M1, M2  rails along the cell rows                    0.018
   M5      straps joining the rails and the macros' M4  0.12 every 5.4
           supply stripes
   M6, M7  sparse straps carrying the supply up         0.288 every 10.8, 0.544 every 10.8
   M8      mesh                                         1.6 every 6.4, every 6.0 over the north strip
   M9      mesh under the bump array                    1.6 every 5.556
   ======  ===========================================  ============================================

The parent feeds the block from a bump array with 16 um pads, one pad for
each rail every 50 um and the two rails offset by 25 um (VDD pads at
x, y = 25, 75, ... um and VSS pads at 50, 100, ... um). The M9 pitch is
50 / 9 um, so every pad has straps of its own rail under it, and sign-off is
fed at 240 points on those straps rather than along whole straps (DR-12). The
drops of the parent and the block add and share the 3% limit. We aimed the
block at 2% and the parent at 1%, and the block misses that share at the line
buffers' north mouths (2.28% on VDD and 2.38% on VSS on release 1.3), so
the parent is left about 0.6%.

A VDD strap and the VSS strap beside it, both 1.6 um wide, must stand 1.0 um
apart on M8 and M9, the kit's spacing for wires 1.0 um wide or more over
1.8 um of run. So half a pitch must exceed 2.6 um. M9 at 50 / 11 um and M8 at
5.0 um broke that rule (213 spacing faults between the straps in detailed
routing), and the generator no longer offers such pitches.

The generator solves each rail's M8 and M9 mesh over the whole die, fed at
the pads' straps, with the logic spread over each strip, the line buffers'
power over the row and each receive buffer's power drawn at the mesh nodes
over its own outline, and adds the drop from M8 down to the rails from the
local density. It takes the sparsest M9 and then M8 pitch whose drop meets
2.4% in every region (DR-22). On the floorplan of the first routed run this
model gave 2.31% at port 1's receive buffer on VDD, where sign-off measured
2.25%, and 2.06% in the south-west on VSS, where sign-off measured 2.68%
with the die ports' logic at the west edge, so it reads about 0.6% low where
the logic is denser than the strip's mean. With the buffers along the north
edge (revision 3) and M9 at 50 / 11 um, it gave 2.00% at port 1's buffer on
VDD, and sign-off measured 2.07% at port 2's. What it leaves out is the rows
at the line buffers' north mouths, where sign-off measured 2.40% on VDD and
2.47% on VSS on that layout, and the pitches of M8 and M9 barely change
those. Hence the 2.4% target.

.. table:: Estimated static drop per rail (floorplan generator, at 0.70 V)

   ===========  =====================================  ====================================
   Region       VDD                                    VSS
   ===========  =====================================  ====================================
   North strip  2.31% (north edge over port 1's        1.71% (west edge), 0.68 to 1.16% at
                buffer), 1.82 to 1.99% at the buffers  the buffers
   Macro row    0.92%                                  1.09%
   South strip  0.58%                                  0.88%
   ===========  =====================================  ====================================

The north strip's worst point lies at its north edge over port 1's buffer,
about 50 um from the VDD pad row at y = 225 um, the last one inside the die.

Verification
------------

Reference model
   The Python model in ``model/`` holds the 5/3 transform, the tile packing,
   the SEC-DED code and the coefficient bounds. Its unit tests
   (``python3 model/test_model.py``, 32 tests) check the transform term by
   term, round trips of every value at every pixel, the packet layout, every
   single and double ECC error and the bounds. The model also writes the
   1,024 test tiles of ``tests/cases`` in eight classes, from worst-case tiles
   to natural images, with their pixels and expected line buffer words.

Protocol models
   Two models of the tile protocol are checked exhaustively by a model
   checker (Tile protocol models). The message model plays two dies, two
   buffer bands, two columns per band, a region per column and one lane
   against the block, with frame tags modulo 8, in four configurations that
   add a third band, out-of-order answers, changing maps or one core reset
   at any point. It checks that a die is asked only for tiles it rendered,
   that no tile lands in a displayed band or another epoch, that a flip has
   every region rendered by its die, that no release names the displayed
   frame, that credits balance, and that frames keep being shown and flipped
   in. Like the block, the model flips a frame only after both dies have
   taken the previous release, and it keeps the second candidate set with a
   frame displayed. Its maps give each die a region of every frame, so that
   set is never opened there, and the case it serves (DR-16) rests on the
   testbench. The pipeline model follows one tile cycle by cycle from dispatch
   through a lane into its buffer band while the band is locked, read out
   and given a new epoch. Its findings are the rules under Fence control.

   ``make model`` runs ``make -C protocol``, which must pass every
   configuration of both models (7.4 minutes with ``-j2``), and then
   ``make -C protocol counterexamples``. The second runs the interface as
   first written and a set of seeded faults, twelve checks in all, and
   passes only if each stops with an error trace, which shows that the
   properties can fail (about 5 minutes). The models stay outside CI.

Lane unit test
   ``make -C tests/lane`` runs lane 1 of 4 and lane 4 of 5 on all 1,024 tiles
   with random beat gaps. With two lanes ``M`` is 4 as with four, so lane 1 of
   4 runs the block's rotation. The test checks every write against the
   model's words, its line against the rotation, the burst for gaps, each
   burst start line, and the error injection.

.. table:: Lane unit test, seed 1

   ======  ======================  ======================================  ===================
   Lane    Per tile, back to back  Header to done with gaps, mean and max  Result
   ======  ======================  ======================================  ===================
   1 of 4  48                      50.6 and 64                             15 passed, 0 failed
   4 of 5  60                      60.0 and 80                             15 passed, 0 failed
   ======  ======================  ======================================  ===================

``make lanes-test`` (``tests/lanes/run.sh``) builds the whole block at
``LANES`` = 2 and 5 and runs the testbench's ``stress`` (seed 3) and
``repeat`` runs on each, so both ends of the accepted range elaborate and
work.

The top-level testbench is written from the interface specification alone
(Scanout assembler testbench). It generates images, transforms and packs
them, plays the four dies and the display, and checks every displayed pixel
against its source pixel, which the lossless transform makes possible. Each
die renders its regions of a frame and fences exactly those regions, holds
two frames, frees a frame and all older ones at a release, and after a core
reset takes the resync message once its link is empty. ``make -C tb`` runs
eight runs at ``LANES = 2``, the ``stress`` run with two seeds.

.. list-table:: Testbench runs
   :header-rows: 1

   * - Run
     - What it does
     - Covers
   * - ``workload``
     - three full-width frames of 4 bands from four dies that are always
       ready, prints the two figures of Sustained fill
     - DR-2, DR-7, DR-8
   * - ``stress``, seed 1
     - random latency, order, beat gaps, ``req_ready`` and ``disp_ready``,
       stalls of ``disp_ready`` of 200 to 1,500 cycles, a new map and grid in
       every frame
     - DR-1, DR-2, DR-7
   * - ``repeat``
     - a new map with one fence missing, so the old frame repeats with its
       own map, stale, duplicate, late and malformed packets, a tile that
       lands about when its band is shown, requests queued at a flip,
       refused TIMING and MAP writes and the latest legal deadline
     - DR-9, DR-10
   * - ``core_reset``
     - a core reset in vertical blank with beats on the links and a release
       still offered, after which the older frame must flip in again, a core
       reset in mid-frame followed by a blank frame, dies that leave reset
       late, zero ECC counts before the first flip
     - DR-3, DR-4, DR-5
   * - ``pixel_reset``
     - pixel resets while bands are being filled, followed by a flip and by
       a repeat
     - pixel reset rules
   * - ``status+lock_edge``
     - a status read while ``die0_req_ready`` is held low and the credits
       are used up, a second read that is refused, single and double ECC
       errors; then, after both resets, tiles whose last pair lands around
       a band's lock, with ``dropped_tiles`` and ``late_bands`` read after
       each lock
     - DR-6, completion and band locks
   * - ``reset_inflight``
     - core resets of 10 to 16 cycles while die 2 streams tiles over an
       80-cycle link, with dies that learn of the reset only from the resync
       message
     - DR-15
   * - ``fence_reposts``
     - core resets while the dies hold a displayed and a complete frame, with
       one die late in re-posting its fences
     - DR-16
   * - ``map_move``
     - the stress run's traffic (256 words and 4 bands from frame 250) with
       frames whose regions all move to one die, and refused MAP writes
     - DR-1, DR-2, DR-17
   * - ``release_lost``
     - a release still offered to a stalled die when the core is reset
     - DR-18
   * - ``pixel_reset_deadline``
     - pixel resets that cover the next frame deadline, before a repeat and
       before a flip
     - DR-19
   * - ``first_flip``
     - one die with 5-beat tiles, the first flip after power-up and after
       core resets close to the first active line, a repeat that starts the
       fill at the latest legal deadline, two refused deadlines, late tiles in
       the first frame
     - DR-10, DR-20

The rotation phases are not visible at the ports, so the bench cannot show
that every phase was reached. The lane unit test covers them.

Sign-off is the installed ``signoff`` command with the locked limits. It runs
the testbench on the RTL and on both netlists, measures coverage and mutant
detection, proves the netlists equal to each other and to the RTL, checks the
crossings, times every mode at the slow and fast corners with extracted
parasitics, and checks the electrical limits, the layout, power, static drop,
DRC and LVS. CI runs sign-off's lock, design, bench and mutant checks beside
the flow. It also runs the reference model's tests, the lane unit test and
the ``LANES`` = 2 and 5 test, takes synthesis, the floorplan and placement at
full size, runs sign-off's early checks on the placed design and ends with
the floorplan check. Our own checks cover what the command does not measure.

.. table:: Own checks

   =============================================  =================================================
   Check                                          Passes when
   =============================================  =================================================
   Scan shift simulation                          a pattern shifted through every chain comes out
                                                  after the chain's length
   Four-state simulation after reset              no control output is unknown once the resets are
                                                  released
   SLVT share                                     SLVT cells are at most 28% of all cells
   Clock-layer report                             clock nets above the last level are on M6 and M7,
                                                  apart from vias and pin access
   Floorplan check (floorplan and placed design)  utilization 60 to 64%, the keep-out's size, place
                                                  and layers, 5 and 3 units in their orientations,
                                                  a gap of 30 to 33 um around the keep-out with
                                                  rows on both sides, receive buffers flush with
                                                  the north edge, units in their strips (die
                                                  ports in the west 60%, the pixel side in the
                                                  east fifth), pin sides and die order, scan
                                                  chains, signals on M1 to M7
   =============================================  =================================================
