// ----------------------------------------------------------------------------
// fifo_read_proof.v  Words read during a link reset never taken
// ----------------------------------------------------------------------------

module fifo_read_proof (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         link_reset_n,
  input [8:0]   write_pointer_gray,
  input [159:0] mem_data,
  input         word_ready
);

  wire         reset_n;
  wire         peer_in_reset;
  wire         mem_read;
  wire         word_valid;
  wire         read_pending;
  wire         fill_select;
  wire         drain_select;
  wire [1:0]   buffer_count;
  wire         pop;
  wire [1:0]   peer_stage;

  reset_sync u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .rst_n_out (reset_n)
  );

  fifo_read u_read (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .peer_rst_n         (link_reset_n),
    .peer_in_reset      (peer_in_reset),
    .write_pointer_gray (write_pointer_gray),
    .read_pointer_gray  (),
    .mem_read           (mem_read),
    .mem_address        (),
    .mem_data           (mem_data),
    .word_valid         (word_valid),
    .word_data          (),
    .word_side          (),
    .word_ready         (word_ready),
    .read_pending       (read_pending),
    .fill_select        (fill_select),
    .drain_select       (drain_select),
    .buffer_count       (buffer_count),
    .pop                (pop),
    .peer_stage         (peer_stage)
  );

  // ==========================================================================
  // Clock, resets and mode
  // ==========================================================================

  reg started = 1'b0;
  reg clk_last;
  reg link_reset_n_last;

  always @($global_clock) begin
    started           <= 1'b1;
    clk_last          <= clk;
    link_reset_n_last <= link_reset_n;
  end

  wire edge_now = started && clk && !clk_last;

  // A link reset lasts at least four pixel clock edges, well within its
  // 320 ns minimum, so that the reader's two-stage flag sees it
  reg [2:0] link_reset_edges;
  reg [2:0] link_reset_edges_now;

  always @* begin
    link_reset_edges_now = link_reset_edges;
    if (link_reset_n || !started) begin
      link_reset_edges_now = 3'd0;
    end else if (edge_now && !link_reset_n_last && link_reset_edges != 3'd7) begin
      link_reset_edges_now = link_reset_edges + 3'd1;
    end
  end

  always @($global_clock) begin
    link_reset_edges <= link_reset_edges_now;
  end

  always @* begin
    if (!started) begin
      assume (!rst_n);
    end
    assume (!scan_en);
    if (started && link_reset_n && !link_reset_n_last) begin
      assume (link_reset_edges >= 3'd4);
    end
  end

  // ==========================================================================
  // Reads that may return the stray word
  // ==========================================================================

  // The mutant writes entry 0 at a link edge within the link reset, and the
  // reader raises its flag within the reset, so every read issued while the
  // reset is low is marked, whatever its entry. WIDE_WINDOW marks every read
  // after the first link reset too, when the reader takes words again, which
  // the check must catch.
  reg mem_read_last;
  reg read_pending_last;
  reg fill_select_last;
  reg peer_in_reset_last;
  reg marked_read;
  reg marked_read_now;
  reg [1:0] marked_entry;
  reg [1:0] marked_entry_now;
  reg after_reset;

  always @($global_clock) begin
    if (!link_reset_n) begin
      after_reset <= 1'b1;
    end
  end

  initial after_reset = 1'b0;

`ifdef WIDE_WINDOW
  wire marking = !link_reset_n_last || after_reset;
`else
  wire marking = !link_reset_n_last;
`endif

  // The macro's output holds the last read's word until the next read
  always @* begin
    marked_read_now = started ? marked_read : 1'b0;
    if (edge_now && mem_read_last) begin
      marked_read_now = marking;
    end
  end

  // An entry takes the macro's output when it loads
  always @* begin
    marked_entry_now = started ? marked_entry : 2'b00;
    if (edge_now && read_pending_last && !peer_in_reset_last) begin
      marked_entry_now[fill_select_last] = marked_read;
    end
  end

  always @($global_clock) begin
    mem_read_last      <= mem_read;
    read_pending_last  <= read_pending;
    fill_select_last   <= fill_select;
    peer_in_reset_last <= peer_in_reset;
    marked_read        <= marked_read_now;
    marked_entry       <= marked_entry_now;
  end

  // ==========================================================================
  // Properties
  // ==========================================================================

  // While the flag is low, the word that the unpacker sees and the macro
  // output that a following word would take are never marked
  wire head_marked = marked_entry_now[drain_select];

  always @* begin
    if (started && word_valid && !peer_in_reset) begin
      assert (!head_marked);
    end
    if (started && buffer_count == 2'd2 && !peer_in_reset) begin
      assert (!marked_entry_now[!drain_select]);
    end
  end

`ifndef WIDE_WINDOW
  // ==========================================================================
  // Invariants that make the proof inductive
  // ==========================================================================

  // The buffer fills in turn behind its head. The flag's synchronizer has
  // taken a reset of one edge or more, and a marked read waits for its entry
  // only after such an edge. The stage array is packed with its first stage
  // at the top.
  always @* begin
    if (started) begin
      assert ({1'b0, buffer_count} + {2'd0, read_pending} <= 3'd2);
      assert (fill_select == (drain_select ^ buffer_count[0]));
      assert (peer_in_reset == !peer_stage[0]);
      if (link_reset_edges_now >= 3'd1) begin
        assert (!peer_stage[1]);
      end
      if (link_reset_edges_now >= 3'd2) begin
        assert (peer_in_reset);
      end
      if (read_pending && marked_read_now) begin
        assert (link_reset_edges_now >= 3'd1 || peer_in_reset);
      end
    end
  end
`endif

endmodule
