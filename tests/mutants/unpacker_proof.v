// ----------------------------------------------------------------------------
// unpacker_proof.v  Miter harness of the unpacker's sideband use
// ----------------------------------------------------------------------------

module unpacker_proof (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         peer_in_reset,
  input         cut,
  input         word_valid,
  input [143:0] word_data,
  input [15:0]  word_side,
  input         beat_ready
);

  wire trigger;

  miter u_miter (
    .in_clk           (clk),
    .in_rst_n         (rst_n),
    .in_scan_en       (scan_en),
    .in_peer_in_reset (peer_in_reset),
    .in_cut           (cut),
    .in_word_valid    (word_valid),
    .in_word_data     (word_data),
    .in_word_side     (word_side),
    .in_beat_ready    (beat_ready),
    .trigger          (trigger)
  );

  // Power-up in reset. The clock, the reset port and every word input are
  // otherwise free.
  reg started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
  end

  // scan_en is 0 in func. SCAN_FREE leaves it free, and at 1 the open
  // header gate loads the frame number from word_side at every edge.
  always @* begin
    if (!started) begin
      assume (!rst_n);
    end
`ifndef SCAN_FREE
    assume (!scan_en);
`endif
    assert (!trigger);
  end

endmodule
