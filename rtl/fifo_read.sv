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
  logic [1:0] in_flight;
  logic       issue;

  assign pop       = word_valid & word_ready;
  assign in_flight = buffer_count + {1'b0, read_pending} - {1'b0, pop};
  assign issue     = !empty_reg & !peer_in_reset & (in_flight < 2'd2);

  // ==========================================================================
  // Read pointer and empty flag
  // ==========================================================================

  logic [8:0] read_binary;
  logic [8:0] read_binary_next;
  logic [8:0] read_gray_next;

  assign read_binary_next = read_binary + {8'd0, issue};
  assign read_gray_next   = read_binary_next ^ (read_binary_next >> 1);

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
      read_binary       <= read_binary_next;
      read_pointer_gray <= read_gray_next;
      empty_reg         <= read_gray_next == write_gray_sync;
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

  logic [159:0] head;

  assign head       = drain_select ? buffer[1].value : buffer[0].value;
  assign word_valid = buffer_count != 2'd0;
  assign word_data  = head[143:0];
  assign word_side  = head[159:144];

endmodule
