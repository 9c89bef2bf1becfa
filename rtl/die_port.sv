// One die's request and tile channels. Requests wait in an 8-entry queue, and
// the resync, status answer and release messages each wait in a one-entry
// holder, from which the request output register loads by priority whenever
// it is empty or the die takes its message. Tile beats are registered at the
// pins and written into the receive buffer, from which free cycles read them
// into a 2-beat prefetch FIFO for the dispatcher, with one credit per read.
module die_port #(
  parameter bit STATUS_PORT = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,

  // Tile requests, from the request generator. A flush drops the queued
  // requests, while a push in the same cycle is kept.
  input  logic         request_push,
  input  logic [7:0]   request_tag,
  input  logic [9:0]   request_band,
  input  logic [8:0]   request_column,
  output logic         request_full,
  input  logic         queue_flush,

  // Release, from fence control. A new release replaces one not yet sent,
  // and release_open stays high until the die has taken the last one.
  input  logic         release_set,
  input  logic [7:0]   release_tag,
  output logic         release_open,

  // Status answer, on the status port only. A set while busy is ignored.
  input  logic         status_set,
  input  logic [7:0]   status_index,
  input  logic [31:0]  status_value,
  output logic         status_busy,

  // Request channel pins
  output logic         req_valid,
  output logic [63:0]  req_data,
  input  logic         req_ready,

  // Tile channel pins
  input  logic         tile_valid,
  input  logic [255:0] tile_data,
  output logic         tile_credit,

  // Beat stream, to the tile dispatcher
  output logic         beat_valid,
  output logic [255:0] beat_data,
  input  logic         beat_ready,
  output logic         beat_dropped
);

  // Reset stage
  // verilator lint_off SYNCASYNCNET
  logic unit_rst_n;
  // verilator lint_on SYNCASYNCNET

  reset_stage u_reset_stage (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (unit_rst_n)
  );

  // Request queue, with a wrap bit on each pointer
  logic [26:0] queue [8];
  logic [3:0]  queue_write;
  logic [3:0]  queue_read;
  logic        queue_nonempty;
  logic        push;
  logic [26:0] queue_head;

  assign queue_nonempty = queue_write != queue_read;
  assign request_full = (queue_write ^ queue_read) == 4'b1000;
  assign push = request_push && !request_full;
  assign queue_head = queue[queue_read[2:0]];

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_write[2:0]] <= {request_column, request_band, request_tag};
    end
  end

  // Message holders
  logic        resync_pending;
  logic        status_pending;
  logic [7:0]  status_held_index;
  logic [31:0] status_held_value;
  logic        release_pending;
  logic [7:0]  release_held_tag;

  assign status_busy = status_pending;

  always_ff @(posedge clk) begin
    if (status_set && !status_pending) begin
      status_held_index <= status_index;
      status_held_value <= status_value;
    end
    if (release_set) begin
      release_held_tag <= release_tag;
    end
  end

  // Next message, chosen from flops only
  logic        offer_valid;
  logic [63:0] offer_data;
  logic        choose_resync;
  logic        choose_status;
  logic        choose_release;
  logic        choose_request;

  assign choose_resync = resync_pending;
  assign choose_status = !resync_pending && status_pending;
  assign choose_release = !resync_pending && !status_pending && release_pending;
  assign choose_request = !resync_pending && !status_pending && !release_pending && queue_nonempty;
  assign offer_valid = resync_pending || status_pending || release_pending || queue_nonempty;

  always_comb begin
    if (choose_resync) begin
      offer_data = {60'd0, 4'd3};
    end else if (choose_status) begin
      offer_data = {status_held_value, 16'd0, status_held_index, 8'd4};
    end else if (choose_release) begin
      offer_data = {48'd0, release_held_tag, 8'd2};
    end else begin
      offer_data = {29'd0, queue_head, 8'd1};
    end
  end

  // Output register, where only the load enable depends on req_ready
  logic load;
  logic take_resync;
  logic take_status;
  logic take_release;
  logic take_request;

  assign load = !req_valid || req_ready;
  assign take_resync = load && choose_resync;
  assign take_status = load && choose_status;
  assign take_release = load && choose_release;
  assign take_request = load && choose_request;

  // The port's valid and credit flags clear at once with the reset, so the die
  // takes nothing after it is asserted
  always_ff @(posedge clk or negedge unit_rst_n) begin
    if (!unit_rst_n) begin
      req_valid <= 1'b0;
    end else if (load) begin
      req_valid <= offer_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      req_data <= offer_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      resync_pending <= 1'b1;
      status_pending <= 1'b0;
      release_pending <= 1'b0;
    end else begin
      if (take_resync) begin
        resync_pending <= 1'b0;
      end
      if (STATUS_PORT && status_set && !status_pending) begin
        status_pending <= 1'b1;
      end else if (take_status) begin
        status_pending <= 1'b0;
      end
      if (release_set) begin
        release_pending <= 1'b1;
      end else if (take_release) begin
        release_pending <= 1'b0;
      end
    end
  end

  assign release_open = release_pending || (req_valid && req_data[3:0] == 4'd2);

  // Queue pointers
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      queue_write <= 4'd0;
      queue_read <= 4'd0;
    end else begin
      queue_write <= queue_write + {3'd0, push};
      if (queue_flush) begin
        queue_read <= queue_write;
      end else if (take_request) begin
        queue_read <= queue_read + 4'd1;
      end
    end
  end

  // Beats are taken from the cycle after the resync message
  logic resync_taken;
  logic beats_enabled;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      resync_taken <= 1'b0;
      beats_enabled <= 1'b0;
    end else begin
      if (req_valid && req_ready && req_data[3:0] == 4'd3) begin
        resync_taken <= 1'b1;
      end
      beats_enabled <= resync_taken;
    end
  end

  // Pin registers
  logic         pin_valid;
  logic [255:0] pin_data;

  always_ff @(posedge clk) begin
    pin_valid <= tile_valid;
    pin_data <= tile_data;
  end

  // Receive buffer, where a write takes priority
  logic [5:0]   buffer_write;
  logic [5:0]   buffer_read;
  logic [6:0]   buffer_count;
  logic         buffer_full;
  logic         buffer_nonempty;
  logic         write;
  logic         read;
  logic         read_pending;
  logic         prefetch_room;
  logic [255:0] buffer_data;

  assign write = pin_valid && beats_enabled && !buffer_full;
  assign read = !write && buffer_nonempty && prefetch_room;

  receive_ram u_receive_ram (
    .clk          (clk),
    .chip_enable  (write || read),
    .write_enable (write),
    .address      (write ? buffer_write : buffer_read),
    .write_data   (pin_data),
    .read_data    (buffer_data)
  );

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      buffer_write <= 6'd0;
      buffer_read <= 6'd0;
      buffer_count <= 7'd0;
      buffer_full <= 1'b0;
      buffer_nonempty <= 1'b0;
      read_pending <= 1'b0;
      beat_dropped <= 1'b0;
    end else begin
      if (write) begin
        buffer_write <= buffer_write + 6'd1;
        buffer_count <= buffer_count + 7'd1;
        buffer_full <= buffer_count == 7'd63;
        buffer_nonempty <= 1'b1;
      end else if (read) begin
        buffer_read <= buffer_read + 6'd1;
        buffer_count <= buffer_count - 7'd1;
        buffer_full <= 1'b0;
        buffer_nonempty <= buffer_count != 7'd1;
      end
      read_pending <= read;
      beat_dropped <= pin_valid && beats_enabled && buffer_full;
    end
  end

  always_ff @(posedge clk or negedge unit_rst_n) begin
    if (!unit_rst_n) begin
      tile_credit <= 1'b0;
    end else begin
      tile_credit <= read;
    end
  end

  // Prefetch FIFO of two beats
  // The head beat and its valid come straight from registers, because they drive the long
  // wires to the dispatcher. A returning read lands in the head register when the head is
  // empty or taken in the same cycle, and behind it otherwise.
  logic [255:0] prefetch_next;
  logic [1:0]   prefetch_count;
  logic         pop;
  logic         head_load;

  assign prefetch_room = prefetch_count == 2'd0 || (prefetch_count == 2'd1 && !read_pending);
  assign pop = beat_valid && beat_ready;
  assign head_load = pop ? (prefetch_count[1] || read_pending)
                         : (prefetch_count == 2'd0 && read_pending);

  always_ff @(posedge clk) begin
    if (head_load) begin
      beat_data <= prefetch_count[1] ? prefetch_next : buffer_data;
    end
    if (read_pending && prefetch_count[0] && !pop) begin
      prefetch_next <= buffer_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      prefetch_count <= 2'd0;
      beat_valid <= 1'b0;
    end else begin
      prefetch_count <= prefetch_count + {1'b0, read_pending} - {1'b0, pop};
      beat_valid <= prefetch_count + {1'b0, read_pending} - {1'b0, pop} != 2'd0;
    end
  end

endmodule
