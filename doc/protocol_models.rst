Tile protocol models
====================

The ordering and replay rules of the tile protocol are checked with two
Murphi models before the RTL of ``request_gen``, ``tile_dispatch`` and
``fence_ctrl`` is written. The message model (``protocol/messages.m``) follows
requests, tiles, credits, fences, flips, repeats, releases and resyncs between
two dies and the block. The pipeline model (``protocol/pipeline.m``) follows
one tile cycle by cycle from dispatch through a decoder lane into the line
buffer while its buffer band is locked, read out and given a new epoch. Both
are checked with rumur, whose C output is built with
``cc -O2 -mcx16 -pthread`` and run on 4 threads.

``make -C protocol`` builds and runs every passing check.
``make -C protocol counterexamples`` runs the interface as written and a set
of seeded faults, and passes only if each of them stops with an error trace
(so the properties are shown to be able to fail). It takes about 5 minutes
with ``-j2``. Build output goes to ``build/protocol``.

Message model
-------------

The model is the smallest system in which requests collide: two dies, two
buffer bands, two columns per band and a region per column, with frame tags
modulo 8. Each die renders frames into two frame buffers, answers requests in
any order, and sends tiles, fences and (in the variant with a MAP register)
configuration packets over a link that keeps its beats in order. The block
side has, per port, the receive buffer, a request queue, the one-entry
release and resync holders, and the credit count, and it has one decoder
lane, the two buffer bands with their epoch, writable bit and bitmap, the
fence bits, the displayed and pending maps and the frame sequence of
*Scanout assembler interface*, section Frame sequence (frame start, band
deadlines, read-out, frame end, flip, frame deadline with repeat, blank
frames, the no-frame state). Time is not
modelled, so every event may come at any point, and a core reset may come in
any state.

Idle fields are undefined, a die's open requests are kept sorted, and every
tag is renumbered after each frame that die 0 renders, so that die 0's newest
frame always has the last tag. The last step folds states that differ only
by a rotation of the tags.

.. list-table:: Properties
   :header-rows: 1

   * - Property
     - Where it is checked
   * - A die is asked only for a tile of a frame it holds and of a region it
       rendered in that frame
     - when the die takes the request
   * - No tile is written into a displayed band, and none of another frame or
       band
     - when the lane writes
   * - A flip needs every region of the frame rendered by its die
     - at the flip
   * - A release never names the displayed frame, and no release is sent
       before the resync
     - invariant, and when the die takes it
   * - A die's credits plus its beats on the link and in the buffer equal the
       buffer size, and no beat arrives at a full buffer
     - invariant, and at each arrival
   * - A frame keeps being shown, new frames keep being flipped in, and a
       complete band can always be shown again
     - liveness: from every reachable state such a state is reachable without
       a further reset

A first version with two credits per port and every feature at once passed
100 million states without finishing, so the model is run in four
configurations, each of which finishes in under five minutes.

.. list-table:: Configurations and results
   :header-rows: 1

   * - Configuration
     - What differs from the base
     - States
     - Time (s)
   * - ``refill``
     - 3 bands per frame, so a buffer band is refilled, one map, no reset
     - 8,818,865
     - 166
   * - ``reorder``
     - two open requests per die, so a die answers out of order, one map,
       no reset
     - 8,520,021
     - 193
   * - ``map``
     - base: 2 bands, two maps that change per frame, no reset
     - 8,603,884
     - 177
   * - ``reset``
     - one core reset at any point, beats take time on the link, one map
     - 10,670,433
     - 231

The base has one credit per port, a request queue of one entry, one open
request per die and one lane. The times are from ``make -j2`` (7.4 minutes
in all).

Pipeline model
--------------

The pipeline model is synchronous. One rule is one clock edge, and its
parameters are the inputs of that cycle (a dispatch, the end of the lane's
unpack and lifting steps, the rotation phase, a band deadline, a read-out,
a frame end, a frame start and an abort that gives a band a new epoch at
once, as a pixel reset does). The registers are:

* fence control's table for the buffer band (state, epoch, writable, the
  column's completion bit, and whether the other columns are complete),
* the lane (stage, row, pair, the count of rows written, the sticky flag of
  decision 12), its output register and done pulse,
* the crossbar's gating flag, registered from the table and the lane's epoch,
* the free-running slot cycle.

Unpack and the lifting steps take any number of cycles. The write starts at a
slot boundary, writes 4 pairs per slot in the rotated row order, and the done
pulse comes in the cycle after the last pair sat in the output register. The
epoch is abstracted to "the tile's epoch" and "another epoch", and a ghost
table records which rows of the tile's column hold the tile's pixels.

.. list-table:: Properties and result
   :header-rows: 1

   * - Property
     - Result
   * - No write lands in a band that scanout reads or that holds another
       epoch
     - holds
   * - A completion bit is set only when all 16 pairs of the tile landed in
       that epoch, and a band with a full bitmap holds all its tiles
     - holds
   * - A tile can always complete again
     - holds

The model has 42,748 states and runs in 5 s.

Decisions
---------

The interface leaves these points open or gets them wrong. The passing models
contain every rule below.

1. A release frees the named frame and every older one. A port's release
   holder may be overwritten by a newer flip's release before the die takes
   it, because the newer release covers the older frame.
2. The first flip after a core reset, to frame ``f``, sends every die a
   release with tag ``f - 1``. Without it a release lost in the reset is
   never sent again (counterexample 3).
3. In the no-frame state, fence control keeps fence bits for two candidate
   frames: the pending tag, which still follows the newest fence, and the
   frame before it. When a fence moves the pending tag one ahead, the old
   pending bits become the older candidate's; a jump of more clears them. At
   the decision point the pending frame is flipped if complete, otherwise the
   older candidate if complete. When the older one is flipped, the pending
   bits stay and become the fences of the new pending frame. This costs 64
   fence bits and 64 map entries (counterexample 4).
4. The displayed map is taken from the fences: the die of region ``r`` in
   frame ``f`` is the port on which ``f``'s fence of region ``r`` arrived.
   Fence control records the port beside each fence bit, and the record
   becomes the displayed map at the flip. A repeat keeps the displayed map, as
   DR-9 requires. A MAP write can land before or after the flip of the frame
   it was meant for, and die 0 cannot tell which (counterexample 2).
5. A die sends no beat while a resync message is offered to it, and takes the
   resync only after every beat it sent before has reached the port
   (counterexample 1). The block side is as written.
6. A die answers every request of a frame before it frees the frame, and may
   hold ``die<p>_req_ready`` low while a release is offered until then. A
   request that already sits in a port's output register at a flip therefore
   still reaches the die ahead of the release, which is harmless.
7. The request walk goes band by band, the lower band first, and columns in
   order, and stalls while the die's queue is full. The queues are flushed at
   every frame start before the release is queued.
8. ``tile_dispatch`` takes each port's packets in order. A tile that passes
   the check (frame and band of a writable buffer band, column bit clear)
   waits at the head of its port for a free lane. A dropped tile or a fence
   never waits for a lane. Each beat returns its credit as it leaves the
   receive buffer.
9. No tile, fence or request of frame ``f`` may still be in the block, on a
   link or open at a die when frame ``f + 128`` is flipped in. With 256 tags
   this holds by timing. The model, with 8 tags, enforces ``f + 4`` as a guard
   on the flip and on the no-frame tag change.
10. Scanout may read a band no earlier than 2 cycles after fence control
    decided its lock (deadline or full bitmap). The writable bit falls one
    cycle after the decision and the registered gating flag one cycle later,
    so a pair can still land in the cycle after the writable bit falls. For
    the deadline of band ``b`` > 0 the lock is decided 2 cycles before
    scanout's first read of band ``b``, or scanout waits 2 cycles between
    bands. A lead of 1 fails (counterexample 5), 2 and 3 pass.
11. A buffer band stays unwritable for at least one registered cycle before it
    takes a new epoch, so a lane of the old epoch loses its flag first. A band
    that was read out already is. A frame start that cuts a fill short, as
    after a pixel reset, must clear writable one cycle ahead
    (counterexample 6).
12. Each lane keeps a sticky flag, set at dispatch and cleared in any write
    cycle in which its gating flag is low. The done pulse sets the column bit
    only if the flag is still set, the lane's epoch equals the band's
    registered epoch and the band is writable (counterexample 7). The bit is
    set after the fourth row's last pair (DR-7, confirmed by
    counterexample 8).

Counterexamples
---------------

Each trace is given as it happens at the ports, with the fix that the passing
models contain.

1. *Resync with a beat on the link.* Die 0 sends a fence, and
   ``core_rst_n`` pulses before the beat reaches the port. Die 0 takes the
   resync at once and counts 64 credits, then the beat arrives, is accepted,
   and sits in the buffer uncounted, so a later full burst overflows the
   buffer. Fix: decision 5.
2. *The MAP write races the flip.* After a core reset die 1 re-posts its fence
   of frame ``N`` (region 0) and die 0 its fence of ``N`` (region 1) ahead of
   its MAP write, so ``N`` flips with the reset map and die 0 is asked for
   region 0, which die 1 rendered. If die 0 sends its newest frame's map
   first instead, ``N`` flips with ``N + 1``'s map. Fix: decision 4.
3. *No release at the first flip.* Frame ``N + 1`` is flipped in. Die 0 takes
   release ``N`` and renders ``N + 2``, and the core reset clears release
   ``N`` before die 1 takes it. After the resync ``N + 1`` flips without a
   release, die 1 keeps ``N`` and ``N + 1`` and can never render ``N + 2``,
   and ``N + 1`` is repeated for ever. Fix: decision 2.
4. *The newest fence abandons the common frame.* In the state of
   counterexample 3, die 0 re-posts ``N + 1`` and ``N + 2``, die 1 re-posts
   ``N`` and ``N + 1``. The fence of ``N + 2`` makes it pending and clears the
   bits of ``N + 1``, which both dies hold, and ``N + 2`` never completes.
   Blank frames follow for ever. Fix: decision 3.
5. *Lock registered one cycle ahead.* The band deadline is decided in cycle
   ``t`` and scanout reads the band from ``t + 1``. A lane's pair is in its
   output register in ``t + 1`` with the flag computed in ``t`` and is written
   into the band being read (a read and a write in one single-port macro).
   Fix: decision 10.
6. *New epoch without an unwritable cycle.* A band that is still being filled
   is given a new epoch in one cycle. The old lane's flag holds one more cycle
   and one pair of the old epoch lands in the new one. Fix: decision 11.
7. *Completion after a gated write.* A tile writes rows 0 and 1, the band
   deadline gates off rows 2 and 3, the band is read out and, while the tile
   still writes, the buffer band is given the same epoch again (a repeat of
   the same frame). The done pulse then sets the column bit for a column whose
   rows 2 and 3 hold older pixels. At real timing a repeat cannot come within
   one tile's 16 write cycles, but the flag of decision 12 removes the
   dependence on timing for one flop per lane.
8. *Row number instead of row count.* With the bit set when row 3 is written,
   a tile whose rotation starts at row 2 completes its band while rows 0 and 1
   are still to be written, and they are gated off. This is DR-7.

.. list-table:: Interface as written and seeded faults
   :header-rows: 1

   * - Check
     - Change
     - Stops with
   * - ``messages_spec_resync``
     - die takes the resync with beats on its link
     - credits balance on an open port
   * - ``messages_spec_map``
     - map from MAP writes of die 0
     - request for a region the die does not render
   * - ``messages_spec_first_release``
     - no release at the first flip after a reset
     - liveness: no new frame is ever flipped in
   * - ``messages_spec_candidates``
     - one candidate frame in the no-frame state
     - liveness: no frame is ever shown
   * - ``messages_fault_lock``
     - a displayed band stays writable
     - displayed band takes no writes
   * - ``messages_fault_flush``
     - no queue flush at the frame start
     - request for a frame the die does not hold
   * - ``messages_fault_recheck``
     - the lane writes without the epoch check
     - write into a displayed band
   * - ``messages_fault_release``
     - the release names the new frame
     - release follows the flip
   * - ``pipeline_spec_lock_lead``
     - scanout reads 1 cycle after the lock decision
     - write into a band that scanout reads
   * - ``pipeline_spec_change_gap``
     - new epoch without an unwritable cycle
     - write into another epoch
   * - ``pipeline_spec_sticky``
     - no sticky flag
     - completion bit set before the whole tile landed
   * - ``pipeline_fault_row_count``
     - bit set when row 3 is written
     - completion bit set before the whole tile landed

What the models leave out
-------------------------

The message model has one lane, one credit per port and no packets longer
than one beat, so it does not cover lane round robin, two tiles of one column
in two lanes at once, multi-beat framing or credit loss under load. The
request port's output register is folded into the queue, so a request loaded
before a flip is dropped by the flush instead of reaching the die ahead of
the release (decision 6 argues that this is harmless). The four configurations are checked apart: map
changes are not combined with resets or with a third band, and out-of-order
answers are not combined with resets. The region grid is not modelled, since
every column is its own region. The grid follows the same rule as the map
(decision 4), because fence control records it from the fences beside the
ports, but no model checks it. Configuration and status packets, the pixel
reset and the display side's restart, ECC, counters and malformed packets are
not modelled. The pipeline model follows one lane and one column of one
buffer band, abstracts the epoch to two values and the unpack and lifting steps to any number of
cycles, and does not model LANES = 5 (where a lane waits for slot 0).
