// ----------------------------------------------------------------------------
// fifo_write.sv  Pixel FIFO write side in the link clock
// ----------------------------------------------------------------------------

module fifo_write (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         word_valid,
  input  logic [143:0] word_data,
  input  logic [15:0]  word_side,
  output logic         full,
  output logic         error_overflow,

  input  logic         peer_rst_n,
  output logic         peer_in_reset,
  input  logic [8:0]   read_pointer_gray,
  output logic [8:0]   write_pointer_gray,

  output logic         mem_write,
  output logic [7:0]   mem_address,
  output logic [159:0] mem_data
);

  // ==========================================================================
  // Crossings from the pixel side
  // ==========================================================================

  logic       peer_running;
  logic [8:0] read_gray_sync;

  cdc_sync #(.WIDTH(1), .STAGES(2)) u_peer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (peer_rst_n),
    .q     (peer_running)
  );

  cdc_sync #(.WIDTH(9), .STAGES(3)) u_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_pointer_gray),
    .q     (read_gray_sync)
  );

  // The flag resets to "peer in reset", so the side waits two cycles after
  // its own reset before it trusts the reader.
  assign peer_in_reset = !peer_running;

  // ==========================================================================
  // Write pointer and full flag
  // ==========================================================================

  logic [8:0] write_binary;
  logic [8:0] write_binary_next;
  logic [8:0] write_gray_next;
  logic       full_reg;
  logic       accept;

  assign accept            = word_valid & !full_reg & !peer_in_reset;
  assign write_binary_next = write_binary + {8'd0, accept};
  assign write_gray_next   = write_binary_next ^ (write_binary_next >> 1);

  // The incoming pointer is ignored while the reader is in reset, because
  // its asynchronous jump to zero can be sampled bit by bit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_binary <= '0;
      full_reg     <= 1'b0;
    end else if (peer_in_reset) begin
      write_binary <= '0;
      full_reg     <= 1'b0;
    end else begin
      write_binary <= write_binary_next;
      full_reg     <= write_gray_next == {~read_gray_sync[8:7], read_gray_sync[6:0]};
    end
  end

  assign full = full_reg & !peer_in_reset;

  // Publish the pointer one cycle late, in the cycle the macro takes the word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_gray <= '0;
    end else begin
      write_pointer_gray <= write_binary ^ (write_binary >> 1);
    end
  end

  // ==========================================================================
  // Overflow pulse
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_overflow <= 1'b0;
    end else begin
      error_overflow <= word_valid & full;
    end
  end

  // ==========================================================================
  // Macro pin registers
  // ==========================================================================

  logic word_clk;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_address <= '0;
      mem_data    <= '0;
    end else begin
      mem_address <= write_binary[7:0];
      mem_data    <= {word_side, word_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_write <= 1'b0;
    end else begin
      mem_write <= accept;
    end
  end

endmodule
