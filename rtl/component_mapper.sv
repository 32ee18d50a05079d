// ----------------------------------------------------------------------------
// component_mapper.sv  Component placement and 12-bit alignment of beats
// ----------------------------------------------------------------------------

module component_mapper (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         peer_in_reset,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [191:0] beat_data,
  input  logic [2:0]   beat_count,
  input  logic         beat_sol,
  input  logic         beat_eol,
  input  logic         beat_eof,
  input  logic [4:0]   beat_line,
  input  logic         beat_lower,
  input  logic [1:0]   beat_fmt,
  input  logic [2:0]   beat_bpc,

  output logic         mapped_valid,
  input  logic         mapped_ready,
  output logic [143:0] mapped_data,
  output logic [3:0]   mapped_pixels,
  output logic         mapped_sol,
  output logic         mapped_eol,
  output logic         mapped_eof,
  output logic [4:0]   mapped_line,
  output logic         mapped_lower,
  output logic         mapped_pair
);

  localparam logic [1:0] FMT_RGB = 2'd0;
  localparam logic [1:0] FMT_444 = 2'd1;
  localparam logic [1:0] FMT_422 = 2'd2;
  localparam logic [1:0] FMT_420 = 2'd3;

  // ==========================================================================
  // Components
  // ==========================================================================

  // A layout is the number of components in a unit and their depth: three
  // of 6, 8, 10, 12 or 16 bits (RGB, 4:4:4, 4:2:0 pairs) or two of 8, 10,
  // 12 or 16 bits (4:2:2). Component i of unit u is wired for each layout
  // and aligned to 12 bits, and the beat's layout selects one.
  localparam int LAYOUTS = 9;

  function automatic int layout_depth(input int layout);
    unique case (layout)
      0:       layout_depth = 6;
      1, 5:    layout_depth = 8;
      2, 6:    layout_depth = 10;
      3, 7:    layout_depth = 12;
      default: layout_depth = 16;
    endcase
  endfunction

  logic [LAYOUTS-1:0] layout;
  logic               two_parts;

  assign two_parts = beat_fmt == FMT_422;

  for (genvar l = 0; l < LAYOUTS; l++) begin : layout_select
    localparam int CODE = (l < 5) ? l : l - 4;
    localparam bit PAIR = l >= 5;

    assign layout[l] = (beat_bpc == 3'(CODE)) & (two_parts == PAIR);
  end

  logic [11:0] part [4][3];

  for (genvar u = 0; u < 4; u++) begin : unit
    for (genvar i = 0; i < 3; i++) begin : component
      logic [11:0] wired [LAYOUTS];

      for (genvar l = 0; l < LAYOUTS; l++) begin : wiring
        localparam int DEPTH = layout_depth(l);
        localparam int PARTS = (l < 5) ? 3 : 2;
        localparam int BASE  = u * PARTS * DEPTH + i * DEPTH;

        if (i >= PARTS) begin : absent
          assign wired[l] = 12'd0;
        end else if (DEPTH == 16) begin : narrow
          assign wired[l] = beat_data[BASE + 4 +: 12];
        end else if (DEPTH == 12) begin : exact
          assign wired[l] = beat_data[BASE +: 12];
        end else begin : widen
          assign wired[l] = {beat_data[BASE +: DEPTH], (12 - DEPTH)'(0)};
        end
      end

      always_comb begin
        part[u][i] = 12'd0;
        for (int l = 0; l < LAYOUTS; l++) begin
          part[u][i] = part[u][i] | (layout[l] ? wired[l] : 12'd0);
        end
      end
    end
  end

  // ==========================================================================
  // Placement
  // ==========================================================================

  // Part 2 is the first component in time, part 0 the last. 4:2:2 pixels 2i
  // and 2i+1 take Cb of 2i and Cr of 2i+1; 4:2:0 pair j covers pixels 2j
  // and 2j+1, and its chroma goes to Cb on an upper and Cr on a lower line.
  logic [143:0] placed;

  for (genvar p = 0; p < 4; p++) begin : pixel
    localparam int EVEN = p & 2;
    localparam int PAIR = p / 2;
    localparam int LUMA = (p % 2 == 0) ? 2 : 1;

    always_comb begin
      unique case (beat_fmt)
        FMT_RGB: placed[36*p +: 36] = {part[p][2], part[p][1], part[p][0]};
        FMT_444: placed[36*p +: 36] = {part[p][0], part[p][1], part[p][2]};
        FMT_422: placed[36*p +: 36] = {part[EVEN+1][1], part[p][0], part[EVEN][1]};
        default: placed[36*p +: 36] = {beat_lower ? part[PAIR][0] : 12'd0,
                                       part[PAIR][LUMA],
                                       beat_lower ? 12'd0 : part[PAIR][0]};
      endcase
    end
  end

  logic [3:0] pixels;

  always_comb begin
    if (beat_fmt == FMT_420) begin
      pixels = (beat_count >= 3'd2) ? 4'b1111 : 4'b0011;
    end else begin
      unique case (beat_count)
        3'd1:    pixels = 4'b0001;
        3'd2:    pixels = 4'b0011;
        3'd3:    pixels = 4'b0111;
        default: pixels = 4'b1111;
      endcase
    end
  end

  // ==========================================================================
  // Output buffer
  // ==========================================================================

  // Two entries with a registered beat_ready, so that the ready chain from
  // the timing generator ends here and never reaches the unpacker's
  // 288-bit buffer select.
  localparam int BEAT_BITS = 158;

  logic                 spare_valid;
  logic                 push;
  logic                 pop;
  logic                 head_load;
  logic                 spare_load;
  logic [BEAT_BITS-1:0] incoming;
  logic [BEAT_BITS-1:0] head;
  logic [BEAT_BITS-1:0] spare;

  assign beat_ready = !spare_valid;
  assign push       = beat_valid & beat_ready;
  assign pop        = mapped_valid & mapped_ready;
  assign head_load  = (push & (!mapped_valid | pop)) | (pop & spare_valid);
  assign spare_load = push & mapped_valid & !pop;
  assign incoming   = {placed, pixels, beat_sol, beat_eol, beat_eof, beat_line, beat_lower,
                       beat_fmt == FMT_420};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mapped_valid <= 1'b0;
      spare_valid  <= 1'b0;
    end else if (peer_in_reset) begin
      mapped_valid <= 1'b0;
      spare_valid  <= 1'b0;
    end else begin
      mapped_valid <= push | spare_valid | (mapped_valid & !pop);
      spare_valid  <= (spare_valid & !pop) | spare_load;
    end
  end

  logic head_clk;
  logic spare_clk;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else if (spare_valid) begin
      head <= spare;
    end else begin
      head <= incoming;
    end
  end

  always_ff @(posedge spare_clk or negedge rst_n) begin
    if (!rst_n) begin
      spare <= '0;
    end else begin
      spare <= incoming;
    end
  end

  assign mapped_data   = head[157:14];
  assign mapped_pixels = head[13:10];
  assign mapped_sol    = head[9];
  assign mapped_eol    = head[8];
  assign mapped_eof    = head[7];
  assign mapped_line   = head[6:2];
  assign mapped_lower  = head[1];
  assign mapped_pair   = head[0];

endmodule
