// Pixel-clock side of the display interface. The head word of the pixel FIFO
// is loaded into the output registers whenever they are empty or the display
// takes their word, so disp_ready only drives load enables and the FIFO pop.
// After a reset of either domain, words are dropped until disp_vsync has been
// seen and a frame's first word is at the head of the FIFO.
module display_port (
  input  logic        clk,
  input  logic        rst_n,

  // Pixel FIFO read side
  input  logic        fifo_valid,
  input  logic        fifo_head,
  input  logic [60:0] fifo_data,
  input  logic        fifo_restart,
  output logic        fifo_pop,

  // Display pins
  output logic [59:0] disp_data,
  output logic        disp_valid,
  output logic        disp_first,
  input  logic        disp_ready,
  input  logic        disp_vsync,
  input  logic        disp_vblank,

  // Vertical blank for the core clock
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        core_vblank
);

  // Frame timing inputs
  logic vsync;
  logic vblank;

  always_ff @(posedge clk) begin
    vsync <= disp_vsync;
    vblank <= disp_vblank;
  end

  sync_2ff #(
    .WIDTH (1)
  ) u_vblank_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (vblank),
    .q     (core_vblank)
  );

  // Frame alignment
  logic vsync_seen;
  logic running;
  logic head_starts_frame;
  logic head_wanted;
  logic head_usable;
  logic head_drop;
  logic load;

  assign head_starts_frame = fifo_data[60] && (vsync_seen || vsync);
  assign head_wanted = running || head_starts_frame;
  assign head_usable = fifo_valid && head_wanted;
  assign head_drop = fifo_valid && !running && !head_starts_frame;

  always_ff @(posedge clk) begin
    if (!rst_n || fifo_restart) begin
      vsync_seen <= 1'b0;
      running <= 1'b0;
    end else begin
      if (vsync) begin
        vsync_seen <= 1'b1;
      end
      if (load && head_usable) begin
        running <= 1'b1;
      end
    end
  end

  // Output registers
  // The valid flag clears at once with the pixel reset. A core reset empties
  // the FIFO between pixel edges, so fifo_valid enters only the valid flag,
  // and the word and its first flag load from the head flag, which moves only
  // on pixel edges.
  logic word_load;

  assign load = !disp_valid || disp_ready;
  assign fifo_pop = (load && head_usable) || head_drop;
  assign word_load = load && fifo_head && head_wanted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disp_valid <= 1'b0;
    end else if (load) begin
      disp_valid <= head_usable;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disp_first <= 1'b0;
    end else if (word_load) begin
      disp_first <= fifo_data[60];
    end
  end

  always_ff @(posedge clk) begin
    if (word_load) begin
      disp_data <= fifo_data[59:0];
    end
  end

endmodule
