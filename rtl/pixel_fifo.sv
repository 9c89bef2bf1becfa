// Asynchronous FIFO of 16 words from the core clock to the pixel clock. The
// words sit in flops, and each side passes its Gray-coded pointer to the other
// through a two-flop synchronizer. Each side is also held in reset while the
// other side's domain is, so the FIFO is held empty while either domain is in
// reset. The read side must stop at once on a core reset, so it takes the core
// reset through a reset synchronizer. The write side takes the pixel reset as a
// level through a two-flop synchronizer, so nothing in the core clock sees its
// assertion between edges.
module pixel_fifo (
  // Write side, core clock
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_valid,
  input  logic [60:0] write_data,
  output logic [4:0]  write_level,
  output logic        read_reset_seen,

  // Read side, pixel clock
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_pop,
  output logic        read_valid,
  output logic        read_head,
  output logic [60:0] read_data,
  output logic        write_reset_seen
);

  logic [60:0] memory [16];

  // Write side reset
  logic write_own_rst_n;
  logic write_peer_rst_n;
  logic write_side_rst_n;

  reset_stage u_reset_stage (
    .clk       (write_clk),
    .rst_n_in  (write_rst_n),
    .rst_n_out (write_own_rst_n)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_write_peer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_rst_n),
    .q     (write_peer_rst_n)
  );

  assign write_side_rst_n = write_own_rst_n && write_peer_rst_n;
  assign read_reset_seen = !write_peer_rst_n;

  // Read pointer into the write clock. Each pointer synchronizer clears with
  // its own side's reset only. While the far side is in reset its pointer is
  // cleared on its own clock, and the chain settles to it before this side
  // leaves reset.
  logic [4:0] read_gray;
  logic [4:0] read_gray_synced;
  logic [4:0] read_binary_seen;

  sync_2ff #(
    .WIDTH (5)
  ) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  always_comb begin
    for (int index = 0; index < 5; index++) begin
      read_binary_seen[index] = ^(read_gray_synced >> index);
    end
  end

  // Write pointer and level
  logic [4:0] write_binary;
  logic [4:0] write_binary_next;
  logic [4:0] write_gray;
  logic [4:0] level_idle;
  logic [4:0] level_written;
  logic       write_full;
  logic       write_accept;

  // The level lags the read side, so full is conservative
  assign write_full = write_level[4];
  assign write_accept = write_valid && !write_full;
  assign write_binary_next = write_binary + 5'd1;
  assign level_idle = write_binary - read_binary_seen;
  assign level_written = level_idle + 5'd1;

  always_ff @(posedge write_clk) begin
    if (!write_side_rst_n) begin
      write_binary <= 5'd0;
      write_gray <= 5'd0;
      write_level <= 5'd0;
    end else begin
      if (write_accept) begin
        write_binary <= write_binary_next;
        write_gray <= write_binary_next ^ (write_binary_next >> 1);
      end
      write_level <= write_accept ? level_written : level_idle;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_accept) begin
      memory[write_binary[3:0]] <= write_data;
    end
  end

  // Read side reset
  logic read_peer_rst_n;
  logic read_side_rst_n;

  reset_sync u_read_peer_reset (
    .clk       (read_clk),
    .rst_n_in  (write_rst_n),
    .rst_n_out (read_peer_rst_n)
  );

  assign read_side_rst_n = read_rst_n && read_peer_rst_n;
  assign write_reset_seen = !read_peer_rst_n;

  // Write pointer into the pixel clock
  logic [4:0] write_gray_synced;

  sync_2ff #(
    .WIDTH (5)
  ) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  // Read pointer
  logic [4:0] read_binary;
  logic [4:0] read_binary_next;
  logic       read_accept;

  // The FIFO reads as empty from the moment the core reset is asserted. The
  // head flag changes only on pixel edges, so the display's output register
  // loads a whole word or keeps its own whatever the reset does near an edge,
  // and only its valid flag takes the reset between edges.
  assign read_head = read_gray != write_gray_synced;
  assign read_valid = read_head && read_peer_rst_n;
  assign read_accept = read_pop && read_valid;
  assign read_binary_next = read_binary + {4'd0, read_accept};
  assign read_data = memory[read_binary[3:0]];

  always_ff @(posedge read_clk) begin
    if (!read_side_rst_n) begin
      read_binary <= 5'd0;
      read_gray <= 5'd0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Never written while full
  write_when_not_full: assert property (
    @(posedge write_clk) disable iff (!write_side_rst_n)
    !(write_valid && write_full)
  );

  // Never read while empty
  read_when_not_empty: assert property (
    @(posedge read_clk) disable iff (!read_side_rst_n)
    !(read_pop && !read_valid)
  );

endmodule
