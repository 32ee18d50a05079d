// ----------------------------------------------------------------------------
// timing_generator.sv  Beat pacing, sync generation and line alignment
// ----------------------------------------------------------------------------

module timing_generator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         peer_in_reset,
  input  logic         line_event,

  input  logic         frame_valid,
  input  logic         frame_new,
  input  logic [15:0]  htotal,
  input  logic [15:0]  vtotal,
  input  logic [15:0]  hstart,
  input  logic [15:0]  vstart,
  input  logic [14:0]  hsync_width,
  input  logic [14:0]  vsync_width,
  input  logic [15:0]  hwidth,
  input  logic [15:0]  vheight,
  input  logic [23:0]  mvid,
  input  logic [23:0]  nvid,
  input  logic [1:0]   fmt,

  input  logic         line_valid,
  output logic         line_ready,
  input  logic [143:0] line_data,
  input  logic [3:0]   line_pixels,
  input  logic         line_sol,
  input  logic         line_eol,
  input  logic         line_eof,
  input  logic [4:0]   line_number,

  output logic         video_valid,
  input  logic         video_ready,
  output logic [143:0] video_data,
  output logic         video_hsync,
  output logic         video_vsync,
  output logic         video_de,
  output logic [3:0]   video_pixels,
  output logic         video_lower,

  output logic         error_underflow,
  output logic         error_line_start
);

  // The delay chain and the pending count open a line 22 cycles after
  // line_event. Credit restarts from zero at the open, so at the full rate
  // the first active beat reaches vid_ 24 cycles after the event
  // (LINE_DELAY), and one beat period later than the open at any rate.
  localparam int DELAY_STAGES = 20;

  typedef enum logic [1:0] {ACTIVE, FRONT, SYNC, BACK} phase_t;
  typedef enum logic [2:0] {IDLE, FRAME, VFRONT, VSYNC, VBACK} region_t;
  typedef enum logic [1:0] {SEEK, LOCKED, DONE} take_t;

  // ==========================================================================
  // Frame timing in beats
  // ==========================================================================

  // Each value is recomputed every cycle from the frame registers, which
  // change only when a header is read.
  logic [13:0] active_beats;
  logic [13:0] front_beats;
  logic [12:0] sync_beats;
  logic [13:0] back_beats;
  logic [15:0] vfront_lines;
  logic [30:0] step_less [4];

  logic [16:0] front_pixels;
  logic [16:0] vfront_count;
  logic [15:0] back_signed;

  assign front_pixels = 17'(htotal) - 17'(hstart) - 17'(hwidth);
  assign vfront_count = 17'(vtotal) - 17'(vstart) - 17'(vheight);
  assign back_signed  = {2'd0, htotal[15:2]} - {2'd0, active_beats} - {2'd0, front_beats}
                      - {3'd0, sync_beats};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_beats <= '0;
      front_beats  <= '0;
      sync_beats   <= '0;
      back_beats   <= '0;
      vfront_lines <= '0;
      for (int k = 0; k < 4; k++) begin
        step_less[k] <= '0;
      end
    end else begin
      active_beats <= 14'((17'(hwidth) + 17'd3) >> 2);
      front_beats  <= front_pixels[16] ? 14'd0 : front_pixels[15:2];
      sync_beats   <= hsync_width[14:2];
      back_beats   <= back_signed[15] ? 14'd0 : back_signed[13:0];
      vfront_lines <= vfront_count[16] ? 16'd0 : vfront_count[15:0];
      for (int k = 0; k < 4; k++) begin
        step_less[k] <= {4'd0, mvid, 3'd0} + {7'd0, mvid} - 31'(k) * {5'd0, nvid, 2'd0};
      end
    end
  end

  // ==========================================================================
  // Line events
  // ==========================================================================

  logic [DELAY_STAGES-1:0] delay;
  logic [1:0]              pending;
  logic                    due;
  logic                    open;

  assign due = delay[DELAY_STAGES-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= '0;
    end else begin
      delay <= {delay[DELAY_STAGES-2:0], line_event};
    end
  end

  // ==========================================================================
  // Pacing
  // ==========================================================================

  take_t       take_state;
  logic        line_error;
  logic        absorb;
  logic        data_line;
  logic        match;
  logic        next_sol;
  logic        locked;
  logic        active_beat;
  logic        send_data;
  logic        discard;
  logic        mismatch;
  region_t     region;
  phase_t      phase;
  logic        running;
  logic        line_420;
  logic        line_lower;
  logic        half_rate;
  logic [28:0] credit;
  logic [3:0]  tokens;
  logic        accept;
  logic        hold;

  assign running     = region != IDLE;
  assign half_rate   = (region == FRAME) & (phase == ACTIVE) & line_420 & line_lower;
  assign video_valid = running & !hold & (tokens >= (half_rate ? 4'd1 : 4'd2));
  assign accept      = video_valid & video_ready;

  // Credit is kept as half-beat tokens (4*Nvid each) and a remainder below
  // one token. Each cycle adds 9*Mvid and converts up to three tokens, one
  // more than the output spends, so that a stream above the output rate
  // fills the tokens instead of growing the remainder. Each sum is split
  // into carry-select segments to fit the period.
  logic [30:0] credit_sum [4];
  logic [1:0]  gained;
  logic [4:0]  tokens_sum;

  for (genvar k = 0; k < 4; k++) begin : convert
    logic [30:0] extended;
    logic [10:0] low;
    logic [10:0] middle_zero;
    logic [10:0] middle_one;
    logic [10:0] high_zero;
    logic [10:0] high_one;
    logic        middle_carry;

    assign extended    = 31'(credit);
    assign low         = 11'(extended[9:0]) + 11'(step_less[k][9:0]);
    assign middle_zero = 11'(extended[19:10]) + 11'(step_less[k][19:10]);
    assign middle_one  = 11'(extended[19:10]) + 11'(step_less[k][19:10]) + 11'd1;
    assign high_zero   = extended[30:20] + step_less[k][30:20];
    assign high_one    = extended[30:20] + step_less[k][30:20] + 11'd1;

    assign middle_carry  = low[10] ? middle_one[10] : middle_zero[10];
    assign credit_sum[k] = {middle_carry ? high_one : high_zero,
                            low[10] ? middle_one[9:0] : middle_zero[9:0],
                            low[9:0]};
  end

  always_comb begin
    gained = 2'd0;
    for (int k = 1; k < 4; k++) begin
      if (!credit_sum[k][30]) begin
        gained = 2'(k);
      end
    end
  end

  assign tokens_sum = 5'(tokens) + 5'(gained)
                    - (accept ? (half_rate ? 5'd1 : 5'd2) : 5'd0);

  // Tokens stop at eight (four beats), and a full count clears the
  // remainder a cycle later. A line open clears both, so that the first
  // active beat of a slow stream waits until its pixels have arrived.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= '0;
      tokens <= '0;
    end else if (!running | peer_in_reset | open) begin
      credit <= '0;
      tokens <= '0;
    end else begin
      credit <= (tokens == 4'd8) ? 29'd0 : credit_sum[gained][28:0];
      tokens <= (tokens_sum >= 5'd8) ? 4'd8 : tokens_sum[3:0];
    end
  end

  // ==========================================================================
  // Line position
  // ==========================================================================

  logic [13:0] remaining;
  logic [15:0] line_count;
  logic [15:0] lines_left;
  logic        restart;
  logic        toggle;
  logic        phase_last;
  logic        last_line;
  logic        cut_allowed;
  logic        sync_end;
  logic [15:0] open_line;
  logic        open_lower;
  logic        start;

  assign phase_last  = remaining <= 14'd1;
  assign last_line   = (line_count + 16'd1) >= vheight;
  assign sync_end    = accept & (phase == SYNC) & phase_last;
  assign cut_allowed = (region == FRAME) ? (phase == BACK) : (phase != SYNC);
  assign open        = running & !peer_in_reset & (pending != 2'd0) & (cut_allowed | sync_end);
  assign open_line   = ((region != FRAME) | restart) ? 16'd0 : line_count + 16'd1;
  assign open_lower  = (fmt == 2'd3) & open_line[0];
  assign start       = (region == IDLE) & frame_valid & !peer_in_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (!running | peer_in_reset) begin
      pending <= '0;
    end else if (due & !open & (pending != 2'd3)) begin
      pending <= pending + 2'd1;
    end else if (open & !due) begin
      pending <= pending - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b0;
    end else begin
      restart <= !peer_in_reset & (frame_new | (restart & !open));
    end
  end

  // ==========================================================================
  // Phase sequence
  // ==========================================================================

  logic        line_clk;
  logic        line_load;
  region_t     region_next;
  phase_t      phase_next;
  logic [13:0] remaining_next;
  logic [15:0] line_count_next;
  logic [15:0] lines_left_next;

  // Phases of zero length are skipped on entry
  always_comb begin
    region_next     = region;
    phase_next      = phase;
    remaining_next  = remaining - 14'd1;
    line_count_next = line_count;
    lines_left_next = lines_left;

    if (open) begin
      region_next     = FRAME;
      phase_next      = ACTIVE;
      remaining_next  = open_lower ? {active_beats[12:0], 1'b0} : active_beats;
      line_count_next = open_line;
    end else if (accept & phase_last) begin
      unique case (phase)
        ACTIVE: begin
          if (front_beats != 14'd0) begin
            phase_next     = FRONT;
            remaining_next = front_beats;
          end else if (sync_beats != 13'd0) begin
            phase_next     = SYNC;
            remaining_next = 14'(sync_beats);
          end else begin
            phase_next     = BACK;
            remaining_next = back_beats;
          end
        end
        FRONT: begin
          if (sync_beats != 13'd0) begin
            phase_next     = SYNC;
            remaining_next = 14'(sync_beats);
          end else begin
            phase_next     = BACK;
            remaining_next = back_beats;
          end
        end
        SYNC: begin
          phase_next     = BACK;
          remaining_next = back_beats;
        end
        default: begin
          // A frame line other than the last waits in its back porch for the
          // next line open, however long that takes.
          phase_next     = ACTIVE;
          remaining_next = active_beats;
          unique case (region)
            FRAME: begin
              if (!last_line) begin
                phase_next     = BACK;
                remaining_next = remaining;
              end else if (vfront_lines != 16'd0) begin
                region_next     = VFRONT;
                lines_left_next = vfront_lines;
              end else if (vsync_width != 15'd0) begin
                region_next     = VSYNC;
                lines_left_next = 16'(vsync_width);
              end else begin
                region_next = VBACK;
              end
            end
            VFRONT: begin
              lines_left_next = lines_left - 16'd1;
              if (lines_left <= 16'd1) begin
                if (vsync_width != 15'd0) begin
                  region_next     = VSYNC;
                  lines_left_next = 16'(vsync_width);
                end else begin
                  region_next = VBACK;
                end
              end
            end
            VSYNC: begin
              lines_left_next = lines_left - 16'd1;
              if (lines_left <= 16'd1) begin
                region_next = VBACK;
              end
            end
            default: begin
            end
          endcase
        end
      endcase
    end else if (!accept) begin
      remaining_next = remaining;
    end
  end

  assign line_load = accept | open | start | peer_in_reset;

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_load),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      region     <= IDLE;
      phase      <= ACTIVE;
      remaining  <= '0;
      line_count <= '0;
      lines_left <= '0;
    end else if (peer_in_reset) begin
      region     <= IDLE;
      phase      <= ACTIVE;
      remaining  <= '0;
      line_count <= '0;
      lines_left <= '0;
    end else if (start) begin
      region     <= VBACK;
      phase      <= ACTIVE;
      remaining  <= active_beats;
      line_count <= '0;
      lines_left <= '0;
    end else begin
      region     <= region_next;
      phase      <= phase_next;
      remaining  <= remaining_next;
      line_count <= line_count_next;
      lines_left <= lines_left_next;
    end
  end

  // ==========================================================================
  // Line start check and data take
  // ==========================================================================

  assign absorb      = line_420 & !line_lower;
  assign data_line   = (region == FRAME) & !absorb;
  assign match       = line_valid & line_sol & (line_number == line_count[4:0]);
  assign next_sol    = line_valid & line_sol & (line_number == line_count[4:0] + 5'd1);
  assign locked      = (take_state == LOCKED) | ((take_state == SEEK) & match);
  assign mismatch    = (take_state == SEEK) & line_valid & !match;
  assign discard     = mismatch & !next_sol;
  assign active_beat = accept & data_line & (phase == ACTIVE);
  assign send_data   = data_line & (phase == ACTIVE) & locked & line_valid;

  // Active beats wait while units ahead of the line are discarded, so a
  // short stale fragment costs a few cycles instead of the line's alignment.
  assign hold        = discard & data_line & (phase == ACTIVE);
  assign line_ready  = discard | (locked & line_valid & (absorb | active_beat));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_state <= DONE;
      line_error <= 1'b0;
      line_420   <= 1'b0;
      line_lower <= 1'b0;
      toggle     <= 1'b0;
    end else if (peer_in_reset) begin
      take_state <= DONE;
      line_error <= 1'b0;
      line_420   <= 1'b0;
      line_lower <= 1'b0;
      toggle     <= 1'b0;
    end else if (open) begin
      take_state <= SEEK;
      line_error <= 1'b0;
      line_420   <= fmt == 2'd3;
      line_lower <= open_lower;
      toggle     <= 1'b0;
    end else begin
      if (line_ready & line_eol & locked) begin
        take_state <= DONE;
      end else if ((discard & line_eof) | (mismatch & next_sol)) begin
        take_state <= DONE;
      end else if (locked) begin
        take_state <= LOCKED;
      end
      line_error <= line_error | mismatch;
      toggle     <= toggle ^ (accept & half_rate);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_underflow  <= 1'b0;
      error_line_start <= 1'b0;
    end else begin
      error_underflow  <= active_beat & (take_state != DONE) & !line_valid;
      error_line_start <= mismatch & !line_error & !open;
    end
  end

  // ==========================================================================
  // Beat fields
  // ==========================================================================

  for (genvar p = 0; p < 4; p++) begin : pixel
    assign video_data[36*p +: 36] = (send_data & line_pixels[p]) ? line_data[36*p +: 36] : 36'd0;
  end

  assign video_pixels = send_data ? line_pixels : 4'd0;
  assign video_hsync  = phase == SYNC;
  assign video_vsync  = region == VSYNC;
  assign video_de     = data_line & (phase == ACTIVE);
  assign video_lower  = half_rate & toggle;

endmodule
