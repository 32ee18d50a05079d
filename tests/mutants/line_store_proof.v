// ----------------------------------------------------------------------------
// line_store_proof.v  Stray bank 3 writes never reach a joined beat
// ----------------------------------------------------------------------------

module line_store_proof (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         peer_in_reset,
  input         mapped_valid,
  input [143:0] mapped_data,
  input [3:0]   mapped_pixels,
  input         mapped_sol,
  input         mapped_eol,
  input         mapped_eof,
  input [4:0]   mapped_line,
  input         mapped_lower,
  input         mapped_pair,
  input         line_ready
);

  wire        mapped_ready;
  wire        line_valid;
  wire        issue;
  wire [9:0]  read_word;
  wire        store;
  wire [9:0]  write_address;
  wire        restart;
  wire        push;
  wire        consume;
  wire [1:0]  queue_kept;
  wire        send_upper;
  wire        send_lower;
  wire        stage1_valid;
  wire        stage2_valid;
  wire [1:0]  queue_count;
  wire [9:0]  write_word;
  wire        fresh;

  line_store u_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .peer_in_reset (peer_in_reset),
    .mapped_valid  (mapped_valid),
    .mapped_ready  (mapped_ready),
    .mapped_data   (mapped_data),
    .mapped_pixels (mapped_pixels),
    .mapped_sol    (mapped_sol),
    .mapped_eol    (mapped_eol),
    .mapped_eof    (mapped_eof),
    .mapped_line   (mapped_line),
    .mapped_lower  (mapped_lower),
    .mapped_pair   (mapped_pair),
    .line_valid    (line_valid),
    .line_ready    (line_ready),
    .line_data     (),
    .line_pixels   (),
    .line_sol      (),
    .line_eol      (),
    .line_eof      (),
    .line_number   (),
    .issue         (issue),
    .read_word     (read_word),
    .store         (store),
    .write_address (write_address),
    .restart       (restart),
    .push          (push),
    .consume       (consume),
    .queue_kept    (queue_kept),
    .send_upper    (send_upper),
    .send_lower    (send_lower),
    .stage1_valid  (stage1_valid),
    .stage2_valid  (stage2_valid),
    .queue_count   (queue_count),
    .write_word    (write_word),
    .fresh         (fresh)
  );

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  reg started = 1'b0;
  reg clk_last;

  always @($global_clock) begin
    started  <= 1'b1;
    clk_last <= clk;
  end

  // Power-up in reset, and func mode, where scan_en is 0. At 1 every clock
  // gate is open and the write counter counts at every edge.
  always @* begin
    if (!started) begin
      assume (!rst_n);
    end
    assume (!scan_en);
  end

  // Registers take the values of the step before an edge
  reg        upper_head_last;
  reg        lower_head_last;
  reg        out_free_last;
  reg        handshake_last;
  reg        sol_last;
  reg        issue_last;
  reg [9:0]  read_word_last;
  reg        store_last;
  reg [9:0]  write_address_last;
  reg        restart_last;
  reg        push_last;
  reg        consume_last;
  reg [1:0]  queue_kept_last;
  reg        reset_last;

  wire out_free   = !line_valid || line_ready;
  wire upper_head = mapped_valid && mapped_pair && !mapped_lower;
  wire lower_head = mapped_valid && mapped_pair && mapped_lower;

  always @($global_clock) begin
    upper_head_last    <= upper_head;
    lower_head_last    <= lower_head;
    out_free_last      <= out_free;
    handshake_last     <= mapped_valid && mapped_ready;
    sol_last           <= mapped_sol;
    issue_last         <= issue;
    read_word_last     <= read_word;
    store_last         <= store;
    write_address_last <= write_address;
    restart_last       <= restart;
    push_last          <= push;
    consume_last       <= consume;
    queue_kept_last    <= queue_kept;
    reset_last         <= !rst_n;
  end

  wire edge_now = started && clk && !clk_last;

  // A register whose reset was asserted in the step before an edge keeps its
  // reset value through that edge
  wire held_in_reset = !rst_n || (edge_now && reset_last);

  // ==========================================================================
  // Line lengths at the ports
  // ==========================================================================

  // Each tracked value is given as it stands in the current step, so that it
  // changes in the step of the edge, as the design's registers do.
  reg  [10:0] upper_length;
  reg  [10:0] lower_position;
  reg  [10:0] upper_length_now;
  reg  [10:0] lower_position_now;

  // Upper beats stored since the last upper sol, and lower beats taken since
  // the last lower sol
  always @* begin
    upper_length_now   = upper_length;
    lower_position_now = lower_position;
    if (held_in_reset) begin
      upper_length_now   = 11'd0;
      lower_position_now = 11'd0;
    end else if (edge_now) begin
      if (upper_head_last && out_free_last) begin
        upper_length_now = sol_last ? 11'd1 : upper_length + 11'd1;
      end
      if (lower_head_last && handshake_last) begin
        lower_position_now = sol_last ? 11'd1 : lower_position + 11'd1;
      end
    end
  end

  always @($global_clock) begin
    upper_length   <= upper_length_now;
    lower_position <= lower_position_now;
  end

  // An upper line holds at most 960 words (3,840 pixels)
  always @* begin
    if (upper_head && !mapped_sol) begin
      assume (upper_length_now < 11'd960);
    end
  end

  // A lower line is no longer than the upper line stored before it
  always @* begin
    if (lower_head) begin
      assume ((mapped_sol ? 11'd0 : lower_position_now) < upper_length_now);
    end
  end

  // ==========================================================================
  // Stray writes of the mutant
  // ==========================================================================

  // One arbitrary bank 3 address is followed. A store to banks 0 to 2 at that
  // address also writes bank 3 in the mutant, and a store to bank 3 rewrites
  // it. The memories are not reset.
  //
  // WRITE_FAULT follows bank 0 instead and marks every store to it, as a
  // fault that corrupts bank 0's writes would, which the lower line must see.
`ifdef WRITE_FAULT
  localparam [1:0] BANK = 2'd0;
`else
  localparam [1:0] BANK = 2'd3;
`endif

  (* anyconst *) reg [7:0] address;
  reg stray;
  reg stray_now;

  always @* begin
    stray_now = started ? stray : 1'b0;
    if (edge_now && store_last && write_address_last[7:0] == address) begin
`ifdef WRITE_FAULT
      stray_now = write_address_last[9:8] == BANK;
`else
      stray_now = write_address_last[9:8] != BANK;
`endif
    end
  end

  always @($global_clock) begin
    stray <= stray_now;
  end

  // ==========================================================================
  // Reads of a stray word through the read pipeline
  // ==========================================================================

  reg       stage1_stray;
  reg       stage2_stray;
  reg [1:0] queue_stray;
  reg       stage1_copy;
  reg       stage2_copy;
  reg [1:0] count_copy;
  reg       stage1_stray_now;
  reg       stage2_stray_now;
  reg [1:0] queue_stray_now;
  reg       stage1_copy_now;
  reg       stage2_copy_now;
  reg [1:0] count_copy_now;

  // The read is issued in the step before the edge and sees the bank as it
  // stands then
  wire read_stray = issue_last && read_word_last[9:8] == BANK
                 && read_word_last[7:0] == address && stray;

  always @* begin
    stage1_stray_now = stage1_stray;
    stage2_stray_now = stage2_stray;
    stage1_copy_now  = stage1_copy;
    stage2_copy_now  = stage2_copy;
    count_copy_now   = count_copy;
    if (held_in_reset || !started) begin
      stage1_stray_now = 1'b0;
      stage2_stray_now = 1'b0;
      stage1_copy_now  = 1'b0;
      stage2_copy_now  = 1'b0;
      count_copy_now   = 2'd0;
    end else if (edge_now) begin
      if (restart_last) begin
        stage1_stray_now = 1'b0;
        stage2_stray_now = 1'b0;
        stage1_copy_now  = 1'b0;
        stage2_copy_now  = 1'b0;
        count_copy_now   = 2'd0;
      end else begin
        stage1_stray_now = read_stray;
        stage2_stray_now = stage1_stray;
        stage1_copy_now  = issue_last;
        stage2_copy_now  = stage1_copy;
        count_copy_now   = queue_kept_last + {1'b0, push_last};
      end
    end
  end

  // Queue entries are kept through a restart, as in the design
  always @* begin
    queue_stray_now = queue_stray;
    if (!started) begin
      queue_stray_now = 2'b00;
    end else if (edge_now) begin
      if ((push_last && queue_kept_last == 2'd0) || consume_last) begin
        queue_stray_now[0] = (push_last && queue_kept_last == 2'd0) ? stage2_stray : queue_stray[1];
      end
      if (push_last && queue_kept_last == 2'd1) begin
        queue_stray_now[1] = stage2_stray;
      end
    end
  end

  always @($global_clock) begin
    stage1_stray <= stage1_stray_now;
    stage2_stray <= stage2_stray_now;
    queue_stray  <= queue_stray_now;
    stage1_copy  <= stage1_copy_now;
    stage2_copy  <= stage2_copy_now;
    count_copy   <= count_copy_now;
  end

  // ==========================================================================
  // Properties
  // ==========================================================================

  // The copy follows the design's own read pipeline
  always @* begin
    assert (stage1_copy_now == stage1_valid);
    assert (stage2_copy_now == stage2_valid);
    assert (count_copy_now == queue_count);
  end

  // No joined beat takes a word that the mutant overwrote
  always @* begin
    if (send_upper || send_lower) begin
      assert (!queue_stray_now[0]);
    end
  end

`ifndef WRITE_FAULT
  // ==========================================================================
  // Invariants that make the proof inductive
  // ==========================================================================

  // Word index of each entry of the read pipeline, and the words taken since
  // the last restart
  reg [9:0] stage1_index;
  reg [9:0] stage2_index;
  reg [9:0] queue_index [2];
  reg [9:0] taken;
  reg [9:0] stage1_index_now;
  reg [9:0] stage2_index_now;
  reg [9:0] queue_index_now [2];
  reg [9:0] taken_now;

  always @* begin
    stage1_index_now   = stage1_index;
    stage2_index_now   = stage2_index;
    queue_index_now[0] = queue_index[0];
    queue_index_now[1] = queue_index[1];
    taken_now          = taken;
    if (held_in_reset || !started) begin
      taken_now = 10'd0;
    end else if (edge_now) begin
      taken_now = restart_last ? 10'd0 : taken + {9'd0, consume_last};
      if (!restart_last) begin
        stage1_index_now = read_word_last;
        stage2_index_now = stage1_index;
      end
    end
    if (started && edge_now) begin
      if ((push_last && queue_kept_last == 2'd0) || consume_last) begin
        queue_index_now[0] = (push_last && queue_kept_last == 2'd0) ? stage2_index : queue_index[1];
      end
      if (push_last && queue_kept_last == 2'd1) begin
        queue_index_now[1] = stage2_index;
      end
    end
  end

  always @($global_clock) begin
    stage1_index   <= stage1_index_now;
    stage2_index   <= stage2_index_now;
    queue_index[0] <= queue_index_now[0];
    queue_index[1] <= queue_index_now[1];
    taken          <= taken_now;
  end

  wire [10:0] stray_word = 11'd768 + {3'd0, address};

  always @* begin
    if (started) begin
      // Stores since the last upper sol
      assert (write_word == upper_length_now[9:0]);
      assert (upper_length_now <= 11'd960);

      // A stray word lies at or beyond the end of the stored upper line
      if (stray_now) begin
        assert (upper_length_now <= stray_word);
      end

      // Read order
      assert (fresh == (taken_now == 10'd0));
      assert ({1'b0, taken_now} <= lower_position_now);
      assert (read_word == taken_now + {8'd0, queue_count}
                         + {9'd0, stage1_valid} + {9'd0, stage2_valid});
      assert ({1'b0, queue_count} + {2'd0, stage1_valid} + {2'd0, stage2_valid} <= 3'd2);
      if (queue_count != 2'd0) begin
        assert (queue_index_now[0] == taken_now);
      end
      if (queue_count == 2'd2) begin
        assert (queue_index_now[1] == taken_now + 10'd1);
      end
      if (stage2_valid) begin
        assert (stage2_index_now == taken_now + {8'd0, queue_count});
      end
      if (stage1_valid) begin
        assert (stage1_index_now == taken_now + {8'd0, queue_count} + {9'd0, stage2_valid});
      end

      // Tagged entries hold the stray word
      if (stage1_valid && stage1_stray_now) begin
        assert ({1'b0, stage1_index_now} == stray_word && upper_length_now <= stray_word);
      end
      if (stage2_valid && stage2_stray_now) begin
        assert ({1'b0, stage2_index_now} == stray_word && upper_length_now <= stray_word);
      end
      if (queue_count != 2'd0 && queue_stray_now[0]) begin
        assert ({1'b0, queue_index_now[0]} == stray_word && upper_length_now <= stray_word);
      end
      if (queue_count == 2'd2 && queue_stray_now[1]) begin
        assert ({1'b0, queue_index_now[1]} == stray_word && upper_length_now <= stray_word);
      end
    end
  end
`endif

endmodule
