// ----------------------------------------------------------------------------
// gearbox_proof.v  Miter harness of one gearbox
// ----------------------------------------------------------------------------

module gearbox_proof (
  input        clk,
  input        rst_n,
  input        scan_en,
  input [5:0]  unit_bits_next,
  input        unit_bits_load,
  input [31:0] data,
  input [2:0]  count,
  input        line_start,
  input        line_end
);

  wire trigger;

  miter u_miter (
    .in_clk            (clk),
    .in_rst_n          (rst_n),
    .in_scan_en        (scan_en),
    .in_unit_bits_next (unit_bits_next),
    .in_unit_bits_load (unit_bits_load),
    .in_data           (data),
    .in_count          (count),
    .in_line_start     (line_start),
    .in_line_end       (line_end),
    .trigger           (trigger)
  );

  reg started = 1'b0;
  reg clk_last;

  always @($global_clock) begin
    started  <= 1'b1;
    clk_last <= clk;
  end

  // Power-up in reset
  always @* begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // A lane delivers at most four bytes a cycle. scan_en is 0 in func, and
  // at 1 it would load the unit size at every edge.
  always @* begin
    assume (count <= 3'd4);
    assume (!scan_en);
  end

  // Bytes since the last line end. The gearbox's registers take the values
  // of the step before an edge, so the monitor samples those.
  reg       held;
  reg       line_end_last;
  reg [2:0] count_last;
  reg       load_last;

  wire edge_now  = started && clk && !clk_last;
  wire held_next = !line_end_last && (held || count_last != 3'd0);

  always @($global_clock) begin
    line_end_last <= line_end;
    count_last    <= count;
    load_last     <= unit_bits_load;
    if (!rst_n) begin
      held <= 1'b0;
    end else if (edge_now) begin
      held <= held_next;
    end
  end

`ifndef ANY_LOAD
  // A new unit size is taken only with no bits held after the edge
  always @* begin
    if (edge_now && rst_n && load_last) begin
      assume (!held_next);
    end
  end
`endif

  always @* begin
    assert (!trigger);
  end

endmodule
