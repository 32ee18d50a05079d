// ----------------------------------------------------------------------------
// fifo_side_proof.v  Where mutant 10's head sideband differs
// ----------------------------------------------------------------------------

module fifo_side_proof (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         peer_rst_n,
  input [8:0]   write_pointer_gray,
  input [159:0] mem_data,
  input         word_ready
);

  wire         gold_word_valid;
  wire         gate_word_valid;
  wire [143:0] gold_word_data;
  wire [143:0] gate_word_data;
  wire [15:0]  gold_word_side;
  wire [15:0]  gate_word_side;
  wire [18:0]  gold_status;
  wire [18:0]  gate_status;

  miter u_miter (
    .in_clk                  (clk),
    .in_rst_n                (rst_n),
    .in_scan_en              (scan_en),
    .in_peer_rst_n           (peer_rst_n),
    .in_write_pointer_gray   (write_pointer_gray),
    .in_mem_data             (mem_data),
    .in_word_ready           (word_ready),
    .gold_peer_in_reset      (gold_status[0]),
    .gate_peer_in_reset      (gate_status[0]),
    .gold_read_pointer_gray  (gold_status[9:1]),
    .gate_read_pointer_gray  (gate_status[9:1]),
    .gold_mem_read           (gold_status[10]),
    .gate_mem_read           (gate_status[10]),
    .gold_mem_address        (gold_status[18:11]),
    .gate_mem_address        (gate_status[18:11]),
    .gold_word_valid         (gold_word_valid),
    .gate_word_valid         (gate_word_valid),
    .gold_word_data          (gold_word_data),
    .gate_word_data          (gate_word_data),
    .gold_word_side          (gold_word_side),
    .gate_word_side          (gate_word_side),
    .trigger                 ()
  );

  // Power-up in reset. The clock, both resets, scan_en, the macro's read
  // data and the unpacker's ready are otherwise free.
  reg started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // The sideband may differ only while no word is offered. ANY_CYCLE asks
  // for it in every cycle, which the check must refute.
  always @* begin
    assert (gold_status == gate_status);
    assert (gold_word_valid == gate_word_valid);
    assert (gold_word_data == gate_word_data);
`ifdef ANY_CYCLE
    assert (gold_word_side == gate_word_side);
`else
    if (gold_word_valid) begin
      assert (gold_word_side == gate_word_side);
    end
`endif
  end

endmodule
