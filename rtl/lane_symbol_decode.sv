// ----------------------------------------------------------------------------
// lane_symbol_decode.sv  Control symbols, fill drop and byte compaction
// ----------------------------------------------------------------------------

module lane_symbol_decode #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  lanes,
  input  logic [31:0] symbol,
  input  logic [31:0] descrambled,
  input  logic [3:0]  ctrl,
  output logic [31:0] data,
  output logic [2:0]  count,
  output logic        line_start,
  output logic        line_end,
  output logic        vbid_valid,
  output logic [7:0]  vbid,
  output logic [31:0] msa_data,
  output logic [2:0]  msa_count,
  output logic        msa_open,
  output logic        msa_close,
  output logic        msa_carry,
  output logic        error_ctrl,
  output logic        error_fill
);

  // ==========================================================================
  // Codes
  // ==========================================================================

  localparam logic [7:0] SYMBOL_BS = 8'hBC;
  localparam logic [7:0] SYMBOL_BE = 8'hFB;
  localparam logic [7:0] SYMBOL_SR = 8'h1C;
  localparam logic [7:0] SYMBOL_SS = 8'h5C;
  localparam logic [7:0] SYMBOL_SE = 8'hFD;
  localparam logic [7:0] SYMBOL_FS = 8'hFE;
  localparam logic [7:0] SYMBOL_FE = 8'hF7;

  // WAIT is left at the first BS or SR after reset or while the lane is unused
  localparam logic [1:0] REGION_WAIT   = 2'd0;
  localparam logic [1:0] REGION_BLANK  = 2'd1;
  localparam logic [1:0] REGION_ACTIVE = 2'd2;
  localparam logic [1:0] REGION_FILL   = 2'd3;

  // HEADER is one SS seen, waiting for the second SS or a data symbol
  localparam logic [1:0] PACKET_NONE   = 2'd0;
  localparam logic [1:0] PACKET_HEADER = 2'd1;
  localparam logic [1:0] PACKET_MSA    = 2'd2;
  localparam logic [1:0] PACKET_OTHER  = 2'd3;

  // ==========================================================================
  // Symbol classes
  // ==========================================================================

  logic [3:0] is_data;
  logic [3:0] is_blank_start;
  logic [3:0] is_be;
  logic [3:0] is_ss;
  logic [3:0] is_se;
  logic [3:0] is_fs;
  logic [3:0] is_fe;
  logic [3:0] is_unknown;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [7:0] value;
      value             = symbol[8*s +: 8];
      is_data[s]        = !ctrl[s];
      is_blank_start[s] = ctrl[s] && (value == SYMBOL_BS || value == SYMBOL_SR);
      is_be[s]          = ctrl[s] && (value == SYMBOL_BE);
      is_ss[s]          = ctrl[s] && (value == SYMBOL_SS);
      is_se[s]          = ctrl[s] && (value == SYMBOL_SE);
      is_fs[s]          = ctrl[s] && (value == SYMBOL_FS);
      is_fe[s]          = ctrl[s] && (value == SYMBOL_FE);
      is_unknown[s]     = ctrl[s] && !(is_blank_start[s] || is_be[s] || is_ss[s] || is_se[s] || is_fs[s] || is_fe[s]);
    end
  end

  // ==========================================================================
  // Framing across the four positions
  // ==========================================================================

  function automatic logic [1:0] packet_step(
    input logic [1:0] current,
    input logic       leave,
    input logic       start,
    input logic       finish,
    input logic       payload
  );
    packet_step = current;
    if (leave) begin
      packet_step = PACKET_NONE;
    end else if (start) begin
      packet_step = (current == PACKET_HEADER) ? PACKET_MSA : PACKET_HEADER;
    end else if (finish) begin
      packet_step = PACKET_NONE;
    end else if (payload && current == PACKET_HEADER) begin
      packet_step = PACKET_OTHER;
    end
  endfunction

  logic       lane_used;
  logic [1:0] region;
  logic [1:0] packet;
  logic       vbid_pending;

  logic [1:0] region_at [4];
  logic [1:0] packet_at [4];
  logic [1:0] region_last;
  logic [1:0] packet_last;
  logic [3:0] blank_seen;
  logic [3:0] in_blank;
  logic [3:0] accept_be;
  logic [3:0] open_here;
  logic [3:0] close_here;
  logic [3:0] open_before;
  logic [3:0] open_after;
  logic       close_first;
  logic       still_open;
  logic       carry_here;
  logic [3:0] active_byte;
  logic [3:0] msa_byte;
  logic [3:0] vbid_here;
  logic [3:0] ctrl_here;
  logic [3:0] fill_here;

  assign lane_used = (LANE < lanes);

  // A BE behind a BS or SR of the same cycle is rejected as a ctrl symbol
  // error, because a legal blanking holds at least three data symbols. Every
  // position behind a BS or SR is therefore in blanking, and the region of
  // each position is found without a chain through the cycle.
  logic [3:0] be_seen;
  logic [3:0] line_domain;
  logic [3:0] fill_at;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      blank_seen[s]  = 1'b0;
      be_seen[s]     = 1'b0;
      for (int t = 0; t < s; t++) begin
        blank_seen[s] = blank_seen[s] || is_blank_start[t];
        be_seen[s]    = be_seen[s] || is_be[t];
      end
      in_blank[s]    = blank_seen[s] || (region == REGION_BLANK && !be_seen[s]);
      accept_be[s]   = in_blank[s] && is_be[s] && !blank_seen[s];
      line_domain[s] = (region == REGION_ACTIVE || region == REGION_FILL) ||
                       (region == REGION_BLANK && be_seen[s]);
    end

    for (int s = 0; s < 4; s++) begin
      fill_at[s] = (region == REGION_FILL);
      for (int t = 0; t < s; t++) begin
        if (line_domain[t] && is_fs[t]) begin
          fill_at[s] = 1'b1;
        end
        if (line_domain[t] && is_fe[t]) begin
          fill_at[s] = 1'b0;
        end
      end
      if (in_blank[s]) begin
        region_at[s] = REGION_BLANK;
      end else if (region == REGION_WAIT) begin
        region_at[s] = REGION_WAIT;
      end else if (fill_at[s]) begin
        region_at[s] = REGION_FILL;
      end else begin
        region_at[s] = REGION_ACTIVE;
      end
    end
  end

  assign region_last = accept_be[3] ? REGION_ACTIVE :
                       (in_blank[3] || is_blank_start[3]) ? REGION_BLANK :
                       (region_at[3] == REGION_ACTIVE && is_fs[3]) ? REGION_FILL :
                       (region_at[3] == REGION_FILL && is_fe[3]) ? REGION_ACTIVE : region_at[3];

  // Secondary packets, the one chain through the cycle
  for (genvar s = 0; s < 4; s++) begin : position
    logic [1:0] packet_in;
    logic [1:0] packet_out;

    if (s == 0) begin : first
      assign packet_in = packet;
    end else begin : later
      assign packet_in = position[s-1].packet_out;
    end

    assign packet_at[s]  = packet_in;
    assign open_here[s]  = in_blank[s] && is_ss[s] && packet_in == PACKET_HEADER;
    assign close_here[s] = in_blank[s] && is_se[s] && packet_in == PACKET_MSA;
    assign packet_out    = packet_step(packet_in, is_blank_start[s] || accept_be[s] || !in_blank[s],
                                       is_ss[s], is_se[s], is_data[s]);
  end

  assign packet_last = position[3].packet_out;

  // MSA events passed on
  //
  // Of the packets seen in a cycle only two reach msa_capture: the packet
  // open at the cycle's start when it closes ahead of any open (msa_close),
  // and the packet still open at the cycle's end when it opened in the
  // cycle (msa_open). The bytes of any other packet are dropped. With both
  // events in one cycle the new packet can hold a byte only as SE SS SS
  // byte, where the closing packet has none. That byte is carried at the
  // top of msa_data with msa_count 0, so that msa_count always belongs to
  // the closing packet.
  always_comb begin
    close_first = 1'b0;
    for (int s = 0; s < 4; s++) begin
      open_before[s] = |(open_here & 4'((1 << s) - 1));
      open_after[s]  = |(open_here & ~4'((2 << s) - 1));
      close_first    = close_first || (close_here[s] && !open_before[s]);
    end
  end

  assign still_open = (packet_last == PACKET_MSA);
  assign carry_here = close_here[0] && open_here[2] && is_data[3];

  // Per-position events
  logic [3:0] blank_before;

  assign blank_before = {is_blank_start[2:0], vbid_pending};

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic active;
      logic fill;
      active        = (region_at[s] == REGION_ACTIVE);
      fill          = (region_at[s] == REGION_FILL);
      active_byte[s] = is_data[s] && active;
      msa_byte[s]    = is_data[s] && in_blank[s] && packet_at[s] == PACKET_MSA &&
                       (open_before[s] ? still_open && !open_after[s] && !close_first :
                                         close_first || (still_open && !(|open_here)));
      vbid_here[s]   = is_data[s] && blank_before[s];
      ctrl_here[s]   = is_unknown[s] ||
                       (is_be[s] && (active || (in_blank[s] && blank_seen[s]))) ||
                       (is_ss[s] && (active || fill)) ||
                       (is_se[s] && (active || fill || (in_blank[s] && packet_at[s] == PACKET_NONE))) ||
                       (is_fs[s] && in_blank[s]);
      fill_here[s]   = (is_fe[s] && (active || in_blank[s])) ||
                       ((is_be[s] || is_fs[s]) && fill);
    end
  end

  logic       region_end;
  logic       vbid_hit;
  logic [7:0] vbid_byte;

  always_comb begin
    region_end = 1'b0;
    vbid_hit   = |vbid_here;
    vbid_byte  = '0;
    for (int s = 0; s < 4; s++) begin
      if (is_blank_start[s] && (region_at[s] == REGION_ACTIVE || region_at[s] == REGION_FILL)) begin
        region_end = 1'b1;
      end
      if (vbid_here[s]) begin
        vbid_byte = descrambled[8*s +: 8];
      end
    end
  end

  // ==========================================================================
  // Byte compaction, first byte to [31:24]
  // ==========================================================================

  logic [31:0] data_next;
  logic [2:0]  count_next;
  logic [31:0] msa_data_next;
  logic [2:0]  msa_count_next;

  always_comb begin
    logic [1:0] active_rank [4];
    logic [1:0] msa_rank [4];
    active_rank[0] = 2'd0;
    msa_rank[0]    = 2'd0;
    for (int s = 1; s < 4; s++) begin
      active_rank[s] = active_rank[s-1] + 2'(active_byte[s-1]);
      msa_rank[s]    = msa_rank[s-1] + 2'(msa_byte[s-1]);
    end
    count_next     = 3'(active_rank[3]) + 3'(active_byte[3]);
    msa_count_next = 3'(msa_rank[3]) + 3'(msa_byte[3]);

    data_next     = '0;
    msa_data_next = '0;
    for (int j = 0; j < 4; j++) begin
      for (int s = j; s < 4; s++) begin
        if (active_byte[s] && active_rank[s] == 2'(j)) begin
          data_next[31-8*j -: 8] = data_next[31-8*j -: 8] | descrambled[8*s +: 8];
        end
        if (msa_byte[s] && msa_rank[s] == 2'(j)) begin
          msa_data_next[31-8*j -: 8] = msa_data_next[31-8*j -: 8] | descrambled[8*s +: 8];
        end
      end
    end
    if (carry_here) begin
      msa_data_next[31:24] = descrambled[31:24];
    end
  end

  // ==========================================================================
  // Stage 2 registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region       <= REGION_WAIT;
      packet       <= PACKET_NONE;
      vbid_pending <= 1'b0;
      data         <= '0;
      count        <= '0;
      line_start   <= 1'b0;
      line_end     <= 1'b0;
      vbid_valid   <= 1'b0;
      vbid         <= '0;
      msa_data     <= '0;
      msa_count    <= '0;
      msa_open     <= 1'b0;
      msa_close    <= 1'b0;
      msa_carry    <= 1'b0;
      error_ctrl   <= 1'b0;
      error_fill   <= 1'b0;
    end else if (!lane_used) begin
      region       <= REGION_WAIT;
      packet       <= PACKET_NONE;
      vbid_pending <= 1'b0;
      data         <= '0;
      count        <= '0;
      line_start   <= 1'b0;
      line_end     <= 1'b0;
      vbid_valid   <= 1'b0;
      vbid         <= '0;
      msa_data     <= '0;
      msa_count    <= '0;
      msa_open     <= 1'b0;
      msa_close    <= 1'b0;
      msa_carry    <= 1'b0;
      error_ctrl   <= 1'b0;
      error_fill   <= 1'b0;
    end else begin
      region       <= region_last;
      packet       <= packet_last;
      vbid_pending <= is_blank_start[3];
      data         <= data_next;
      count        <= count_next;
      line_start   <= |accept_be;
      line_end     <= region_end;
      vbid_valid   <= vbid_hit;
      vbid         <= vbid_byte;
      msa_data     <= msa_data_next;
      msa_count    <= msa_count_next;
      msa_open     <= |open_here && still_open;
      msa_close    <= close_first;
      msa_carry    <= carry_here;
      error_ctrl   <= |ctrl_here;
      error_fill   <= |fill_here;
    end
  end

endmodule
