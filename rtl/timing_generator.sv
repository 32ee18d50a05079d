// ----------------------------------------------------------------------------
// timing_generator.sv  Beat pacing, sync generation and line alignment
// ----------------------------------------------------------------------------

module timing_generator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         peer_in_reset,
  input  logic         line_event,
  input  logic [4:0]   link_frame,
  input  logic [4:0]   frame_read,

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
  // the first active beat reaches vid_ 25 cycles after the event
  // (LINE_DELAY), and three half-beat tokens later than the open at any
  // rate (five in a 4:2:0 lower line).
  localparam int DELAY_STAGES = 20;

  typedef enum logic [1:0] {ACTIVE, FRONT, SYNC, BACK} phase_t;
  typedef enum logic [2:0] {IDLE, FRAME, VFRONT, VSYNC, VBACK} region_t;
  typedef enum logic [1:0] {SEEK, LOCKED, DONE} take_t;

  // ==========================================================================
  // Frame timing in beats
  // ==========================================================================

  // Each value is recomputed every cycle from the frame registers, which
  // change only when a header is read. The front porch and hsync lengths
  // are held through a frame line's active part and front porch, so that a
  // header read during the line applies from the next line.
  logic [13:0] active_beats;
  logic [13:0] front_beats;
  logic [12:0] sync_beats;
  logic [13:0] back_beats;
  logic [15:0] vfront_lines;
  logic [15:0] vback_lines;

  logic [16:0] front_pixels;
  logic [16:0] vfront_count;
  logic [16:0] vback_count;
  logic [15:0] back_signed;
  logic        lengths_held;

  assign front_pixels = 17'(htotal) - 17'(hstart) - 17'(hwidth);
  assign vfront_count = 17'(vtotal) - 17'(vstart) - 17'(vheight);
  assign vback_count  = 17'(vstart) - 17'(vsync_width);
  // The back porch difference is summed in carry-save form first, with the
  // ones of the three negations in the carries' free low bits and the
  // final carry in.
  logic [15:0] line_beats;
  logic [15:0] back_sum;
  logic [15:0] back_carry;
  logic [15:0] back_total;
  logic [15:0] back_carries;
  logic [15:0] active_less;
  logic [15:0] front_less;
  logic [15:0] sync_less;

  assign active_less  = ~{2'd0, active_beats};
  assign front_less   = ~{2'd0, front_beats};
  assign sync_less    = ~{3'd0, sync_beats};
  assign line_beats   = {2'd0, htotal[15:2]};
  assign back_sum     = line_beats ^ active_less ^ front_less;
  assign back_carry   = {(line_beats[14:0] & active_less[14:0]) | (line_beats[14:0] & front_less[14:0])
                        | (active_less[14:0] & front_less[14:0]), 1'b1};
  assign back_total   = back_sum ^ back_carry ^ sync_less;
  assign back_carries = {(back_sum[14:0] & back_carry[14:0]) | (back_sum[14:0] & sync_less[14:0])
                        | (back_carry[14:0] & sync_less[14:0]), 1'b1};
  assign back_signed  = back_total + back_carries + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_beats <= '0;
      front_beats  <= '0;
      sync_beats   <= '0;
      back_beats   <= '0;
      vfront_lines <= '0;
      vback_lines  <= '0;
    end else begin
      active_beats <= 14'((17'(hwidth) + 17'd3) >> 2);
      front_beats  <= lengths_held ? front_beats : (front_pixels[16] ? 14'd0 : front_pixels[15:2]);
      sync_beats   <= lengths_held ? sync_beats : hsync_width[14:2];
      back_beats   <= back_signed[15] ? 14'd0 : back_signed[13:0];
      vfront_lines <= vfront_count[16] ? 16'd0 : vfront_count[15:0];
      vback_lines  <= vback_count[16] ? 16'd0 : vback_count[15:0];
    end
  end

  // ==========================================================================
  // Line events
  // ==========================================================================

  logic [DELAY_STAGES-1:0] delay;
  logic [1:0]              pending;
  logic                    first_pending;
  logic [4:0]              frame_open;
  logic                    frame_known;
  logic                    due;
  logic                    due_first;
  logic                    open;

  // An event due under a new frame number is that frame's first line
  assign due       = delay[DELAY_STAGES-1];
  assign due_first = due & (!frame_known | (link_frame != frame_open));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= '0;
    end else begin
      delay <= {delay[DELAY_STAGES-2:0], line_event};
    end
  end

  // After a reset of either side or a cut the kept number has nothing to
  // do with the link's count, so it is forgotten and the next event opens
  // a frame even when the two numbers happen to match.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open  <= '0;
      frame_known <= 1'b0;
    end else if (peer_in_reset) begin
      frame_known <= 1'b0;
    end else if (due_first) begin
      frame_open  <= link_frame;
      frame_known <= 1'b1;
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
  logic        drop;
  logic        mismatch;
  region_t     region;
  phase_t      phase;
  logic        running;
  logic        active_part;
  logic        line_420;
  logic        line_lower;
  logic        half_rate;
  logic [29:0] credit_sum;
  logic [29:0] credit_carry;
  logic [3:0]  tokens;
  logic [2:0]  group_wait;
  logic        accept;
  logic        hold;

  // An active beat is due once the tokens cover it plus one, and a
  // lower-line beat once they cover the rest of its group of four beats
  // plus one. The extra token covers a unit that ends inside a symbol, which
  // can come up to 1.33 pixel periods after the unit's average arrival (1.6
  // for a 30-bit pair on 4 lanes, whose group is cut together). Blanking
  // beats need no extra token, so the front porch takes the token back and
  // the line keeps its length in beats.
  assign running     = region != IDLE;
  assign active_part = (region == FRAME) & (phase == ACTIVE);
  assign half_rate   = active_part & line_420 & line_lower;
  assign video_valid = running & !hold & (tokens > (half_rate ? {1'b0, group_wait} : (active_part ? 4'd2 : 4'd1)));
  assign accept      = video_valid & video_ready;

  // Credit is kept as half-beat tokens (4*Nvid each) and a remainder below
  // one token. Each cycle adds 9*Mvid and converts the tokens it completes,
  // so that a stream above the output rate fills the tokens instead of
  // growing the remainder. The whole tokens in 9*Mvid are counted from the
  // frame registers, so each cycle resolves a single trial sum for the one
  // extra token. Other sums stay in carry-save form, with the ones of the
  // negations in the free low bits of the carries. All values wrap modulo
  // 2^30, which none of them reaches.
  function automatic logic [59:0] add_row(input logic [29:0] a, input logic [29:0] b,
                                          input logic [29:0] c, input logic one);
    logic [29:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[28:0], one, a ^ b ^ c};
  endfunction

  logic [29:0] mvid_eight;
  logic [29:0] mvid_one;
  logic [29:0] four_less;
  logic [29:0] eight_less;

  assign mvid_eight = {3'd0, mvid, 3'd0};
  assign mvid_one   = {6'd0, mvid};
  assign four_less  = ~{4'd0, nvid, 2'd0};
  assign eight_less = ~{3'd0, nvid, 3'd0};

  // Whole tokens from the signs of 9*Mvid less 4, 8 and 12 times Nvid
  logic [59:0] less_four;
  logic [59:0] less_eight;
  logic [59:0] less_twelve;
  logic [29:0] total_four;
  logic [29:0] total_eight;
  logic [29:0] total_twelve;
  logic [1:0]  whole_next;

  assign less_four    = add_row(mvid_eight, mvid_one, four_less, 1'b1);
  assign less_eight   = add_row(mvid_eight, mvid_one, eight_less, 1'b1);
  assign less_twelve  = add_row(less_eight[29:0], less_eight[59:30], four_less, 1'b1);
  assign total_four   = less_four[29:0] + less_four[59:30];
  assign total_eight  = less_eight[29:0] + less_eight[59:30];
  assign total_twelve = less_twelve[29:0] + less_twelve[59:30];

  always_comb begin
    if (!total_twelve[29]) begin
      whole_next = 2'd3;
    end else if (!total_eight[29]) begin
      whole_next = 2'd2;
    end else if (!total_four[29]) begin
      whole_next = 2'd1;
    end else begin
      whole_next = 2'd0;
    end
  end

  // 9*Mvid is summed as a parallel prefix, which the mapper keeps shorter
  // than the ripple it makes of a plain sum.
  logic [27:0] nine_generate [6];
  logic [27:0] nine_propagate [6];
  logic [27:0] nine_mvid;

  assign nine_generate[0]  = mvid_eight[27:0] & mvid_one[27:0];
  assign nine_propagate[0] = mvid_eight[27:0] ^ mvid_one[27:0];

  for (genvar l = 0; l < 5; l++) begin : prefix
    for (genvar i = 0; i < 28; i++) begin : position
      if (i >= (1 << l)) begin : merged
        assign nine_generate[l+1][i]  = nine_generate[l][i]
                                      | (nine_propagate[l][i] & nine_generate[l][i - (1 << l)]);
        assign nine_propagate[l+1][i] = nine_propagate[l][i] & nine_propagate[l][i - (1 << l)];
      end else begin : kept
        assign nine_generate[l+1][i]  = nine_generate[l][i];
        assign nine_propagate[l+1][i] = nine_propagate[l][i];
      end
    end
  end

  logic [1:0] whole;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nine_mvid <= '0;
      whole     <= '0;
    end else begin
      nine_mvid <= nine_propagate[0] ^ {nine_generate[5][26:0], 1'b0};
      whole     <= whole_next;
    end
  end

  // Remainder plus the rest of 9*Mvid, and the same with one more token
  // taken. Both rests are summed from registers beside the remainder.
  logic [59:0] rest_row;
  logic [59:0] rest_less;
  logic [59:0] kept_row;
  logic [59:0] kept;
  logic [59:0] taken_row;
  logic [59:0] taken;
  logic [29:0] trial;
  logic        extra;

  assign rest_row  = add_row({2'd0, nine_mvid}, whole[0] ? four_less : 30'd0,
                             whole[1] ? eight_less : 30'd0, whole[0]);
  assign rest_less = add_row(rest_row[29:0], rest_row[59:30], four_less, 1'b1);
  assign kept_row  = add_row(credit_sum, credit_carry, rest_row[29:0], whole[1]);
  assign kept      = add_row(kept_row[29:0], kept_row[59:30], rest_row[59:30], 1'b0);
  assign taken_row = add_row(credit_sum, credit_carry, rest_less[29:0], whole[1]);
  assign taken     = add_row(taken_row[29:0], taken_row[59:30], rest_less[59:30], 1'b0);
  assign trial     = taken[29:0] + taken[59:30];
  assign extra     = !trial[29];

  // Token counts for both outcomes of the trial, so that it only selects
  logic [4:0] spent;
  logic [4:0] tokens_kept;
  logic [4:0] tokens_taken;
  logic [3:0] tokens_next;

  // The cap is 4 beats above what a beat sent on time leaves, so a
  // vid_ready stall is made up by at most 4 beats sent back to back. Up to
  // four tokens wait for a lower-line group, so the cap is 12 there.
  logic [4:0] token_cap;

  assign spent        = accept ? (half_rate ? 5'd1 : 5'd2) : 5'd0;
  assign token_cap    = half_rate ? 5'd12 : (active_part ? 5'd9 : 5'd8);
  assign tokens_kept  = 5'(tokens) + 5'(whole) - spent;
  assign tokens_taken = 5'(tokens) + 5'(whole) + 5'd1 - spent;
  assign tokens_next  = extra ? ((tokens_taken >= token_cap) ? token_cap[3:0] : tokens_taken[3:0])
                              : ((tokens_kept >= token_cap) ? token_cap[3:0] : tokens_kept[3:0]);

  // Tokens stop at the cap, and a full count clears the remainder a cycle
  // later. A line open clears both, so that the first active beat of a
  // slow stream waits until its pixels have arrived.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_sum   <= '0;
      credit_carry <= '0;
      tokens       <= '0;
    end else if (!running | peer_in_reset | open) begin
      credit_sum   <= '0;
      credit_carry <= '0;
      tokens       <= '0;
    end else begin
      credit_sum   <= (5'(tokens) >= token_cap) ? 30'd0 : (extra ? taken[29:0] : kept[29:0]);
      credit_carry <= (5'(tokens) >= token_cap) ? 30'd0 : (extra ? taken[59:30] : kept[59:30]);
      tokens       <= tokens_next;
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

  // Lengths held in a frame line
  assign lengths_held = (region == FRAME) & ((phase == ACTIVE) | (phase == FRONT));

  assign phase_last  = remaining <= 14'd1;
  assign last_line   = (line_count + 16'd1) >= vheight;
  assign sync_end    = accept & (phase == SYNC) & phase_last;
  assign cut_allowed = (region == FRAME) ? (phase == BACK) : (phase != SYNC);
  assign open        = running & !peer_in_reset & (pending != 2'd0) & (cut_allowed | sync_end);
  assign open_line   = ((region != FRAME) | restart | first_pending) ? 16'd0 : line_count + 16'd1;
  assign open_lower  = (fmt == 2'd3) & open_line[0];
  assign start       = (region == IDLE) & frame_valid & !peer_in_reset;

  // A frame's first line drops the opens still pending from the frame
  // before, which the output has fallen behind on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending       <= '0;
      first_pending <= 1'b0;
    end else if (!running | peer_in_reset) begin
      pending       <= '0;
      first_pending <= 1'b0;
    end else if (due_first) begin
      pending       <= 2'd1;
      first_pending <= 1'b1;
    end else begin
      if (due & !open & (pending != 2'd3)) begin
        pending <= pending + 2'd1;
      end else if (open & !due) begin
        pending <= pending - 2'd1;
      end
      first_pending <= first_pending & !open;
    end
  end

  // A first line opened before its frame's header 0 has been read seeks
  // it, and the units and headers of older frames ahead of it are dropped.
  // The seek lasts over the frame's later opens until that header 0 is
  // read. Headers read while it lasts, or while a first line is pending,
  // belong to older frames and never restart the count.
  logic seek_frame;
  logic frame_behind;

  assign frame_behind = !frame_known | (frame_read != frame_open);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart    <= 1'b0;
      seek_frame <= 1'b0;
    end else begin
      restart    <= !peer_in_reset & ((frame_new & !seek_frame & !first_pending & frame_behind)
                                      | (restart & !open));
      seek_frame <= !peer_in_reset & frame_behind & (seek_frame | (open & first_pending));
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
  logic        back_entry;

  // Phases of zero length are skipped on entry
  always_comb begin
    back_entry      = 1'b0;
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
          // A frame line other than the last, and the last line of the
          // vertical back porch, wait in their back porch for the next line
          // open, however long that takes. A back porch of no lines is
          // entered in that wait, so the line before it waits in its back
          // porch beats with vid_vsync clear.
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
                back_entry = 1'b1;
              end
            end
            VFRONT: begin
              lines_left_next = lines_left - 16'd1;
              if (lines_left <= 16'd1) begin
                if (vsync_width != 15'd0) begin
                  region_next     = VSYNC;
                  lines_left_next = 16'(vsync_width);
                end else begin
                  back_entry = 1'b1;
                end
              end
            end
            VSYNC: begin
              lines_left_next = lines_left - 16'd1;
              if (lines_left <= 16'd1) begin
                back_entry = 1'b1;
              end
            end
            default: begin
              lines_left_next = lines_left - 16'd1;
              if (lines_left <= 16'd1) begin
                phase_next      = BACK;
                remaining_next  = remaining;
                lines_left_next = lines_left;
              end
            end
          endcase
          if (back_entry) begin
            region_next     = VBACK;
            lines_left_next = vback_lines;
            if (vback_lines == 16'd0) begin
              phase_next     = BACK;
              remaining_next = remaining;
            end
          end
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

  // A line's take ends with the line. The line locks once its sol has been
  // taken, and a sol reached after that belongs to a later line whose open
  // must find it, since the line's own eol may have been lost with dropped
  // units. A search ends after the frame's last line and once a later
  // frame's header pair has been read, so that it never drops the next
  // frame's units.
  logic searching;
  logic stray_sol;

  assign absorb      = line_420 & !line_lower;
  assign data_line   = (region == FRAME) & !absorb;
  assign match       = line_valid & line_sol & (line_number == line_count[4:0]) & !seek_frame;
  assign next_sol    = line_valid & line_sol & (line_number == line_count[4:0] + 5'd1) & !seek_frame;
  assign searching   = (take_state == SEEK) & (region == FRAME) & !restart;
  assign stray_sol   = (take_state == LOCKED) & line_valid & line_sol;
  assign locked      = ((take_state == LOCKED) & !line_sol) | (searching & match);
  assign mismatch    = searching & line_valid & !match;
  assign discard     = mismatch & !next_sol;
  assign active_beat = accept & data_line & (phase == ACTIVE);
  assign send_data   = data_line & (phase == ACTIVE) & locked & line_valid;

  // Units still queued after the frame's last line are late units of that
  // frame. They are dropped in vertical blanking up to the next header pair,
  // which would otherwise wait behind them past the next frame's first line.
  logic leftover;

  assign leftover    = line_valid & !restart & !first_pending
                     & ((region == VFRONT) | (region == VSYNC) | (region == VBACK));

  // Active beats wait while units ahead of the line are discarded, so a
  // short stale fragment costs a few cycles instead of the line's alignment.
  // Older frames sought by a first line may be long, so their units are
  // dropped while the beats go on.
  assign hold        = ((discard & !seek_frame) | drop) & data_line & (phase == ACTIVE);
  assign line_ready  = discard | leftover | drop | (locked & line_valid & (absorb | active_beat));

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
      end else if ((discard & line_eof & !seek_frame) | (mismatch & next_sol) | stray_sol
                   | (region != FRAME) | ((take_state == SEEK) & restart)) begin
        take_state <= DONE;
      end else if (locked & line_ready) begin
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
  // Lower-line groups and empty beats
  // ==========================================================================

  // Group order: joined upper and lower beat of an even pair, then of an
  // odd pair
  logic pair_odd;

  assign group_wait = 3'd4 - {1'b0, pair_odd, toggle};

  // An active beat sent empty keeps its slot. Its units are dropped when
  // they arrive, and active beats wait meanwhile, so every later beat
  // carries the pixels of its own slot.
  logic [13:0] owed;
  logic        owing;
  logic        empty_slot;
  logic [13:0] owed_up;
  logic [13:0] owed_down;

  assign empty_slot = active_beat & (take_state != DONE) & !send_data;
  // A sol unit reaching a locked line is the next line's and is never dropped
  assign drop       = owing & locked & line_valid & !(line_sol & (take_state == LOCKED));
  assign owed_up    = owed + 14'd1;
  assign owed_down  = owed - 14'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_odd <= 1'b0;
      owed     <= '0;
      owing    <= 1'b0;
    end else if (peer_in_reset | open) begin
      pair_odd <= 1'b0;
      owed     <= '0;
      owing    <= 1'b0;
    end else begin
      pair_odd <= pair_odd ^ (accept & half_rate & toggle);
      owed     <= empty_slot ? owed_up : (drop ? owed_down : owed);
      owing    <= empty_slot | (owing & !(drop & (owed == 14'd1)));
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
