// ----------------------------------------------------------------------------
// fifo_read.sv  Pixel FIFO read side in the pixel clock
// ----------------------------------------------------------------------------

module fifo_read (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         peer_rst_n,
  output logic         peer_in_reset,
  input  logic [8:0]   write_pointer_gray,
  output logic [8:0]   read_pointer_gray,

  output logic         mem_read,
  output logic [7:0]   mem_address,
  input  logic [159:0] mem_data,

  output logic         word_valid,
  output logic [143:0] word_data,
  output logic [15:0]  word_side,
  input  logic         word_ready
);

  // ==========================================================================
  // Crossings from the link side
  // ==========================================================================

  logic       peer_running;
  logic [8:0] write_gray_sync;

  cdc_sync #(.WIDTH(1), .STAGES(2)) u_peer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (peer_rst_n),
    .q     (peer_running)
  );

  cdc_sync #(.WIDTH(9), .STAGES(3)) u_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_pointer_gray),
    .q     (write_gray_sync)
  );

  assign peer_in_reset = !peer_running;

  // ==========================================================================
  // Read issue
  // ==========================================================================

  // Two buffer entries hold every word in flight, so a read is issued only
  // while fewer than two words are in the macro or the buffer after this
  // cycle's pop.
  logic       empty_reg;
  logic       read_pending;
  logic [1:0] buffer_count;
  logic       pop;
  logic       issue;

  // Both outcomes of the pop are prepared, since word_ready comes late
  logic [1:0] held;
  logic       issue_kept;
  logic       issue_popped;

  assign pop          = word_valid & word_ready;
  assign held         = buffer_count + {1'b0, read_pending};
  assign issue_kept   = !empty_reg & !peer_in_reset & (held < 2'd2);
  assign issue_popped = !empty_reg & !peer_in_reset & (held < 2'd3);
  assign issue        = pop ? issue_popped : issue_kept;

  // ==========================================================================
  // Read pointer and empty flag
  // ==========================================================================

  // The pointer after a read and both empty compares are prepared from
  // registers, so the late read decision only selects between them.
  logic [8:0] read_binary;
  logic [8:0] read_binary_plus;
  logic [8:0] read_gray_plus;
  logic       empty_now;
  logic       empty_plus;

  assign read_binary_plus = read_binary + 9'd1;
  assign read_gray_plus   = read_binary_plus ^ (read_binary_plus >> 1);
  assign empty_now        = read_pointer_gray == write_gray_sync;
  assign empty_plus       = read_gray_plus == write_gray_sync;

  // The incoming pointer is ignored while the writer is in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_binary       <= '0;
      read_pointer_gray <= '0;
      empty_reg         <= 1'b1;
      read_pending      <= 1'b0;
    end else if (peer_in_reset) begin
      read_binary       <= '0;
      read_pointer_gray <= '0;
      empty_reg         <= 1'b1;
      read_pending      <= 1'b0;
    end else begin
      read_binary       <= issue ? read_binary_plus : read_binary;
      read_pointer_gray <= issue ? read_gray_plus : read_pointer_gray;
      empty_reg         <= issue ? empty_plus : empty_now;
      read_pending      <= issue;
    end
  end

  assign mem_read    = issue;
  assign mem_address = read_binary[7:0];

  // ==========================================================================
  // Pin buffer
  // ==========================================================================

  // Each entry takes the macro outputs straight into its flops, because the
  // macro clock-to-output leaves little of the period.
  logic         fill_select;
  logic         drain_select;
  logic [1:0]   entry_clk;

  for (genvar i = 0; i < 2; i++) begin : buffer
    logic load;

    assign load = read_pending & !peer_in_reset & (fill_select == i[0]);

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [159:0] value;

    always_ff @(posedge entry_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= mem_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_select  <= 1'b0;
      drain_select <= 1'b0;
      buffer_count <= '0;
    end else if (peer_in_reset) begin
      fill_select  <= 1'b0;
      drain_select <= 1'b0;
      buffer_count <= '0;
    end else begin
      fill_select  <= fill_select ^ read_pending;
      drain_select <= drain_select ^ pop;
      buffer_count <= buffer_count + {1'b0, read_pending} - {1'b0, pop};
    end
  end

  // ==========================================================================
  // Word output
  // ==========================================================================

  logic [143:0] head;

  assign head       = drain_select ? buffer[1].value[143:0] : buffer[0].value[143:0];
  assign word_valid = buffer_count != 2'd0;
  assign word_data  = head;

  // The head word's sideband is also held in a register of its own, so that
  // the reader's decisions on it start from a flop and not from the wide
  // entry select. It takes the macro outputs when the arriving word
  // becomes the head.
  logic [15:0] side_kept;
  logic [15:0] side_popped;

  assign side_kept   = (read_pending & (fill_select == drain_select)) ? mem_data[159:144]
                     : (drain_select ? buffer[1].value[159:144] : buffer[0].value[159:144]);
  assign side_popped = (read_pending & (fill_select != drain_select)) ? mem_data[159:144]
                     : (drain_select ? buffer[0].value[159:144] : buffer[1].value[159:144]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_side <= '0;
    end else begin
      word_side <= pop ? side_popped : side_kept;
    end
  end

endmodule
