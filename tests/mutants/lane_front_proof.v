// ----------------------------------------------------------------------------
// lane_front_proof.v  Miter harness of one lane front end
// ----------------------------------------------------------------------------

module lane_front_proof (
  input        clk,
  input        rst_n,
  input        test_mode,
  input        scan_en,
  input [2:0]  lanes,
  input [31:0] symbol,
  input [31:0] descrambled,
  input [3:0]  ctrl,
  input [5:0]  unit_bits_next,
  input        unit_bits_load
);

  wire trigger;

  miter u_miter (
    .in_clk            (clk),
    .in_rst_n          (rst_n),
    .in_test_mode      (test_mode),
    .in_scan_en        (scan_en),
    .in_lanes          (lanes),
    .in_symbol         (symbol),
    .in_descrambled    (descrambled),
    .in_ctrl           (ctrl),
    .in_unit_bits_next (unit_bits_next),
    .in_unit_bits_load (unit_bits_load),
    .trigger           (trigger)
  );

  // Power-up in reset. The clock and the reset port are otherwise free, and
  // the clock may stop anywhere.
  reg started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  always @* begin
    assert (!trigger);
  end

endmodule
