Scanout assembler interface
===========================

The scanout assembler (``scanout_assembler``) turns tiles fetched from four GPU
dies into one display pipe's stream of 2-pixel words. This document gives what
is seen at the ports and in the registers, fully enough to build a model of the
block or a testbench from it. The scanout assembler plan explains how the
block does it. The RTL that implements this specification is frozen at
commit ``be69adb``.

A pixel is 30 bits, three 10-bit channels with channel 0 in bits 9:0, channel 1
in bits 19:10 and channel 2 in bits 29:20. Pixel ``x`` of a line is even or odd
by ``x mod 2``. All packet fields are little-endian bit fields of the beat or
message, and every bit not named is sent as 0 and ignored on receipt.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.35 GHz (740.7 ps)
   * - ``pix_clk``
     - in
     - 1
     -
     - pixel clock, 594 MHz (1683.5 ps), asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``pix_rst_n``
     - in
     - 1
     - async
     - pixel domain reset, active low
   * - ``die<p>_req_valid``
     - out
     - 1
     - core
     - request message valid, die ``p`` = 0 to 3
   * - ``die<p>_req_data``
     - out
     - 64
     - core
     - request message
   * - ``die<p>_req_ready``
     - in
     - 1
     - core
     - the die takes the message in this cycle if valid is high
   * - ``die<p>_tile_valid``
     - in
     - 1
     - core
     - tile channel beat valid (credited, no ready)
   * - ``die<p>_tile_data``
     - in
     - 256
     - core
     - tile channel beat
   * - ``die<p>_tile_credit``
     - out
     - 1
     - core
     - one-cycle pulse, one beat of receive buffer space returned
   * - ``disp_data``
     - out
     - 60
     - pix
     - 2-pixel word, even pixel in bits 29:0, odd pixel in bits 59:30
   * - ``disp_valid``
     - out
     - 1
     - pix
     - ``disp_data`` holds a word
   * - ``disp_first``
     - out
     - 1
     - pix
     - with ``disp_valid``: the word is the first of a frame (pixels 0 and 1 of line 0)
   * - ``disp_ready``
     - in
     - 1
     - pix
     - the display pipe takes the word in this cycle if ``disp_valid`` is high
   * - ``disp_vsync``
     - in
     - 1
     - pix
     - one-cycle pulse in the first cycle of vertical blank
   * - ``disp_vblank``
     - in
     - 1
     - pix
     - high during the lines of vertical blank
   * - ``scan_en``
     - in
     - 1
     - shift
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - shift
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - shift
     - scan chain outputs

Both handshakes are plain valid/ready: a transfer happens in each cycle in
which valid and ready are both high. Valid never waits for ready, and a valid
message stays unchanged until it is taken. The block may drop valid only after
a transfer. Ready may change in any cycle, including single-cycle drops, and
the block loses and repeats nothing.

Screen, bands and tiles
-----------------------

A frame of ``W`` x ``H`` pixels is cut into bands of 4 lines and each band into
tiles of 8 x 4 pixels. Band ``b`` holds lines ``4b`` to ``4b+3`` and column
``c`` of a band holds pixels ``8c`` to ``8c+7``. At 3840 x 2160 a frame has 540
bands of 480 columns. ``W`` and ``H`` come from the TIMING register as
``h_words`` (words of 2 pixels per line, a multiple of 4) and ``v_bands``.

The screen is also cut into an 8 x 8 grid of regions by seven column
boundaries ``cb[0..6]`` (in tile columns) and seven band boundaries
``bb[0..6]`` (in bands). Tile (band ``b``, column ``c``) lies in region
``8 * |{k : b >= bb[k]}| + |{k : c >= cb[k]}|``, so boundaries that are not
ascending still give a defined region. The region-to-die map names the die
that renders each of the 64 regions. Each frame has its own grid and map, and
both come to the block with the frame's fences (Fences and the region map).

Tile channel (die to block)
---------------------------

A die sends packets of 1 to 5 beats on ``die<p>_tile_data``, one beat per
cycle in which ``die<p>_tile_valid`` is high, with any number of idle cycles
between beats, also inside a packet. Beat 0 of each packet starts with the
common header.

.. list-table:: Common header, beat 0
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - type: 1 tile, 2 fence, 3 configuration, 4 status read
   * - 6:4
     - beats in the packet minus 1

Tile packet
~~~~~~~~~~~

.. list-table:: Tile header, beat 0
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - 1
   * - 6:4
     - beats minus 1
   * - 15:8
     - frame tag (frame number modulo 256)
   * - 25:16
     - band
   * - 34:26
     - column
   * - 111:64
     - twelve 4-bit width fields, field ``g`` in bits ``64+4g+3 : 64+4g``

The payload is a bit stream that starts at packet bit 112, where packet bit
``k`` is bit ``k mod 256`` of beat ``k / 256``. It holds twelve groups in the
order ``g = 0 .. 11``, where ``g = 3 * subband + channel`` and the subbands are
LL = 0, HL = 1, LH = 2, HH = 3. Group ``g`` is 8 coefficients of ``w[g]`` bits
each, in two's complement, least significant bit first, coefficient ``j`` at
bit ``8 * (w[0] + ... + w[g-1]) + j * w[g]`` of the payload. A width of 0
means all eight coefficients are 0. The packet length must be exactly
``ceil((112 + 8 * sum(w)) / 256)`` beats, at most 5, and every width at most 12.

Coefficient ``j = 4m + n`` (``m`` = 0..1, ``n`` = 0..3) of a subband sits at
this position of the transformed 4 x 8 tile (row, column):

.. list-table::
   :header-rows: 1

   * - Subband
     - Position
   * - LL
     - (2m, 2n)
   * - HL
     - (2m, 2n+1)
   * - LH
     - (2m+1, 2n)
   * - HH
     - (2m+1, 2n+1)

The transform is one level of the lifting steps of the reversible 5/3 filter
of JPEG 2000 (ISO/IEC 15444-1, Annex F), on each channel separately, with the tile edge as a symmetric boundary. For a forward
step on samples ``x[0..N-1]`` (``N`` = 8 on a row, 4 on a column), with
``x[N] = x[N-2]`` and ``d[-1] = d[0]``::

    d[i] = x[2i+1] - floor((x[2i] + x[2i+2]) / 2)
    s[i] = x[2i]   + floor((d[i-1] + d[i] + 2) / 4)

``s[i]`` goes to position ``2i`` and ``d[i]`` to ``2i+1``. The encoder
subtracts 512 from each 10-bit channel value, runs the step on each of the 4
rows, then on each of the 8 columns. This 2D order is the transpose of Annex
F's, so a tile transformed in the Annex F order does not decode. The decoder
runs the inverse steps in the opposite order (columns, then rows)::

    x[2i]   = s[i] - floor((d[i-1] + d[i] + 2) / 4)
    x[2i+1] = d[i] + floor((x[2i] + x[2i+2]) / 2)

and adds 512. For 10-bit channels every coefficient fits 12 bits signed; the
reference model bounds each subband's range (the plan, Coefficient bounds). Because the transform is
lossless, every displayed pixel equals the source pixel.

Fence, configuration and status read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each is one beat (beats minus 1 = 0).

.. list-table::
   :header-rows: 1

   * - Packet
     - Fields
   * - fence (2)
     - frame tag in 15:8, region in 21:16, the frame's grid with ``cb[k]`` in
       bits ``64+9k+8 : 64+9k`` and ``bb[k]`` in bits ``128+10k+9 : 128+10k``
   * - configuration (3)
     - register address in 15:8, data in 255:128
   * - status read (4)
     - status register index in 15:8

Configuration and status reads are taken on port 0 only. On another port they
are dropped and counted as protocol errors. A packet of an unknown type, a
tile whose length or widths break the rules above, or a fence, configuration
or status read whose length field is not 0, is read out by its length field, dropped, and counted as a protocol error. The die must keep the length
field right, or the block loses the packet framing of that port until the next
core reset.

Credits
~~~~~~~

Each port has a 64-beat receive buffer. The die may have at most 64 beats sent
and not yet credited. The block pulses ``die<p>_tile_credit`` for one cycle for
each beat that leaves the buffer. After a core reset both sides start with 64
credits; the block sends no pulses for them. A beat sent without a credit is
lost, and counted as a protocol error.

Request channel (block to die)
------------------------------

.. list-table::
   :header-rows: 1

   * - Message
     - Bits 3:0
     - Other fields
   * - tile request
     - 1
     - frame tag 15:8, band 25:16, column 34:26
   * - release
     - 2
     - frame tag 15:8
   * - resync
     - 3
     - none
   * - status answer (port 0 only)
     - 4
     - status index 15:8, value 63:32

A die answers each tile request with one tile packet of the same frame, band
and column, in any order and at any later time. A release names a frame that
is no longer displayed: the die may reuse the memory of that frame and of
every older frame it holds. The die must still answer every request that
reached it before the release, and may hold ``die<p>_req_ready`` low while a
release is offered until it has done so. A newer release may replace one that
has not been taken yet, because it covers the older frame. On each port the
block sends, in this order of priority: resync, status answer, release, tile
requests. A message already in the output register is sent first.

A die holds at most two frames, and it may start to render frame ``f + 2``
only after it has taken a release of frame ``f`` or a newer one. The block
flips in a frame only after every die has taken the release of the previous
flip (Frame sequence, step 4). Together these keep the frames that the dies
hold to three consecutive tags at most, even when a core reset has lost a
release, and fence control keeps fences for the two newest of them (Fences and
the region map).

A frame tag may be used again only when nothing of the frame that last had it
is still in the block, on a link or open at a die, which holds while frame
``f + 128`` is flipped in long after frame ``f`` was released.

Configuration registers
-----------------------

A configuration packet writes one register with the low bits of its 128-bit
data. A write to an unknown address, or a refused write, changes nothing and
increments ``config_refused``.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Fields
     - Reset value
     - Goes live
   * - 0x00
     - TIMING
     - ``h_words`` 10:0, ``v_bands`` 25:16, ``line_cycles`` 47:32,
       ``vblank_lines`` 55:48, ``deadline_line`` 63:56
     - 1920, 540, 5000, 90, latest legal
     - at the next frame start
   * - 0x01
     - MAP
     - none: writes are refused
     -
     -
   * - 0x02
     - GRID_COLUMNS
     - none: writes are refused
     -
     -
   * - 0x03
     - GRID_BANDS
     - none: writes are refused
     -
     -
   * - 0x04
     - ECC_INJECT
     - ``mask`` 77:0, ``address`` 90:80, ``line`` 97:96, ``band`` 98
     - 0 (disarmed)
     - at once

Writes to MAP, GRID_COLUMNS and GRID_BANDS are refused because a frame's map
and grid come with its fences, which tie them to that frame (Fences and the
region map).

TIMING is refused unless ``h_words`` is a multiple of 4 from 4 to 1920,
``v_bands`` is from 2 to 540, ``deadline_line`` is below ``vblank_lines``, and
``(vblank_lines - deadline_line) * line_cycles >= FILL_CYCLES``. ``FILL_CYCLES``
is the time to fill two bands of 480 tiles from one die with 5-beat tiles,
from the start of the fill. It is ``2000 + max(9600, 960 * T / LANES)``
cycles, where 9,600 is the time of 4,800 beats at half a beat per cycle,
``T`` is the most a lane takes per tile on average over such a fill (56
cycles up to three lanes, 64 with four and 80 with five, because one die's
port hands out a 5-beat tile only every 12 to 15 cycles and a lane whose tile
comes after its write slot waits for the next, a slot of 4 cycles later with
four lanes and a rotation of 20 cycles later with five), and 2,000 cycles
cover the die's round trip:

.. list-table::
   :header-rows: 1

   * - LANES
     - FILL_CYCLES
     - Latest legal ``deadline_line`` at 90 blank lines of 5000 cycles
   * - 2
     - 28,880
     - 84
   * - 3
     - 19,920
     - 86
   * - 4
     - 17,360
     - 86
   * - 5
     - 17,360
     - 86

``line_cycles`` is the length of one display line in core cycles (5000 for
CTA-861 4K120, whose line of 4400 pixels at 1188 MHz lasts 3.704 us).

ECC_INJECT arms a one-shot error. Writing a non-zero mask arms it; the mask is
then XORed into the first line-buffer write of buffer band ``band``, line
``line`` (0 to 3) and word address ``address`` (the pair index ``x/2``), bits
38:0 into the even pixel's code word and 77:39 into the odd one's, and the
register disarms. A mask of 0 disarms it. The line buffer clear after a core
reset does not take the mask.

Status registers
----------------

A status read returns one register in a status answer on port 0. The answer
waits in a one-entry register and is sent ahead of tile requests, so a status
read never waits for the request channel. A die must keep at most one status
read outstanding; a status read that arrives while the previous answer has
not been sent is dropped and counted as a protocol error. Counters are 16 bits
and saturate. They are cleared only by a core reset.

.. list-table::
   :header-rows: 1

   * - Index
     - Register
     - Counts
   * - 0
     - ``late_bands``
     - bands displayed before their bitmap was full
   * - 1
     - ``repeated_frames``
     - frame deadlines that repeated the displayed frame
   * - 2
     - ``dropped_tiles``
     - tiles dropped as stale or duplicate, at dispatch or after a lane
   * - 3
     - ``ecc_corrected``
     - code words read with a corrected single-bit error
   * - 4
     - ``ecc_uncorrectable``
     - code words read with an uncorrectable error
   * - 5
     - ``config_refused``
     - configuration writes refused
   * - 6
     - ``protocol_errors``
     - malformed or misplaced packets, beats without credit, extra status reads
   * - 7
     - ``flips``
     - frames flipped in
   * - 8
     - ``state``
     - bit 0 no-frame, 15:8 displayed frame tag, 22:16 fences in for the
       pending frame, 31:24 pending frame tag

An unknown index returns 0.

Line buffer code
----------------

Each pixel is stored as a 39-bit SEC-DED code word: bits 29:0 the pixel, bits
31:30 spare (0), bits 38:32 the check bits. Data bit ``i`` (0 to 31) belongs
to the ``i``-th of the 7-bit vectors of weight 3 in ascending numerical order
(7, 11, 13, 14, 19, ...); check bit ``k`` is the XOR of the data bits whose
vector has bit ``k`` set. On a read the syndrome is the stored check bits XOR
the recomputed ones. A zero syndrome is a clean word. A syndrome equal to a
data bit's vector flips that bit, and one of weight 1 is an error in a check
bit; both count as corrected. Any other syndrome is uncorrectable, and the
pixel bits are shown as read.

Frame sequence
--------------

The block displays one frame at a time and fills a two-band line buffer ahead
of the display.

1. A *frame start* happens at a flip, at a repeat, or at the start of a blank
   frame. At it, pending TIMING goes live, the request queues are emptied, and
   both buffer bands are given bands 0 and 1 of the frame to display, whose
   tiles are then requested from the dies that the displayed map names. Band
   ``b`` is held in buffer band ``b mod 2``.
2. The buffer band that holds band ``b`` is displayed when all its tiles are
   written or at its deadline, whichever comes first. Band 0's deadline is the
   end of vertical blank (``disp_vblank`` falling); band ``b`` > 0's is the
   moment its predecessor has been read out completely. A band displayed
   before it is complete counts in ``late_bands``, and its missing tiles show
   the buffer's older contents, which are blank pixels after a core reset
   (see Resets). A tile whose writes are under way at the deadline keeps the
   pairs written before it, and the rest of its column shows the older
   contents. Once displayed, a band takes no more writes.
3. When band ``b`` has been read out, its buffer band is given band ``b + 2``
   (if the frame has one) and those tiles are requested.
4. When the frame's last band has been read out, the frame is *ended*. The
   next frame is decided as follows. If all 64 fences of the pending frame are
   in, it is flipped in at once: its region map and grid copy become the
   displayed ones, the next frame becomes pending with no fences, the request
   queues are emptied, and every die gets a release for the frame that was
   displayed. The flip waits, however, while a die has not yet taken the
   release of the previous flip. Otherwise, at the frame deadline,
   ``deadline_line`` whole lines (of ``line_cycles``) after ``disp_vblank``
   rises, the displayed frame is repeated with its own map and counted in
   ``repeated_frames``. A flip may still happen at any time before the deadline.
   A frame that ends after the deadline of its vertical blank is decided at
   once.

The scanout side reads the line buffers at up to 2 pixels per core cycle into
a 16-word pixel FIFO, from which the display pipe takes a word in each cycle
in which ``disp_ready`` is high. ``disp_first`` is high with the word that
holds pixels 0 and 1 of line 0.

Fences and the region map
~~~~~~~~~~~~~~~~~~~~~~~~~

The block keeps 64 fence bits for the pending frame, one per region, records
with each bit the port on which that fence arrived, and keeps one copy of the
grid that the fences carry. A fence sets its region's bit if its frame tag is
the pending frame's. A second fence for a region that is already in replaces
the recorded port. Every fence that is taken for a frame, because it sets a
bit, replaces a port or makes the frame pending, also replaces the frame's
grid copy, so the last fence taken sets the grid. A fence that is ignored
changes nothing. The block also keeps bits, ports and a grid copy for an older
candidate frame, the one before the pending frame, which is used after a core
reset (below).

The recorded ports are the frame's region-to-die map. At the flip they become
the displayed map and the grid copy becomes the displayed grid, from which the
frame's tiles are requested, and a repeated frame keeps both. A die must
therefore fence exactly the regions it renders, and every fence of a frame
must carry the same grid, the one that frame was rendered with. Every die
knows that grid anyway, because it needs it to find its own tiles.

We take the map and the grid from the fences because a map or grid written by
die 0 cannot be tied to the frame it belongs to. For example, frame ``f`` is
displayed and die 0 has rendered ``f + 1`` when a core reset comes. After the
reset every die re-posts the fences of ``f``, and ``f + 1`` may not be
complete yet, so either frame can be the next one flipped in. A map or grid
that die 0 writes after the reset would be right for only one of them, and a
die could be asked for a tile of a region it did not render in that frame.
The fences of each frame carry that frame's grid and, by their ports, its map.

After a core reset the dies re-post the fences of the frames they hold, and
a die that lost a release in the reset can still hold a frame that the others
have freed. The pending tag then follows the newest fence. In the no-frame
state (see Resets) a fence whose tag is 1 to 127 ahead of the pending tag
(modulo 256) makes it pending. If it is exactly one ahead, the old pending
frame's bits, ports and grid copy become the older candidate's; otherwise both
sets of bits are cleared. A fence with no tag yet pending sets the tag, a
fence for the older candidate sets its bit there, and any other fence is
ignored. When the decision of step 4 comes, the pending frame is flipped in if
complete, else the older candidate if complete, and the pending frame then
keeps its bits; otherwise a blank frame is sent.

With a frame displayed, the pending frame is the one after it, and a fence
for the frame after the pending one still makes that frame pending once, with
the old pending frame's bits, ports and grid copy as the older candidate's,
and a fence for the older candidate then sets its bit there.
This is needed when the first flip after a reset has taken the older
candidate, because a die that took the release before the reset can then
already hold the second frame after the displayed one and post its fences. The decision takes the same
order as above, with a repeat in place of the blank frame, and a flip of
either candidate clears the older candidate. Any other fence is ignored. For
example, frame 7 is displayed and die 1 lost the release of 6 in a core reset,
so it holds 6 and 7, while die 0 holds 7 and 8. If the dies render region
sets in which 6 needs no fence of die 0, 6 can be flipped in first. Die 0's
fences for 8 then make 8 pending, with 7 the older candidate, and after 7 is
flipped in, 8 keeps them.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two tiles for one column of a band being filled
     - both are decoded and written, in either order; the data are the same.
       A tile that arrives after its column's bit is set is dropped and counted.
   * - a tile whose frame and band are not those of a band being filled
     - dropped and counted in ``dropped_tiles``; its credits are returned
   * - a late tile after its band is displayed
     - dropped and counted, whether it was still at the port or already in a
       lane; it writes nothing
   * - a fence and a tile of the same frame
     - independent; a fence says nothing about whether tiles were received
   * - a fence for the displayed frame or an older one
     - ignored
   * - a configuration packet during a frame
     - TIMING applies from the next frame start and ECC_INJECT at once. MAP
       and GRID writes are refused, and the displayed frame and its repeats
       keep their map and grid.
   * - a status read with requests queued
     - the answer is sent ahead of the queued requests on port 0
   * - a flip with tile requests still queued
     - the queued requests are dropped before the release is sent, so a die
       never receives a request for a frame it has been told to release
   * - fences complete and deadline in the same cycle
     - the flip wins
   * - fences complete while a die has not taken the last release
     - the flip waits until it has; at the deadline the displayed frame is
       repeated
   * - packets from different ports
     - no order between ports; packets of one port are handled in arrival order

Resets
------

Each clock domain has its own reset, asserted asynchronously and released
synchronously inside the block. No port accepts a transfer while the logic
behind it is in reset: during a core reset every ``die<p>_req_valid`` and
``die<p>_tile_credit`` is low and tile beats are ignored, and during a pixel
reset ``disp_valid`` is low and ``disp_ready`` is ignored. The pixel FIFO is
held empty while either domain is in reset.

After a core reset the block is in the *no-frame* state: all counters, fences,
configuration and buffer contents are lost, and configuration registers hold
their reset values. In the 2,048 core cycles after the reset the block writes
the blank code word 0 (pixel 0, check bits 0) into every line buffer word, and
it decides no frame before this clear is done. A band that is displayed before
it is complete therefore never shows a word that has not been written since
power-up, and reads no such word through the ECC check.

Each port first sends a resync message, before anything else. A die must
ignore the block until it takes that message, then assume 64 credits, send
its first beat no earlier than the next cycle, re-send TIMING (die 0) and
re-post the fences of every frame it holds, each with its frame's grid. Beats
that reach a port before its resync message has been taken are ignored and
return no credit. A die sends no beat while a resync message is offered to it, and
takes the resync only when every beat it sent before has reached the port (a
die behind a link with latency holds ``die<p>_req_ready`` low until its link
is empty), so no old beat can arrive after the resync and be taken for a new
one.

In the no-frame state nothing is requested, and the block sends blank frames:
words of 0 with ``disp_first`` on the first, one frame's worth per frame,
without reading the line buffers, so no ECC error is counted. After the reset
the block waits for the next rise of ``disp_vblank`` and then decides the next
frame as in step 4, where a blank frame takes the place of a repeat: the first
frame whose 64 fences are all in is flipped in, and otherwise a blank frame
starts at the frame deadline. The first flip after a core reset, to frame
``f``, sends every die a release for frame ``f - 1``, because a release sent
before the reset may have been lost.

Each chance of a first flip after a core reset therefore opens at a rise of
``disp_vblank``, or at the end of a blank frame, and closes at the frame
deadline of that vertical blank, counted with the live TIMING. Until the first
frame start that is the reset TIMING, whose deadline lies on line 84 of 90
blank lines of 5,000 cycles. When the display's vertical blank is that long,
the first frame gets at least ``FILL_CYCLES`` to fill bands 0 and 1, as after
any flip. With a shorter blank the first frame can start after
``disp_vblank`` has fallen, and its band 0 is then displayed when it is
complete or at the next fall of ``disp_vblank``.

A pixel reset alone leaves the core side's fences, frames and configuration
in place. The core side ends the frame it is sending at once, as if its last
band had been read out, waits for the next rise of ``disp_vblank``, and then
decides the next frame as in step 4. The frame start that follows gives both
buffer bands bands 0 and 1 again (step 1), so nothing of the ended frame is
shown. A rise of ``disp_vblank`` that falls inside the pixel reset is not
counted, so when the reset ends in a vertical blank the next frame starts at
the following one.

After a reset of either domain, the display side drops words until it has
seen ``disp_vsync`` and then until the word at the head of the FIFO is a
frame's first word, so the display always restarts at a frame start.
