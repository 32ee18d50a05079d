// ----------------------------------------------------------------------------
// unit_unpacker.sv  FIFO words to frame registers and unit beats
// ----------------------------------------------------------------------------

module unit_unpacker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         peer_in_reset,
  input  logic         cut,
  output logic         draining,

  input  logic         word_valid,
  input  logic [143:0] word_data,
  input  logic [15:0]  word_side,
  output logic         word_ready,

  output logic         frame_valid,
  output logic         frame_new,
  output logic [4:0]   frame_read,
  output logic [15:0]  htotal,
  output logic [15:0]  vtotal,
  output logic [15:0]  hstart,
  output logic [15:0]  vstart,
  output logic [14:0]  hsync_width,
  output logic [14:0]  vsync_width,
  output logic [15:0]  hwidth,
  output logic [15:0]  vheight,
  output logic [23:0]  mvid,
  output logic [23:0]  nvid,
  output logic [1:0]   fmt,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [191:0] beat_data,
  output logic [2:0]   beat_count,
  output logic         beat_sol,
  output logic         beat_eol,
  output logic         beat_eof,
  output logic [4:0]   beat_line,
  output logic         beat_lower,
  output logic [1:0]   beat_fmt,
  output logic [2:0]   beat_bpc
);

  // The ring holds 384 bits in bit pairs (every unit width is even). A word
  // is written into a 144-bit window at the write pointer, so 240 bits of
  // units may wait when a word is taken.
  localparam int RING_PAIRS = 192;
  localparam int WORD_PAIRS = 72;
  localparam int RING_BITS  = 2 * RING_PAIRS;

  localparam int UNIT_WIDTHS [8] = '{16, 18, 20, 24, 30, 32, 36, 48};

  // ==========================================================================
  // Word fields
  // ==========================================================================

  logic [1:0] word_kind;
  logic [3:0] word_units;
  logic       word_sol;
  logic       word_eol;
  logic       word_eof;
  logic       word_lower;
  logic [4:0] word_line;
  logic       word_mark;
  logic       pixel_word;
  logic       header0_word;
  logic       header1_word;

  assign word_kind    = word_side[15:14];
  assign word_units   = word_side[13:10];
  assign word_sol     = word_side[9];
  assign word_eol     = word_side[8];
  assign word_eof     = word_side[6];
  assign word_lower   = word_side[5];
  assign word_line    = word_side[4:0];
  assign word_mark    = word_side[13];
  assign pixel_word   = word_kind == 2'd0;
  assign header0_word = word_kind == 2'd1;
  assign header1_word = word_kind == 2'd2;

  // ==========================================================================
  // Frame registers
  // ==========================================================================

  // The unit width is held one-hot, so that every frame constant below is
  // a select between constants.
  logic [2:0] bpc;
  logic [7:0] unit_width;
  logic [4:0] capacity;
  logic [4:0] unit_pairs;
  logic       pairs;
  logic [2:0] beat_units;
  logic [6:0] beat_pairs;
  logic [5:0] header_bits;
  logic [7:0] header_width;
  logic [4:0] header_capacity;

  logic       ring_empty;
  logic       take_header0;
  logic       take_header1;
  logic       flush;

  // After a cut the words ahead of the marked header pair belong to the cut
  // frame and are dropped, as after a link reset.
  assign flush        = peer_in_reset | draining;
  assign take_header0 = word_valid & header0_word & ring_empty & !peer_in_reset
                      & (!draining | (word_mark & !cut));
  assign take_header1 = word_valid & header1_word & ring_empty & !flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= 1'b0;
    end else begin
      draining <= !peer_in_reset & (cut | (draining & !take_header0));
    end
  end

  assign header_bits = word_data[58:53];

  for (genvar w = 0; w < 8; w++) begin : width_code
    assign header_width[w] = header_bits == 6'(UNIT_WIDTHS[w]);
  end

  // Units that may wait in the ring when a word is taken (240 bits)
  always_comb begin
    unique case (header_bits)
      6'd16:   header_capacity = 5'd15;
      6'd18:   header_capacity = 5'd13;
      6'd20:   header_capacity = 5'd12;
      6'd24:   header_capacity = 5'd10;
      6'd30:   header_capacity = 5'd8;
      6'd32:   header_capacity = 5'd7;
      6'd36:   header_capacity = 5'd6;
      default: header_capacity = 5'd5;
    endcase
  end

  logic header0_clk;
  logic header1_clk;

  clock_gate u_header0_gate (
    .clk         (clk),
    .enable      (take_header0),
    .test_enable (scan_en),
    .gated_clk   (header0_clk)
  );

  clock_gate u_header1_gate (
    .clk         (clk),
    .enable      (take_header1),
    .test_enable (scan_en),
    .gated_clk   (header1_clk)
  );

  always_ff @(posedge header0_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_read  <= '0;
      htotal      <= '0;
      vtotal      <= '0;
      hstart      <= '0;
      vstart      <= '0;
      hsync_width <= '0;
      vsync_width <= '0;
      hwidth      <= '0;
      vheight     <= '0;
    end else begin
      frame_read  <= word_side[4:0];
      htotal      <= word_data[15:0];
      vtotal      <= word_data[31:16];
      hstart      <= word_data[47:32];
      vstart      <= word_data[63:48];
      hsync_width <= word_data[78:64];
      vsync_width <= word_data[94:80];
      hwidth      <= word_data[111:96];
      vheight     <= word_data[127:112];
    end
  end

  always_ff @(posedge header1_clk or negedge rst_n) begin
    if (!rst_n) begin
      mvid       <= '0;
      nvid       <= '0;
      fmt        <= '0;
      bpc        <= '0;
      unit_width <= '0;
      capacity   <= '0;
    end else begin
      mvid       <= word_data[23:0];
      nvid       <= word_data[47:24];
      fmt        <= word_data[49:48];
      bpc        <= word_data[52:50];
      unit_width <= header_width;
      capacity   <= header_capacity;
    end
  end

  always_comb begin
    unit_pairs = '0;
    for (int w = 0; w < 8; w++) begin
      unit_pairs = unit_pairs | (unit_width[w] ? 5'(UNIT_WIDTHS[w] / 2) : 5'd0);
    end
  end

  assign pairs      = fmt == 2'd3;
  assign beat_units = pairs ? 3'd2 : 3'd4;
  assign beat_pairs = pairs ? {1'b0, unit_pairs, 1'b0} : {unit_pairs, 2'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
      frame_new   <= 1'b0;
    end else begin
      frame_valid <= !flush & (frame_valid | take_header1);
      frame_new   <= take_header1;
    end
  end

  // ==========================================================================
  // Word admission
  // ==========================================================================

  // The ring holds units of one line at a time. A sol word or a header
  // waits until the ring is empty, and a line end blocks further words
  // until it has left, so a beat never mixes two lines or two frames. Any
  // other word is taken as soon as it fits, so that the units buffered
  // ahead cover the cycles in which a short word arrives.
  logic [4:0] fill_units;
  logic       line_closed;
  logic       sol_pending;
  logic [4:0] line_held;
  logic       lower_held;
  logic       eof_held;

  logic       room;
  logic       push;
  logic       drop;
  logic       end_word;

  // A word of no units carries the end of a line whose last units have
  // already been taken. It closes the units left in the ring and is
  // dropped when there are none.
  assign end_word     = pixel_word & (word_units == 4'd0);
  assign ring_empty = fill_units == 5'd0;
  assign room         = fill_units <= capacity;
  assign push         = word_valid & pixel_word & frame_valid & !flush
                      & room & !line_closed & !(word_sol & !ring_empty) & !(end_word & ring_empty);
  assign drop         = word_valid & (peer_in_reset | (draining & !take_header0)
                      | (word_kind == 2'd3) | (pixel_word & !frame_valid) | (end_word & ring_empty));
  assign word_ready   = push | drop | take_header0 | take_header1;

  // ==========================================================================
  // Ring pointers
  // ==========================================================================

  // Pointers count bit pairs modulo the ring. The write pointer after a
  // word of each possible unit count is prepared from registers, and the
  // word's count only selects one. Each sum is formed with and without the
  // wrap, and the sign of the wrapped one picks the result.
  logic [7:0] write_pair;
  logic [7:0] read_pair;
  logic [7:0] write_after [1:9];
  logic [7:0] write_next;
  logic [7:0] read_after;

  for (genvar j = 1; j <= 9; j++) begin : advance
    logic [8:0] step;
    logic [8:0] sum;
    logic [8:0] wrapped;

    always_comb begin
      step = '0;
      for (int w = 0; w < 8; w++) begin
        step = step | (unit_width[w] ? 9'(j * UNIT_WIDTHS[w] / 2) : 9'd0);
      end
    end

    assign sum            = 9'(write_pair) + step;
    assign wrapped        = 9'(write_pair) + step - 9'(RING_PAIRS);
    assign write_after[j] = wrapped[8] ? sum[7:0] : wrapped[7:0];
  end

  always_comb begin
    write_next = write_pair;
    for (int j = 1; j <= 9; j++) begin
      if (word_units == 4'(j)) begin
        write_next = write_after[j];
      end
    end
  end

  // Once the ring has emptied, the read position follows the write pointer
  // without a copy, so no late write pointer reaches the read register.
  logic       read_at_write;
  logic [7:0] read_from;
  logic [8:0] read_sum;
  logic [8:0] read_wrapped;

  assign read_from    = read_at_write ? write_pair : read_pair;
  assign read_sum     = 9'(read_from) + 9'(beat_pairs);
  assign read_wrapped = 9'(read_from) + 9'(beat_pairs) - 9'(RING_PAIRS);
  assign read_after   = read_wrapped[8] ? read_sum[7:0] : read_wrapped[7:0];

  // ==========================================================================
  // Ring write
  // ==========================================================================

  // The whole 144-bit window is written, so bits above the word's last
  // unit land in free space and are overwritten by the next word. The word
  // is rotated in stages of 2^k pairs, smallest first.
  logic [RING_BITS-1:0]  write_stage [9];
  logic [RING_PAIRS-1:0] window;
  logic [RING_BITS-1:0]  ring;
  logic [RING_BITS-1:0]  ring_next;

  assign write_stage[0] = RING_BITS'(word_data);

  for (genvar k = 0; k < 8; k++) begin : write_rotate
    localparam int STEP = 2 << k;

    assign write_stage[k+1] = write_pair[k]
                            ? {write_stage[k][RING_BITS-STEP-1:0], write_stage[k][RING_BITS-1 -: STEP]}
                            : write_stage[k];
  end

  for (genvar q = 0; q < RING_PAIRS; q++) begin : slot
    localparam int LOW = q - WORD_PAIRS + 1;

    if (LOW > 0) begin : plain
      assign window[q] = (write_pair >= 8'(LOW)) & (write_pair <= 8'(q));
    end else if (LOW == 0) begin : first
      assign window[q] = write_pair <= 8'(q);
    end else begin : wrap
      assign window[q] = (write_pair <= 8'(q)) | (write_pair >= 8'(LOW + RING_PAIRS));
    end

    assign ring_next[2*q +: 2] = window[q] ? write_stage[8][2*q +: 2] : ring[2*q +: 2];
  end

  logic ring_clk;

  clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring <= '0;
    end else begin
      ring <= ring_next;
    end
  end

  // ==========================================================================
  // Beat extraction
  // ==========================================================================

  // A ring with a whole beat gives it from its registers alone. With fewer
  // units left, the beat joins them with the first units of the word taken
  // in the same cycle, and the join position is one of a few constant
  // offsets chosen by registers. Bits above a beat's last unit are not
  // cleared, as every later stage ignores them.
  logic       short;
  logic [4:0] word_total;
  logic       word_fits;
  logic       word_fills;
  logic       short_last;
  logic       boundary;
  logic       beat_free;
  logic       pop;
  logic       emptied;
  logic       stale;
  logic       cleared;

  // A waiting sol word closes a line that lost its end
  assign boundary   = word_valid & !ring_empty & pixel_word & word_sol;
  assign short      = fill_units < 5'(beat_units);
  assign word_total = fill_units + 5'(word_units);
  assign word_fits  = word_total <= 5'(beat_units);
  assign word_fills = !word_fits | (word_total == 5'(beat_units)) | word_eol;
  assign short_last = !push | word_fits;
  assign beat_free  = !beat_valid | beat_ready;

  // A waiting header drops the last units of a line that lost its end, such
  // as a line cut by a resync. Sent on, they would reach the timing
  // generator ahead of the next frame's first line.
  assign stale      = word_valid & (header0_word | header1_word) & short & !ring_empty & !line_closed;

  always_comb begin
    if (!beat_free | flush) begin
      pop = 1'b0;
    end else if (!short) begin
      pop = !ring_empty;
    end else if (push) begin
      pop = word_fills;
    end else begin
      pop = !ring_empty & (line_closed | boundary);
    end
  end

  assign emptied = pop & (short ? short_last : ((fill_units == 5'(beat_units)) & (!push | end_word)));
  assign cleared = emptied | stale;

  // The ring is rotated in stages of 2^k pairs, largest first, so each
  // later stage only carries the pairs that reach the beat.
  logic [RING_BITS-1:0] read_stage [9];

  assign read_stage[8] = ring;

  for (genvar k = 7; k >= 0; k--) begin : read_rotate
    localparam int STEP = 2 << k;

    assign read_stage[k] = read_from[k]
                         ? {read_stage[k+1][STEP-1:0], read_stage[k+1][RING_BITS-1:STEP]}
                         : read_stage[k+1];
  end

  // ==========================================================================
  // Join of a short ring with the word
  // ==========================================================================

  // Offsets of the word in a beat: f units of the frame's width, f below
  // the beat's unit count
  localparam int OFFSETS = 18;
  localparam int OFFSET_BITS [OFFSETS] = '{0, 16, 18, 20, 24, 30, 32, 36, 40, 48,
                                           54, 60, 64, 72, 90, 96, 108, 144};

  logic [OFFSETS-1:0] offset;
  logic [7:0]         join_bits;
  logic [191:0]       word_joined;
  logic [191:0]       from_word;

  assign join_bits = (fill_units[0] ? 8'({unit_pairs, 1'b0}) : 8'd0)
                   + (fill_units[1] ? 8'({unit_pairs, 2'b0}) : 8'd0);

  always_comb begin
    offset = '0;
    for (int o = 0; o < OFFSETS; o++) begin
      for (int f = 0; f < 4; f++) begin
        for (int w = 0; w < 8; w++) begin
          if (f * UNIT_WIDTHS[w] == OFFSET_BITS[o]) begin
            offset[o] = offset[o] | ((fill_units == 5'(f)) & unit_width[w]);
          end
        end
      end
    end
  end

  for (genvar i = 0; i < 192; i++) begin : join_bit
    logic [OFFSETS-1:0] candidate;

    for (genvar o = 0; o < OFFSETS; o++) begin : at_offset
      if (OFFSET_BITS[o] <= i && i - OFFSET_BITS[o] < 144) begin : used
        assign candidate[o] = offset[o] & word_data[i - OFFSET_BITS[o]];
      end else begin : unused
        assign candidate[o] = 1'b0;
      end
    end

    assign from_word[i]   = join_bits <= 8'(i);
    assign word_joined[i] = |candidate;
  end

  // ==========================================================================
  // Fill and line state
  // ==========================================================================

  logic [4:0] fill_next;

  always_comb begin
    if (cleared) begin
      fill_next = 5'd0;
    end else if (pop) begin
      fill_next = (push ? word_total : fill_units) - 5'(beat_units);
    end else begin
      fill_next = push ? word_total : fill_units;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pair    <= '0;
      read_pair     <= '0;
      read_at_write <= 1'b0;
      fill_units    <= '0;
      line_closed   <= 1'b0;
      sol_pending   <= 1'b0;
    end else if (flush) begin
      write_pair    <= '0;
      read_pair     <= '0;
      read_at_write <= 1'b0;
      fill_units    <= '0;
      line_closed   <= 1'b0;
      sol_pending   <= 1'b0;
    end else begin
      write_pair    <= push ? write_next : write_pair;
      read_pair     <= (pop & !emptied) ? read_after : read_from;
      read_at_write <= cleared;
      fill_units    <= fill_next;
      line_closed   <= (line_closed | (push & word_eol)) & !emptied;
      sol_pending   <= (sol_pending | (push & word_sol)) & !pop & !stale;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_held  <= '0;
      lower_held <= 1'b0;
      eof_held   <= 1'b0;
    end else if (push) begin
      line_held  <= word_line;
      lower_held <= word_lower;
      eof_held   <= word_eof;
    end
  end

  // ==========================================================================
  // Beat register
  // ==========================================================================

  logic beat_clk;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_data  <= '0;
      beat_count <= '0;
      beat_sol   <= 1'b0;
      beat_eol   <= 1'b0;
      beat_eof   <= 1'b0;
      beat_line  <= '0;
      beat_lower <= 1'b0;
      beat_fmt   <= '0;
      beat_bpc   <= '0;
    end else if (short) begin
      beat_data  <= (read_stage[0][191:0] & ~from_word) | (word_joined & from_word);
      beat_count <= short_last ? (push ? word_total[2:0] : fill_units[2:0]) : beat_units;
      beat_sol   <= sol_pending | (push & word_sol);
      beat_eol   <= (line_closed | (push & word_eol)) & short_last;
      beat_eof   <= (line_closed | (push & word_eol)) & short_last & (push ? word_eof : eof_held);
      beat_line  <= push ? word_line : line_held;
      beat_lower <= push ? word_lower : lower_held;
      beat_fmt   <= fmt;
      beat_bpc   <= bpc;
    end else begin
      beat_data  <= read_stage[0][191:0];
      beat_count <= beat_units;
      beat_sol   <= sol_pending;
      beat_eol   <= (line_closed | (push & end_word)) & (fill_units == 5'(beat_units));
      beat_eof   <= (line_closed | (push & end_word)) & (fill_units == 5'(beat_units)) & (push ? word_eof : eof_held);
      beat_line  <= line_held;
      beat_lower <= lower_held;
      beat_fmt   <= fmt;
      beat_bpc   <= bpc;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= !flush & (pop | (beat_valid & !beat_ready));
    end
  end

endmodule
