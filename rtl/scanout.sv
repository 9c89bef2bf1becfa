// Scanout walks a frame band by band, line by line and word by word, reading
// one pixel pair from the displayed line unit per cycle while the pixel FIFO
// has room for it. Each pair passes a capture register, the unit select and
// two ECC decoders, and reaches the FIFO six cycles after its read address
// register was loaded. A blank walk sends the same number of zero words
// through the pipeline without reading the line buffers.
module scanout (
  input  logic             clk,
  input  logic             rst_n,

  // Frame walk, from fence control. A walk_start pulse is taken only while
  // walk_active is low, and walk_blank with it selects a blank frame. Each
  // band_go pulse lets one more band be read. It may come from the cycle of
  // walk_start on, and a blank walk needs none. band_done pulses once the
  // last word of a band has left the SRAM, and walk_done pulses with the last
  // band's. walk_abort ends the walk and drops the words in flight, with no
  // pulse.
  input  logic             walk_start,
  input  logic             walk_blank,
  input  logic             band_go,
  input  logic             walk_abort,
  output logic             walk_active,
  output logic             band_done,
  output logic             walk_done,

  // Frame size, held during a walk, each at least 2
  input  logic [10:0]      h_words,
  input  logic [9:0]       v_bands,

  // Line unit reads, unit 4 * buffer band + line. An address is 0 while its
  // enable is low, so the top can OR it with the write side's address.
  output logic [7:0]       read_enable,
  output logic [7:0][10:0] read_address,
  input  logic [7:0][77:0] read_data,

  // Pixel FIFO write side, first flag in bit 60
  input  logic [4:0]       fifo_level,
  output logic             fifo_write,
  output logic [60:0]      fifo_data,

  // ECC event pulses, bit 0 even pixel and bit 1 odd pixel
  output logic [1:0]       ecc_corrected,
  output logic [1:0]       ecc_uncorrectable
);

  // Reset stage
  logic unit_rst_n;

  reset_stage u_reset_stage (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (unit_rst_n)
  );

  // Walk control
  logic       blank;
  logic       band_active;
  logic [1:0] band_grants;
  logic       room;
  logic       issue;
  logic       line_end;
  logic       band_end;
  logic       walk_end;
  logic       band_start;
  logic       walk_begin;

  logic [10:0] word;
  logic        word_last;
  logic [10:0] penultimate_word;
  logic [1:0]  line;
  logic [9:0]  band;
  logic        band_last;
  logic [9:0]  penultimate_band;
  logic [7:0]  unit;
  logic        first_pending;

  assign walk_begin = walk_start && !walk_active;
  assign issue = walk_active && room && !walk_abort && (blank || band_active);
  assign line_end = issue && word_last;
  assign band_end = line_end && line == 2'd3;
  assign walk_end = band_end && band_last;
  assign band_start = walk_active && !blank && !band_active && band_grants != 2'd0;

  always_ff @(posedge clk) begin
    if (!unit_rst_n || walk_abort) begin
      walk_active <= 1'b0;
      band_active <= 1'b0;
      band_grants <= 2'd0;
    end else if (walk_begin) begin
      walk_active <= 1'b1;
      band_active <= 1'b0;
      band_grants <= {1'b0, band_go};
    end else begin
      if (walk_end) begin
        walk_active <= 1'b0;
      end
      if (band_start) begin
        band_active <= 1'b1;
      end else if (band_end) begin
        band_active <= 1'b0;
      end
      band_grants <= band_grants + {1'b0, band_go} - {1'b0, band_start};
    end
  end

  // Word, line and band counters
  always_ff @(posedge clk) begin
    if (walk_begin) begin
      blank <= walk_blank;
      first_pending <= 1'b1;
      word <= 11'd0;
      word_last <= 1'b0;
      penultimate_word <= h_words - 11'd2;
      line <= 2'd0;
      unit <= 8'd1;
      band <= 10'd0;
      band_last <= 1'b0;
      penultimate_band <= v_bands - 10'd2;
    end else if (issue) begin
      first_pending <= 1'b0;
      word <= word_last ? 11'd0 : word + 11'd1;
      word_last <= !word_last && word == penultimate_word;
      if (line_end) begin
        line <= line + 2'd1;
        unit <= {unit[6:0], unit[7]};
      end
      if (band_end) begin
        band <= band + 10'd1;
        band_last <= band == penultimate_band;
      end
    end
  end

  // FIFO credit, conservative by the words freed in the last cycle
  logic [3:0] in_flight;
  logic [3:0] in_flight_issued;
  logic [3:0] in_flight_idle;
  logic [5:0] reserved;

  assign reserved = {1'b0, fifo_level} + {2'b00, in_flight};
  assign in_flight_issued = fifo_write ? in_flight : in_flight + 4'd1;
  assign in_flight_idle = fifo_write ? in_flight - 4'd1 : in_flight;

  always_ff @(posedge clk) begin
    if (!unit_rst_n || walk_abort) begin
      in_flight <= 4'd0;
      room <= 1'b0;
    end else begin
      in_flight <= issue ? in_flight_issued : in_flight_idle;
      room <= issue ? reserved < 6'd15 : reserved < 6'd16;
    end
  end

  // Read address registers, one copy per line unit
  // These stand in the north strip at the macros' address pins, far from the
  // rest of scanout, so they take their reset from a stage of their own there.
  logic [7:0] unit_read;
  logic       read_rst_n;

  assign unit_read = (issue && !blank) ? unit : 8'd0;

  reset_stage u_read_reset_stage (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (read_rst_n)
  );

  always_ff @(posedge clk) begin
    if (!read_rst_n) begin
      read_enable <= 8'd0;
      read_address <= '0;
    end else begin
      read_enable <= unit_read;
      for (int index = 0; index < 8; index++) begin
        read_address[index] <= unit_read[index] ? word : 11'd0;
      end
    end
  end

  // Pipeline tags
  logic       address_valid;
  logic       address_first;
  logic       address_band_end;
  logic       address_walk_end;
  logic       memory_valid;
  logic       memory_first;
  logic [7:0] memory_read;
  logic       memory_band_end;
  logic       memory_walk_end;
  logic       capture_valid;
  logic       capture_first;
  logic [7:0] capture_read;
  logic       select_valid;
  logic       select_first;
  logic       decode_valid;
  logic       decode_first;
  logic       output_first;

  always_ff @(posedge clk) begin
    if (!unit_rst_n || walk_abort) begin
      address_valid <= 1'b0;
      address_band_end <= 1'b0;
      address_walk_end <= 1'b0;
      memory_valid <= 1'b0;
      memory_read <= 8'd0;
      memory_band_end <= 1'b0;
      memory_walk_end <= 1'b0;
      capture_valid <= 1'b0;
      capture_read <= 8'd0;
      band_done <= 1'b0;
      walk_done <= 1'b0;
      select_valid <= 1'b0;
      decode_valid <= 1'b0;
      fifo_write <= 1'b0;
    end else begin
      address_valid <= issue;
      address_band_end <= band_end && !blank;
      address_walk_end <= walk_end;
      memory_valid <= address_valid;
      memory_read <= read_enable;
      memory_band_end <= address_band_end;
      memory_walk_end <= address_walk_end;
      capture_valid <= memory_valid;
      capture_read <= memory_read;
      band_done <= memory_band_end;
      walk_done <= memory_walk_end;
      select_valid <= capture_valid;
      decode_valid <= select_valid;
      fifo_write <= decode_valid;
    end
  end

  always_ff @(posedge clk) begin
    address_first <= first_pending;
    memory_first <= address_first;
    capture_first <= memory_first;
    select_first <= capture_first;
    decode_first <= select_first;
    output_first <= decode_first;
  end

  // Capture registers, at each unit's read data
  logic [7:0][77:0] capture_data;

  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      if (memory_read[index]) begin
        capture_data[index] <= read_data[index];
      end
    end
  end

  // Unit select, zero for a blank word
  logic [77:0] selected;
  logic [77:0] select_data;

  always_comb begin
    selected = 78'd0;
    for (int index = 0; index < 8; index++) begin
      selected = selected | (capture_data[index] & {78{capture_read[index]}});
    end
  end

  always_ff @(posedge clk) begin
    select_data <= selected;
  end

  // ECC decoders
  logic [29:0] even_pixel;
  logic [29:0] odd_pixel;

  ecc_decoder u_even_decoder (
    .clk           (clk),
    .rst_n         (unit_rst_n),
    .valid         (select_valid),
    .code          (select_data[38:0]),
    .pixel         (even_pixel),
    .corrected     (ecc_corrected[0]),
    .uncorrectable (ecc_uncorrectable[0])
  );

  ecc_decoder u_odd_decoder (
    .clk           (clk),
    .rst_n         (unit_rst_n),
    .valid         (select_valid),
    .code          (select_data[77:39]),
    .pixel         (odd_pixel),
    .corrected     (ecc_corrected[1]),
    .uncorrectable (ecc_uncorrectable[1])
  );

  // Word packing
  assign fifo_data = {output_first, odd_pixel, even_pixel};

  // Read address register to FIFO write in six cycles
  write_follows_read: assert property (
    @(posedge clk) disable iff (!unit_rst_n)
    !fifo_write || $past(address_valid, 5)
  );

  read_reaches_fifo: assert property (
    @(posedge clk) disable iff (!unit_rst_n || walk_abort)
    fifo_write
      || !$past(address_valid, 5)
      || !$past(unit_rst_n && !walk_abort, 1)
      || !$past(unit_rst_n && !walk_abort, 2)
      || !$past(unit_rst_n && !walk_abort, 3)
      || !$past(unit_rst_n && !walk_abort, 4)
      || !$past(unit_rst_n && !walk_abort, 5)
  );

  // Walks start only when idle
  walk_start_when_idle: assert property (
    @(posedge clk) disable iff (!unit_rst_n)
    !(walk_start && walk_active)
  );

endmodule
