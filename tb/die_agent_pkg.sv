// Die model for one port of the scanout assembler

package die_agent_pkg;
  import scanout_tb_pkg::*;

  typedef struct {
    int frame;
    int band;
    int column;
    longint due;
    int action;
    int delay;
  } request_t;

  localparam int SPECIAL_LATE = 1;
  localparam int SPECIAL_INJECT = 2;
  localparam int SPECIAL_DUPLICATE = 3;
  localparam int SPECIAL_STALE = 4;
  localparam int SPECIAL_EDGE = 5;
  localparam int SPECIAL_TIMED = 6;

  typedef struct {
    int action;
    int frame;
    int band;
    int column;
    logic [127:0] data;
    logic [127:0] second_data;
    bit second;
    int corrected;
    int uncorrectable;
    int delay;
    bit used;
  } special_t;

  class die_agent;
    int port;
    random_source random;

    // Behaviour
    int latency_min;
    int latency_max;
    int ready_percent;
    int gap_percent;
    int render_delay_max;
    int late_cycles;
    int late_until_raster;
    int link_latency;
    int credit_latency;
    bit hold_for_release;
    bit junk_in_reset;
    bit resync_only;
    bit pause_answers;
    int hold_ready_left;
    bit check_order_after_hold;
    packet first_sync_packets[$];
    int reads_after_sync[$];

    // Link
    bit block_in_reset;
    int reset_cycles;
    bit in_reset;
    int own_reset_left;
    bit synced;
    bit reset_unheard;
    bit resync_offered;
    int unheard_beats;
    int last_unheard_beats;
    int syncs;
    int credits;
    longint beats_sent;
    longint credits_back;
    bit last_valid;
    logic [63:0] last_data;
    bit last_taken;
    realtime valid_since;

    // Frames and work
    int held[$];
    bit rendered[int];
    longint render_at;
    request_t waiting[$];
    request_t late[$];
    packet tx[$];
    packet current;
    int beat_index;
    special_t specials[$];
    packet delayed[$];
    longint delayed_due[$];
    longint fill_last_beat[$];
    int held_fences[$];

    // Status reads
    int reads[$];
    bit read_queued;
    bit read_outstanding;
    int read_index;
    realtime read_time;
    int answers;
    logic [31:0] last_answer;

    // Order of messages after a hold of req_ready
    bit order_check;
    int order_transfers;
    bit order_held_valid;
    logic [63:0] order_held_data;

    // Counts
    int requests;
    int least_credits;
    int requests_of[int];

    // Beats on the link to the port, with the beat's place in its packet, and
    // credit pulses on their way back
    bit link_valid[$];
    beat_t link_data[$];
    int link_beat[$];
    int beat_out;
    bit credit_link[$];

    // Pins for the next cycle
    bit ready_out;
    bit valid_out;
    beat_t data_out;
    bit pin_valid;
    beat_t pin_data;

    function new(int port_number, longint seed);
      port = port_number;
      random = new(seed * 4 + port_number + 1);
      latency_min = 8;
      latency_max = 40;
      ready_percent = 100;
      gap_percent = 0;
      render_delay_max = 0;
      late_cycles = 0;
      late_until_raster = -1;
      link_latency = 0;
      credit_latency = 0;
      hold_for_release = 0;
      junk_in_reset = 0;
      resync_only = 0;
      pause_answers = 0;
      hold_ready_left = 0;
      check_order_after_hold = 0;
      block_in_reset = 1;
      reset_cycles = 0;
      in_reset = 1;
      own_reset_left = 0;
      synced = 0;
      reset_unheard = 0;
      resync_offered = 0;
      unheard_beats = 0;
      last_unheard_beats = 0;
      syncs = 0;
      credits = CREDITS;
      beats_sent = 0;
      credits_back = 0;
      last_valid = 0;
      last_data = '0;
      last_taken = 0;
      valid_since = 0;
      render_at = -1;
      current = null;
      beat_index = 0;
      read_queued = 0;
      read_outstanding = 0;
      read_index = 0;
      answers = 0;
      order_check = 0;
      order_transfers = 0;
      requests = 0;
      least_credits = CREDITS;
      ready_out = 0;
      valid_out = 0;
      data_out = '0;
      pin_valid = 0;
      pin_data = '0;
      beat_out = -1;
    endfunction

    function string name();
      return $sformatf("die %0d", port);
    endfunction

    function int frame_of_tag(int tag);
      foreach (held[i]) if ((held[i] & 255) == tag) return held[i];
      return -1;
    endfunction

    // One core clock edge: pins sampled before the edge, pins driven after it.
    // The beat chosen in a cycle reaches the port link_latency cycles later,
    // and a credit pulse reaches the die credit_latency cycles after the port.
    function void step(bit reset_n, bit req_valid, logic [63:0] req_data, bit req_ready, bit credit);
      credit_link.push_back(credit);
      credit = credit_link.size() > credit_latency ? credit_link.pop_front() : 1'b0;
      decide(reset_n, req_valid, req_data, req_ready, credit);
      link_valid.push_back(valid_out);
      link_data.push_back(data_out);
      link_beat.push_back(valid_out ? beat_out : -1);
      while (link_valid.size() > link_latency) begin
        pin_valid = link_valid.pop_front();
        pin_data = link_data.pop_front();
        void'(link_beat.pop_front());
      end
    endfunction

    function int link_beats();
      int count = 0;
      foreach (link_valid[i]) if (link_valid[i]) count++;
      return count;
    endfunction

    function bit link_busy();
      foreach (link_valid[i]) if (link_valid[i]) return 1;
      return 0;
    endfunction

    // No beat on the link or at the port pins for the next cycle
    function bit link_quiet();
      return !link_busy() && !pin_valid;
    endfunction

    function void decide(bit reset_n, bit req_valid, logic [63:0] req_data, bit req_ready, bit credit);
      longint cycle = bench::core_cycles;
      bit taken;

      // A die that learns of a core reset only from the resync message goes on
      // sending, and its beats are ignored until it takes that message.
      if (!reset_n && resync_only && synced) begin
        reset_cycles++;
        if (reset_cycles > 3 && req_valid) fail($sformatf("%s: req_valid high during core reset", name()));
        if (reset_cycles > 3 && credit) fail($sformatf("%s: credit pulse during core reset", name()));
        reset_unheard = 1;
        block_in_reset = 1;
        last_valid = 0;
        last_taken = 0;
        req_valid = 0;
      end else if (!reset_n) begin
        reset_cycles++;
        if (reset_cycles > 3 && req_valid) fail($sformatf("%s: req_valid high during core reset", name()));
        if (reset_cycles > 3 && credit) fail($sformatf("%s: credit pulse during core reset", name()));
        if (!block_in_reset || reset_cycles == 1) enter_reset();
        block_in_reset = 1;
        ready_out = junk_in_reset ? random.chance(50) : 1'b0;
        valid_out = junk_in_reset ? random.chance(40) : 1'b0;
        data_out = random.beat();
        return;
      end
      if (block_in_reset && reset_n) begin
        block_in_reset = 0;
        reset_cycles = 0;
        own_reset_left = late_cycles;
        last_valid = 0;
        last_taken = 0;
      end

      // Valid and data hold until taken
      taken = req_valid && req_ready;
      if (last_valid && !last_taken) begin
        if (!req_valid) fail($sformatf("%s: req_valid dropped without a transfer", name()));
        else if (req_data != last_data)
          fail($sformatf("%s: request message changed from %h to %h while waiting", name(), last_data, req_data));
      end
      if (req_valid && (!last_valid || last_taken)) valid_since = $realtime;
      last_valid = req_valid;
      last_data = req_data;
      last_taken = taken;

      // Own reset, which may end after the block's
      if (in_reset) begin
        if (credit) fail($sformatf("%s: credit pulse before the resync message", name()));
        if (own_reset_left > 0 || (late_until_raster >= 0 && bench::raster_frames < late_until_raster)) begin
          if (own_reset_left > 0) own_reset_left--;
          ready_out = 0;
          valid_out = 0;
          return;
        end
        in_reset = 0;
        late_until_raster = -1;
        ready_out = !link_busy();
        valid_out = 0;
        return;
      end

      if (taken) handle_message(req_data);
      resync_offered = reset_unheard && req_valid && !taken && req_data[3:0] == MESSAGE_RESYNC;

      if (credit) begin
        if (!synced || (reset_unheard && !block_in_reset))
          fail($sformatf("%s: credit pulse before the resync message", name()));
        credits++;
        credits_back++;
        if (credits > CREDITS) fail($sformatf("%s: credit pulse for a beat it did not send", name()));
        while (fill_last_beat.size() > 0 && fill_last_beat[0] <= credits_back) begin
          void'(fill_last_beat.pop_front());
          bench::fill_tile_credited();
        end
      end

      if (synced && !resync_offered) begin
        render(cycle);
        for (int i = held_fences.size() - 1; i >= 0; i--)
          if (bench::frames[held_fences[i]].held_fence_due()) begin
            tx.push_back(fence_packet(held_fences[i], bench::frames[held_fences[i]].held_region));
            held_fences.delete(i);
          end
        release_late_tiles();
        for (int i = delayed.size() - 1; i >= 0; i--)
          if (delayed_due[i] <= cycle) begin
            tx.push_back(delayed[i]);
            delayed.delete(i);
            delayed_due.delete(i);
          end
        if (!read_outstanding && !read_queued && reads.size() > 0) begin
          tx.push_back(status_read_packet(reads.pop_front()));
          read_queued = 1;
        end
        transmit(cycle);
      end else begin
        valid_out = 0;
      end

      // Request ready
      if (resync_offered) begin
        ready_out = !link_busy();
      end else if (!synced && link_busy()) begin
        ready_out = 0;
      end else if (hold_for_release && req_valid && req_data[3:0] == MESSAGE_RELEASE
                   && answers_owed(release_frame(int'(req_data[15:8])))) begin
        ready_out = 0;
      end else if (hold_ready_left > 0) begin
        hold_ready_left--;
        ready_out = 0;
        if (hold_ready_left == 0 && check_order_after_hold) begin
          check_order_after_hold = 0;
          order_check = 1;
          order_transfers = 0;
          order_held_valid = req_valid;
          order_held_data = req_data;
        end
      end else if (ready_percent >= 100) begin
        ready_out = 1;
      end else begin
        ready_out = random.chance(ready_percent);
      end
    endfunction

    function void enter_reset();
      in_reset = 1;
      synced = 0;
      credits = CREDITS;
      waiting.delete();
      late.delete();
      tx.delete();
      delayed.delete();
      delayed_due.delete();
      fill_last_beat.delete();
      held_fences.delete();
      current = null;
      read_queued = 0;
      read_outstanding = 0;
      reads.delete();
      order_check = 0;
      hold_ready_left = 0;
      render_at = -1;
      pause_answers = 0;
    endfunction

    function void handle_message(logic [63:0] message);
      int kind = int'(message[3:0]);
      if (order_check) check_order(message);
      if (!synced || reset_unheard) begin
        if (kind != MESSAGE_RESYNC || message[63:4] != 0)
          fail($sformatf("%s: message %h before the resync message", name(), message));
        if (reset_unheard) begin
          if (link_busy() || pin_valid) fail($sformatf("%s: took the resync message with beats on its link", name()));
          $display("[%0t] %s takes the resync message, %0d beats sent after the reset were ignored", $realtime,
                   name(), unheard_beats);
          enter_reset();
          in_reset = 0;
          reset_unheard = 0;
          last_unheard_beats = unheard_beats;
          unheard_beats = 0;
        end
        synced = 1;
        syncs++;
        credits = CREDITS;
        credits_back = 0;
        beats_sent = 0;
        after_sync();
        return;
      end
      case (kind)
        MESSAGE_REQUEST: handle_request(message);
        MESSAGE_RELEASE: handle_release(message);
        MESSAGE_STATUS: handle_status(message);
        MESSAGE_RESYNC: fail($sformatf("%s: resync message without a core reset", name()));
        default: fail($sformatf("%s: unknown message %h", name(), message));
      endcase
    endfunction

    function void check_order(logic [63:0] message);
      order_transfers++;
      if (message[3:0] == MESSAGE_STATUS) begin
        if (order_transfers == 2 && !order_held_valid)
          fail($sformatf("%s: a message went ahead of the status answer after the hold", name()));
        order_check = 0;
      end else if (order_transfers == 1) begin
        if (!order_held_valid || message != order_held_data)
          fail($sformatf("%s: first message after the hold, %h, is not the one that waited at the port", name(), message));
      end else begin
        fail($sformatf("%s: message %h sent ahead of the waiting status answer", name(), message));
      end
    endfunction

    function void handle_request(logic [63:0] message);
      int tag = int'(message[15:8]);
      int band = int'(message[25:16]);
      int column = int'(message[34:26]);
      int frame = frame_of_tag(tag);
      request_t request;
      if (message[7:4] != 0 || message[63:35] != 0)
        fail($sformatf("%s: tile request %h has unused bits set", name(), message));
      if (frame < 0)
        fail($sformatf("%s: tile request for frame tag %0d, which the die does not hold (band %0d, column %0d)",
                       name(), tag, band, column));
      if (band >= bench::run_timing.v_bands || column >= bench::columns())
        fail($sformatf("%s: tile request for band %0d, column %0d outside the frame", name(), band, column));
      if (bench::frames[frame].owner(band, column) != port)
        fail($sformatf("%s: tile request for frame %0d band %0d column %0d, region %0d, which die %0d renders (a die is asked only for tiles of regions it rendered in that frame, by that frame's map and grid)",
                       name(), frame, band, column, bench::frames[frame].region(band, column),
                       bench::frames[frame].owner(band, column)));
      if (!bench::request_plausible(frame, valid_since))
        fail($sformatf("%s: tile request for frame %0d, which is neither displayed nor complete", name(), frame));
      requests++;
      if (requests_of.exists(frame)) requests_of[frame]++;
      else requests_of[frame] = 1;
      bench::request_seen(frame);

      request.frame = frame;
      request.band = band;
      request.column = column;
      request.due = bench::core_cycles + random.range(latency_min, latency_max);
      request.action = 0;
      request.delay = 0;
      foreach (specials[i])
        if (!specials[i].used && specials[i].frame == frame && specials[i].band == band
            && specials[i].column == column) begin
          if (specials[i].action == SPECIAL_LATE || specials[i].action == SPECIAL_EDGE
              || specials[i].action == SPECIAL_TIMED) begin
            specials[i].used = 1;
            request.action = specials[i].action;
            request.delay = specials[i].delay;
            if (request.action == SPECIAL_TIMED) request.due = -1;
            late.push_back(request);
            return;
          end
          if (specials[i].action == SPECIAL_STALE) begin
            specials[i].used = 1;
            request.action = SPECIAL_STALE;
          end
        end
      waiting.push_back(request);
    endfunction

    // A release covers the frame it names and every older one
    function int release_frame(int tag);
      int newest = held.size() > 0 ? held[held.size() - 1] : bench::displayed + 1;
      return newest - ((newest - tag) & 255);
    endfunction

    function bit answers_owed(int frame);
      foreach (waiting[i]) if (waiting[i].frame <= frame) return 1;
      foreach (late[i]) if (late[i].frame <= frame) return 1;
      foreach (tx[i]) if (tx[i].kind == PACKET_TILE && tx[i].frame >= 0 && tx[i].frame <= frame) return 1;
      return current != null && current.kind == PACKET_TILE && current.frame <= frame;
    endfunction

    function void handle_release(logic [63:0] message);
      int tag = int'(message[15:8]);
      int newest = held.size() > 0 ? held[held.size() - 1] : bench::displayed + 1;
      int distance = (newest - tag) & 255;
      int frame = newest - distance;
      if (message[7:4] != 0 || message[63:16] != 0)
        fail($sformatf("%s: release %h has unused bits set", name(), message));
      if (distance == 0 || distance > 127)
        fail($sformatf("%s: release of frame tag %0d, not older than frame %0d, the newest it holds",
                       name(), tag, newest));
      if (frame > bench::displayed)
        fail($sformatf("%s: release of frame %0d, which is still displayed", name(), frame));
      bench::release_seen(port, frame);
      while (held.size() > 0 && held[0] <= frame) void'(held.pop_front());
    endfunction

    function void handle_status(logic [63:0] message);
      int index = int'(message[15:8]);
      logic [31:0] value = message[63:32];
      string expectation;
      if (port != 0) fail($sformatf("%s: status answer on a port other than 0", name()));
      if (message[7:4] != 0 || message[31:16] != 0)
        fail($sformatf("%s: status answer %h has unused bits set", name(), message));
      if (!read_outstanding) fail($sformatf("%s: status answer %h without a status read", name(), message));
      if (index != read_index)
        fail($sformatf("%s: status answer for index %0d, the read was for %0d", name(), index, read_index));
      if (!bench::status_ok(index, value, read_time, expectation))
        fail($sformatf("%s: status register %0d reads %h, expected %s", name(), index, value, expectation));
      $display("[%0t] status %0d = %0h", $realtime, index, value);
      last_answer = value;
      read_outstanding = 0;
      answers++;
    endfunction

    // Die 0 re-sends the configuration, and every die re-posts its fences
    function void after_sync();
      int newest;
      if (port == 0) begin
        if (syncs == 1) foreach (first_sync_packets[i]) tx.push_back(first_sync_packets[i]);
        tx.push_back(config_packet(REGISTER_TIMING, timing_data(bench::run_timing)));
        if (held.size() > 0) begin
          newest = held[held.size() - 1];
          if (bench::frames[newest].send_config) push_frame_config(newest);
        end
        foreach (reads_after_sync[i]) reads.push_back(reads_after_sync[i]);
      end
      foreach (held[i]) if (rendered.exists(held[i])) push_fences(held[i]);
    endfunction

    function void push_frame_config(int frame);
      tx.push_back(config_packet(REGISTER_GRID_COLUMNS, bench::frames[frame].columns_data()));
      tx.push_back(config_packet(REGISTER_GRID_BANDS, bench::frames[frame].bands_data()));
    endfunction

    function void push_fences(int frame);
      int regions[$];
      int pick;
      for (int r = 0; r < REGIONS; r++)
        if (bench::frames[frame].map[r] == port) begin
          if (bench::frames[frame].fence_due(r)) regions.push_back(r);
          else held_fences.push_back(frame);
        end
      while (regions.size() > 0) begin
        pick = random.range(0, regions.size() - 1);
        tx.push_back(fence_packet(frame, regions[pick]));
        regions.delete(pick);
      end
    endfunction

    // A frame is rendered once the previous one is on screen and the die has room
    function void render(longint cycle);
      int frame;
      if (held.size() >= 2) return;
      frame = held.size() > 0 ? held[held.size() - 1] + 1 : bench::displayed + 1;
      if (!bench::frames.exists(frame) || frame > bench::displayed + 1) return;
      if (bench::decisions < bench::frames[frame].fence_gate[port]) return;
      if (render_at < 0) render_at = cycle + random.range(0, render_delay_max);
      if (cycle < render_at) return;
      render_at = -1;
      held.push_back(frame);
      rendered[frame] = 1;
      if (port == 0 && bench::frames[frame].send_config) push_frame_config(frame);
      if (port == 0 && bench::frames[frame].send_map)
        tx.push_back(config_packet(REGISTER_MAP, bench::frames[frame].map_data()));
      push_fences(frame);
    endfunction

    // Cycle in which a held timed tile is sent
    function void time_tile(int frame, int band, int column, longint cycle);
      foreach (late[i])
        if (late[i].action == SPECIAL_TIMED && late[i].frame == frame && late[i].band == band
            && late[i].column == column) begin
          late[i].due = cycle;
          return;
        end
      fail($sformatf("bench setup: %s holds no timed tile of frame %0d, band %0d, column %0d", name(), frame, band,
                     column));
    endfunction

    // A tile held back until its band is on screen and then dropped by the
    // block, or until the band is about to be shown, when it may land or not.
    // A timed tile goes out in the cycle the run names so that its lane's
    // writes fall on a known cycle, and the run decides whether it counts.
    // A band 0 tile needs the whole port idle, with every credit back.
    function void release_late_tiles();
      packet item;
      bit due;
      for (int i = late.size() - 1; i >= 0; i--) begin
        if (late[i].action == SPECIAL_TIMED) begin
          if (late[i].due < 0 || bench::core_cycles < late[i].due) continue;
          if (bench::core_cycles != late[i].due || current != null || tx.size() > 0
              || credits < (late[i].band == 0 ? CREDITS : ENTRY_BEATS))
            fail($sformatf("bench setup: %s is not idle in cycle %0d for its timed tile", name(), late[i].due));
          item = tile_packet(bench::frames[late[i].frame].entry(late[i].band, late[i].column),
                             late[i].frame, late[i].band, late[i].column);
          item.note = "timed";
          tx.push_front(item);
          late.delete(i);
          continue;
        end
        if (bench::display_frame != late[i].frame || !bench::display_first_showing) continue;
        if (late[i].action == SPECIAL_LATE) due = bench::display_line >= 4 * late[i].band + 2;
        else due = bench::display_line > 4 * late[i].band - 1
                   || (bench::display_line == 4 * late[i].band - 1 && bench::display_word >= late[i].delay);
        if (!due) continue;
        item = tile_packet(bench::frames[late[i].frame].entry(late[i].band, late[i].column),
                           late[i].frame, late[i].band, late[i].column);
        if (late[i].action == SPECIAL_LATE) begin
          item.stale = 1;
          item.note = "late";
          bench::expected[STATUS_LATE_BANDS]++;
        end
        tx.push_back(item);
        late.delete(i);
      end
    endfunction

    function packet next_answer(longint cycle);
      int due[$];
      int pick;
      request_t request;
      packet item;
      packet copy;
      foreach (waiting[i]) if (waiting[i].due <= cycle) due.push_back(i);
      if (due.size() == 0) return null;
      pick = due[random.range(0, due.size() - 1)];
      request = waiting[pick];
      waiting.delete(pick);
      item = answer(request);
      foreach (specials[i])
        if (!specials[i].used && specials[i].frame == request.frame && specials[i].band == request.band
            && specials[i].column == request.column) begin
          if (specials[i].action == SPECIAL_INJECT) begin
            specials[i].used = 1;
            bench::expected[STATUS_ECC_CORRECTED] += specials[i].corrected;
            bench::expected[STATUS_ECC_UNCORRECTABLE] += specials[i].uncorrectable;
            tx.push_front(item);
            if (specials[i].second) tx.push_front(config_packet(REGISTER_ECC_INJECT, specials[i].second_data));
            return config_packet(REGISTER_ECC_INJECT, specials[i].data);
          end
          if (specials[i].action == SPECIAL_DUPLICATE) begin
            specials[i].used = 1;
            copy = answer(request);
            copy.stale = 1;
            copy.fill = 0;
            copy.note = "duplicate";
            delayed.push_back(copy);
            delayed_due.push_back(cycle + specials[i].delay);
          end
        end
      return item;
    endfunction

    function packet answer(request_t request);
      packet item = tile_packet(bench::frames[request.frame].entry(request.band, request.column),
                                request.frame, request.band, request.column);
      item.fill = request.band < 2;
      if (request.action == SPECIAL_STALE) begin
        item.stale = 1;
        item.fill = 0;
        item.note = "after its band";
      end
      return item;
    endfunction

    // Move waiting answers to the transmit queue at once
    function void answer_now(int count);
      for (int k = 0; k < count && waiting.size() > 0; k++) tx.push_back(answer(waiting.pop_front()));
    endfunction

    function void transmit(longint cycle);
      valid_out = 0;
      if (current == null) begin
        if (tx.size() > 0) current = tx.pop_front();
        else if (!pause_answers) current = next_answer(cycle);
        beat_index = 0;
      end
      if (current == null || credits == 0) return;
      if (gap_percent > 0 && random.chance(gap_percent)) return;
      valid_out = 1;
      data_out = current.beats[beat_index];
      beat_out = beat_index;
      credits--;
      beats_sent++;
      if (credits < least_credits) least_credits = credits;
      if (reset_unheard) unheard_beats++;
      else if (beat_index == 0) beat_started(current);
      beat_index++;
      if (beat_index == current.beats.size()) begin
        if (current.kind == PACKET_TILE && current.fill && !reset_unheard) fill_last_beat.push_back(beats_sent);
        current = null;
      end
    endfunction

    function void beat_started(packet item);
      case (item.kind)
        PACKET_FENCE: bench::fence_sent(item.frame, item.region);
        PACKET_CONFIG: bench::config_sent(port, item.beats[0]);
        PACKET_STATUS_READ: begin
          if (port != 0) begin
            bench::expected[STATUS_PROTOCOL_ERRORS]++;
          end else if (item.extra_read) begin
            bench::expected[STATUS_PROTOCOL_ERRORS]++;
          end else begin
            read_queued = 0;
            read_outstanding = 1;
            read_index = item.status_index;
            read_time = $realtime;
          end
        end
        PACKET_TILE: begin
          // An answer sent after its frame was released cannot be filled in
          if (!item.stale && !item.malformed && frame_of_tag(item.frame & 255) != item.frame) begin
            item.stale = 1;
            item.fill = 0;
            item.note = "released";
          end
          if (item.malformed) bench::expected[STATUS_PROTOCOL_ERRORS]++;
          else if (item.stale) bench::expected[STATUS_DROPPED_TILES]++;
          if (item.fill) bench::fill_tile_started();
        end
        default: bench::expected[STATUS_PROTOCOL_ERRORS]++;
      endcase
    endfunction
  endclass

endpackage
