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
  output logic         cut,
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
  // Write pointer, full and last-entry flags
  // ==========================================================================

  logic [8:0] write_binary;
  logic [8:0] write_binary_next;
  logic [8:0] write_gray_next;
  logic [8:0] write_spare_next;
  logic [8:0] write_spare_gray;
  logic [8:0] read_gray_full;
  logic       full_reg;
  logic       last_free_reg;
  logic       header0_word;
  logic       header_room;
  logic       accept;
  logic       drop;

  // A header 0 is written only with room for both header words, and any
  // other word only outside a cut, so that the pixel side never sees a
  // frame without its pair. Header 1 follows header 0 in the next cycle.
  assign header0_word      = word_side[15:14] == 2'd1;
  assign header_room       = !full_reg & !last_free_reg;
  assign accept            = word_valid & !peer_in_reset & (header0_word ? header_room : !full_reg & !cut);
  assign drop              = word_valid & !peer_in_reset & !accept;
  assign write_binary_next = write_binary + {8'd0, accept};
  assign write_gray_next   = write_binary_next ^ (write_binary_next >> 1);
  assign write_spare_next  = write_binary_next + 9'd1;
  assign write_spare_gray  = write_spare_next ^ (write_spare_next >> 1);
  assign read_gray_full    = {~read_gray_sync[8:7], read_gray_sync[6:0]};

  // The incoming pointer is ignored while the reader is in reset, because
  // its asynchronous jump to zero can be sampled bit by bit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_binary  <= '0;
      full_reg      <= 1'b0;
      last_free_reg <= 1'b0;
    end else if (peer_in_reset) begin
      write_binary  <= '0;
      full_reg      <= 1'b0;
      last_free_reg <= 1'b0;
    end else begin
      write_binary  <= write_binary_next;
      full_reg      <= write_gray_next == read_gray_full;
      last_free_reg <= write_spare_gray == read_gray_full;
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
  // Cut and overflow pulse
  // ==========================================================================

  // The first word dropped at a full FIFO cuts the frame. Every word is then
  // dropped until a header 0 finds room for the pair, and that header
  // carries the cut mark (sideband bit 13) for the pixel side.
  logic cut_mark;

  assign cut_mark = cut & header0_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut            <= 1'b0;
      error_overflow <= 1'b0;
    end else begin
      cut            <= !peer_in_reset & (cut | drop) & !(accept & header0_word);
      error_overflow <= drop;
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
      mem_data    <= {word_side[15:14], word_side[13] | cut_mark, word_side[12:0], word_data};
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
