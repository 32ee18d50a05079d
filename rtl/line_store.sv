// ----------------------------------------------------------------------------
// line_store.sv  4:2:0 upper-line store and chroma join
// ----------------------------------------------------------------------------

module line_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         peer_in_reset,

  input  logic         mapped_valid,
  output logic         mapped_ready,
  input  logic [143:0] mapped_data,
  input  logic [3:0]   mapped_pixels,
  input  logic         mapped_sol,
  input  logic         mapped_eol,
  input  logic         mapped_eof,
  input  logic [4:0]   mapped_line,
  input  logic         mapped_lower,
  input  logic         mapped_pair,

  output logic         line_valid,
  input  logic         line_ready,
  output logic [143:0] line_data,
  output logic [3:0]   line_pixels,
  output logic         line_sol,
  output logic         line_eol,
  output logic         line_eof,
  output logic [4:0]   line_number
);

  // ==========================================================================
  // Head classification
  // ==========================================================================

  logic out_free;
  logic upper_head;
  logic lower_head;

  assign out_free   = !line_valid | line_ready;
  assign upper_head = mapped_valid & mapped_pair & !mapped_lower;
  assign lower_head = mapped_valid & mapped_pair & mapped_lower;

  // ==========================================================================
  // Upper line write
  // ==========================================================================

  // A stored word holds two pairs of 10-bit Y0, Y1 and Cb, taken from the
  // top of the 12-bit aligned components.
  logic [9:0]  write_word;
  logic [9:0]  write_address;
  logic        store;
  logic [29:0] stored_pair [2];

  assign store         = upper_head & out_free;
  assign write_address = mapped_sol ? 10'd0 : write_word;

  for (genvar j = 0; j < 2; j++) begin : pack
    assign stored_pair[j] = {mapped_data[72*j + 2 +: 10],
                             mapped_data[72*j + 50 +: 10],
                             mapped_data[72*j + 14 +: 10]};
  end

  logic write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (store),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word <= '0;
    end else begin
      write_word <= write_address + 10'd1;
    end
  end

  // ==========================================================================
  // Read ahead
  // ==========================================================================

  // Reads run ahead of the lower line, with at most two words in flight or
  // queued after this cycle's consume. The macro outputs go straight into
  // the pin registers, and the queue is filled from them a cycle later.
  logic        fresh;
  logic        restart;
  logic        consume;
  logic        consume_last;
  logic [9:0]  read_word;
  logic        issue;
  logic [1:0]  queue_count;
  logic        stage1_valid;
  logic [1:0]  stage1_bank;
  logic        stage2_valid;
  logic [1:0]  stage2_bank;
  logic [1:0]  outstanding;
  logic        upper_sent;
  logic [9:0]  read_word_plus;

  assign read_word_plus = read_word + 10'd1;
  assign restart        = peer_in_reset | store | consume_last
                        | (lower_head & mapped_sol & !fresh);
  assign outstanding    = queue_count + {1'b0, stage1_valid} + {1'b0, stage2_valid};
  assign issue          = lower_head & !restart & ((outstanding - {1'b0, consume}) < 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word    <= '0;
      fresh        <= 1'b1;
      stage1_valid <= 1'b0;
      stage1_bank  <= '0;
      stage2_valid <= 1'b0;
      stage2_bank  <= '0;
    end else if (restart) begin
      read_word    <= '0;
      fresh        <= 1'b1;
      stage1_valid <= 1'b0;
      stage1_bank  <= '0;
      stage2_valid <= 1'b0;
      stage2_bank  <= '0;
    end else begin
      read_word    <= issue ? read_word_plus : read_word;
      fresh        <= fresh & !consume;
      stage1_valid <= issue;
      stage1_bank  <= read_word[9:8];
      stage2_valid <= stage1_valid;
      stage2_bank  <= stage1_bank;
    end
  end

  // ==========================================================================
  // Macros and pin registers
  // ==========================================================================

  logic [3:0]  pin_load;
  logic [59:0] pin_word [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_load <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        pin_load[m] <= issue & (read_word[9:8] == 2'(m));
      end
    end
  end

  for (genvar m = 0; m < 4; m++) begin : bank
    logic        select;
    logic [63:0] read_data;
    logic        pin_clk;
    logic [59:0] captured;

    assign select = (store & (write_address[9:8] == 2'(m)))
                  | (issue & (read_word[9:8] == 2'(m)));

    sram_sp_256x64 u_sram (
      .clk        (clk),
      .select     (select),
      .write      (store),
      .address    (store ? write_address[7:0] : read_word[7:0]),
      .write_data ({2'd0, stored_pair[1], 2'd0, stored_pair[0]}),
      .write_mask ({64{1'b1}}),
      .read_data  (read_data)
    );

    clock_gate u_pin_gate (
      .clk         (clk),
      .enable      (pin_load[m]),
      .test_enable (scan_en),
      .gated_clk   (pin_clk)
    );

    always_ff @(posedge pin_clk or negedge rst_n) begin
      if (!rst_n) begin
        captured <= '0;
      end else begin
        captured <= {read_data[61:32], read_data[29:0]};
      end
    end

    assign pin_word[m] = captured;
  end

  // ==========================================================================
  // Stored word queue
  // ==========================================================================

  // The head entry always holds the oldest word, so a consume shifts the
  // queue down by one and an arriving word goes to the first free entry.
  logic [59:0] queue_word [2];
  logic [59:0] arriving;
  logic        push;
  logic [1:0]  queue_kept;

  assign arriving   = pin_word[stage2_bank];
  assign push       = stage2_valid & !restart;
  assign queue_kept = queue_count - {1'b0, consume};

  for (genvar i = 0; i < 2; i++) begin : queue
    logic        fill;
    logic        load;
    logic        entry_clk;
    logic [59:0] entry;

    assign fill = push & (queue_kept == 2'(i));
    assign load = fill | consume;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else if (fill) begin
        entry <= arriving;
      end else begin
        entry <= (i == 0) ? queue_word[1] : entry;
      end
    end

    assign queue_word[i] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else if (restart) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_kept + {1'b0, push};
    end
  end

  // ==========================================================================
  // Join
  // ==========================================================================

  // Each lower beat leaves twice: first as the upper line's pixels with the
  // lower pair's Cr, then as its own pixels with the stored pair's Cb.
  logic         join_ready;
  logic         send_upper;
  logic         send_lower;
  logic         pass;
  logic [143:0] upper_joined;
  logic [143:0] lower_joined;

  assign join_ready   = lower_head & (queue_count != 2'd0) & (fresh | !mapped_sol);
  assign send_upper   = join_ready & out_free & !upper_sent;
  assign send_lower   = join_ready & out_free & upper_sent;
  assign pass         = mapped_valid & !lower_head & out_free;
  assign consume      = send_lower;
  assign consume_last = send_lower & mapped_eol;
  assign mapped_ready = pass | send_lower;

  for (genvar p = 0; p < 4; p++) begin : join_pixel
    localparam int PAIR = p / 2;
    localparam int LUMA = (p % 2) * 10;

    logic [29:0] stored;

    assign stored = queue_word[0][30*PAIR +: 30];

    assign upper_joined[36*p +: 36] = {mapped_data[36*p + 24 +: 12],
                                       stored[LUMA +: 10], 2'd0,
                                       stored[29:20], 2'd0};
    assign lower_joined[36*p +: 36] = {mapped_data[36*p + 12 +: 24],
                                       stored[29:20], 2'd0};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_sent <= 1'b0;
    end else if (peer_in_reset) begin
      upper_sent <= 1'b0;
    end else begin
      upper_sent <= (upper_sent | send_upper) & !send_lower;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  // The data select leaves out_free, which only enables the clock, so the
  // ready chain from the timing generator ends at the clock gate.
  logic load;
  logic line_clk;

  assign load = pass | send_upper | send_lower;

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_data   <= '0;
      line_pixels <= '0;
      line_sol    <= 1'b0;
      line_eol    <= 1'b0;
      line_eof    <= 1'b0;
      line_number <= '0;
    end else begin
      line_data   <= join_ready ? (upper_sent ? lower_joined : upper_joined) : mapped_data;
      line_pixels <= mapped_pixels;
      line_sol    <= mapped_sol & !(join_ready & upper_sent);
      line_eol    <= mapped_eol & !(join_ready & !upper_sent);
      line_eof    <= mapped_eof & !(join_ready & !upper_sent);
      line_number <= mapped_line;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= !peer_in_reset & (load | (line_valid & !line_ready));
    end
  end

endmodule
