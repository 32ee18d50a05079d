// ----------------------------------------------------------------------------
// fifo_write_proof.v  Where mutant 20's write enable differs
// ----------------------------------------------------------------------------

module fifo_write_proof (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         word_valid,
  input [143:0] word_data,
  input [15:0]  word_side,
  input         peer_rst_n,
  input [8:0]   read_pointer_gray
);

  wire         reset_n;
  wire         gold_mem_write;
  wire         gate_mem_write;
  wire [7:0]   gold_mem_address;
  wire [7:0]   gate_mem_address;
  wire [159:0] gold_mem_data;
  wire [159:0] gate_mem_data;
  wire [11:0]  gold_status;
  wire [11:0]  gate_status;

  // The link reset is released through its synchronizer, as in the block
  reset_sync u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .rst_n_out (reset_n)
  );

  miter u_miter (
    .in_clk                  (clk),
    .in_rst_n                (reset_n),
    .in_scan_en              (scan_en),
    .in_word_valid           (word_valid),
    .in_word_data            (word_data),
    .in_word_side            (word_side),
    .in_peer_rst_n           (peer_rst_n),
    .in_read_pointer_gray    (read_pointer_gray),
    .gold_full               (gold_status[0]),
    .gate_full               (gate_status[0]),
    .gold_error_overflow     (gold_status[1]),
    .gate_error_overflow     (gate_status[1]),
    .gold_peer_in_reset      (gold_status[2]),
    .gate_peer_in_reset      (gate_status[2]),
    .gold_write_pointer_gray (gold_status[11:3]),
    .gate_write_pointer_gray (gate_status[11:3]),
    .gold_mem_write          (gold_mem_write),
    .gate_mem_write          (gate_mem_write),
    .gold_mem_address        (gold_mem_address),
    .gate_mem_address        (gate_mem_address),
    .gold_mem_data           (gold_mem_data),
    .gate_mem_data           (gate_mem_data),
    .trigger                 ()
  );

  reg started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) begin
      assume (!rst_n);
    end
    assume (!scan_en);
  end

  // Every other output is the same. The enables differ only while the link
  // logic is in reset, where the pin registers hold address 0 and data 0.
  // ANY_WRITE asks for no difference at all, which the mutant must break.
  always @* begin
    assert (gold_status == gate_status);
    assert (gold_mem_address == gate_mem_address);
    assert (gold_mem_data == gate_mem_data);
    if (started && gold_mem_write != gate_mem_write) begin
`ifdef ANY_WRITE
      assert (1'b0);
`else
      assert (!reset_n && gold_mem_address == 8'd0 && gold_mem_data == 160'd0);
`endif
    end
  end

endmodule
