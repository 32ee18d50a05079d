// ----------------------------------------------------------------------------
// unit_unpacker.sv  FIFO words to frame registers and unit beats
// ----------------------------------------------------------------------------

module unit_unpacker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         peer_in_reset,

  input  logic         word_valid,
  input  logic [143:0] word_data,
  input  logic [15:0]  word_side,
  output logic         word_ready,

  output logic         frame_valid,
  output logic         frame_new,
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

  localparam int BUFFER_BITS = 288;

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
  assign pixel_word   = word_kind == 2'd0;
  assign header0_word = word_kind == 2'd1;
  assign header1_word = word_kind == 2'd2;

  // ==========================================================================
  // Frame registers
  // ==========================================================================

  // Unit width is kept one-hot (16, 18, 20, 24, 30, 32, 36 bits, none set
  // for 48) so that every shift below is a select between constant shifts.
  logic [6:0] unit_width;
  logic [2:0] bpc;
  logic       pairs;
  logic [4:0] capacity;
  logic [6:0] header_width;
  logic [5:0] header_bits;
  logic [4:0] header_capacity;

  logic       buffer_empty;
  logic       take_header0;
  logic       take_header1;

  assign take_header0 = word_valid & header0_word & buffer_empty & !peer_in_reset;
  assign take_header1 = word_valid & header1_word & buffer_empty & !peer_in_reset;

  assign header_bits     = word_data[58:53];
  assign header_width[0] = header_bits == 6'd16;
  assign header_width[1] = header_bits == 6'd18;
  assign header_width[2] = header_bits == 6'd20;
  assign header_width[3] = header_bits == 6'd24;
  assign header_width[4] = header_bits == 6'd30;
  assign header_width[5] = header_bits == 6'd32;
  assign header_width[6] = header_bits == 6'd36;

  // Units of the frame's width that fit the 288-bit buffer
  always_comb begin
    unique case (1'b1)
      header_width[0]: header_capacity = 5'd18;
      header_width[1]: header_capacity = 5'd16;
      header_width[2]: header_capacity = 5'd14;
      header_width[3]: header_capacity = 5'd12;
      header_width[4]: header_capacity = 5'd9;
      header_width[5]: header_capacity = 5'd9;
      header_width[6]: header_capacity = 5'd8;
      default:         header_capacity = 5'd6;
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
      htotal      <= '0;
      vtotal      <= '0;
      hstart      <= '0;
      vstart      <= '0;
      hsync_width <= '0;
      vsync_width <= '0;
      hwidth      <= '0;
      vheight     <= '0;
    end else begin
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
      frame_new   <= 1'b0;
    end else begin
      frame_valid <= !peer_in_reset & (frame_valid | take_header1);
      frame_new   <= take_header1;
    end
  end

  assign pairs = fmt == 2'd3;

  // ==========================================================================
  // Word admission
  // ==========================================================================

  // The buffer holds units of one line at a time. A sol word or a header
  // waits until the buffer is empty, and a line end blocks further words
  // until it has left, so a beat never mixes two lines or two frames. Any
  // other word is taken as soon as it fits, so that the units buffered
  // ahead cover the cycles in which a short word arrives.
  logic [4:0] fill_units;
  logic [7:0] fill_pairs;
  logic [8:0] fill_bits;
  logic       line_closed;
  logic       sol_pending;
  logic [4:0] line_held;
  logic       lower_held;
  logic       eof_held;
  logic [2:0] beat_units;

  logic [7:0] word_bits;
  logic [5:0] units_after;
  logic       room;
  logic       push;
  logic       drop;

  always_comb begin
    unique case (1'b1)
      unit_width[0]: word_bits = 8'(word_units) * 8'd16;
      unit_width[1]: word_bits = 8'(word_units) * 8'd18;
      unit_width[2]: word_bits = 8'(word_units) * 8'd20;
      unit_width[3]: word_bits = 8'(word_units) * 8'd24;
      unit_width[4]: word_bits = 8'(word_units) * 8'd30;
      unit_width[5]: word_bits = 8'(word_units) * 8'd32;
      unit_width[6]: word_bits = 8'(word_units) * 8'd36;
      default:       word_bits = 8'(word_units) * 8'd48;
    endcase
  end

  // Every unit width is even, so the fill is held in bit pairs and the
  // insertion shifter has no one-bit stage.
  assign beat_units   = pairs ? 3'd2 : 3'd4;
  assign fill_bits    = {fill_pairs, 1'b0};
  assign buffer_empty = fill_units == 5'd0;
  assign units_after  = 6'(fill_units) + 6'(word_units);
  assign room         = units_after <= 6'(capacity);
  assign push         = word_valid & pixel_word & frame_valid & !peer_in_reset
                      & room & !line_closed & !(word_sol & !buffer_empty);
  assign drop         = word_valid & (peer_in_reset | (word_kind == 2'd3)
                      | (pixel_word & !frame_valid));
  assign word_ready   = push | drop | take_header0 | take_header1;

  // ==========================================================================
  // Insertion
  // ==========================================================================

  // The buffer is joined by OR, so it stays zero above its fill level.
  // This relies on pixel words carrying zeros above their last unit, as
  // the packer writes them.
  logic [BUFFER_BITS-1:0] word_placed;
  logic [BUFFER_BITS-1:0] buffer;
  logic [BUFFER_BITS-1:0] combined;

  always_comb begin
    if (push) begin
      assert ((word_data >> word_bits) == 144'd0);
    end
  end

  assign word_placed = push ? ({144'd0, word_data} << fill_bits) : '0;
  assign combined    = buffer | word_placed;

  // ==========================================================================
  // Beat extraction
  // ==========================================================================

  logic [4:0] total_units;
  logic [8:0] total_bits;
  logic [8:0] beat_bits;
  logic       line_end;
  logic       boundary;
  logic       beat_free;
  logic       pop;
  logic       drain;
  logic       last_beat;

  assign total_units = fill_units + (push ? 5'(word_units) : 5'd0);
  assign total_bits  = fill_bits + (push ? 9'(word_bits) : 9'd0);
  assign line_end    = line_closed | (push & word_eol);
  assign last_beat   = total_units <= 5'(beat_units);

  always_comb begin
    unique case (1'b1)
      unit_width[0]: beat_bits = 9'd64;
      unit_width[1]: beat_bits = 9'd72;
      unit_width[2]: beat_bits = 9'd80;
      unit_width[3]: beat_bits = pairs ? 9'd48 : 9'd96;
      unit_width[4]: beat_bits = pairs ? 9'd60 : 9'd120;
      unit_width[5]: beat_bits = 9'd128;
      unit_width[6]: beat_bits = 9'd144;
      default:       beat_bits = 9'd192;
    endcase
  end

  // A waiting sol word or header closes a line that lost its end
  assign boundary = word_valid & !buffer_empty & !push
                  & (header0_word | header1_word | (pixel_word & word_sol));

  assign beat_free = !beat_valid | beat_ready;
  assign pop       = beat_free & !peer_in_reset & (total_units != 5'd0)
                   & (!last_beat | (total_units == 5'(beat_units)) | line_end | boundary);
  assign drain     = pop | (peer_in_reset & !buffer_empty);

  logic [BUFFER_BITS-1:0] remainder;

  always_comb begin
    unique case (beat_bits)
      9'd48:   remainder = combined >> 48;
      9'd60:   remainder = combined >> 60;
      9'd64:   remainder = combined >> 64;
      9'd72:   remainder = combined >> 72;
      9'd80:   remainder = combined >> 80;
      9'd96:   remainder = combined >> 96;
      9'd120:  remainder = combined >> 120;
      9'd128:  remainder = combined >> 128;
      9'd144:  remainder = combined >> 144;
      default: remainder = combined >> 192;
    endcase
  end

  // ==========================================================================
  // Buffer registers
  // ==========================================================================

  logic buffer_clk;

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (push | drain),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer <= '0;
    end else if (drain) begin
      buffer <= remainder;
    end else begin
      buffer <= combined;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_units  <= '0;
      fill_pairs  <= '0;
      line_closed <= 1'b0;
      sol_pending <= 1'b0;
    end else if (drain & last_beat) begin
      fill_units  <= '0;
      fill_pairs  <= '0;
      line_closed <= 1'b0;
      sol_pending <= 1'b0;
    end else if (drain) begin
      fill_units  <= total_units - 5'(beat_units);
      fill_pairs  <= 8'((total_bits - beat_bits) >> 1);
      line_closed <= line_end;
      sol_pending <= 1'b0;
    end else begin
      fill_units  <= total_units;
      fill_pairs  <= total_bits[8:1];
      line_closed <= line_end;
      sol_pending <= sol_pending | (push & word_sol);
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
    end else begin
      beat_data  <= combined[191:0];
      beat_count <= last_beat ? total_units[2:0] : beat_units;
      beat_sol   <= sol_pending | (push & word_sol);
      beat_eol   <= line_end & last_beat;
      beat_eof   <= line_end & last_beat & (push ? word_eof : eof_held);
      beat_line  <= push ? word_line : line_held;
      beat_lower <= push ? word_lower : lower_held;
      beat_fmt   <= fmt;
      beat_bpc   <= bpc;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= !peer_in_reset & (pop | (beat_valid & !beat_ready));
    end
  end

endmodule
