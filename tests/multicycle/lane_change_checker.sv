// ----------------------------------------------------------------------------
// lane_change_checker.sv  Frame decision idle after a lane count change
// ----------------------------------------------------------------------------

module lane_change_checker (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] lanes,
  input logic       resync,
  input logic       hold,
  input logic [3:0] lane_unused,
  input logic [3:0] packet_open,
  input logic       capture,
  input logic       capture_new,
  input logic       packing_state,
  input logic       eligible,
  input logic       accept,
  input logic       reject,
  input logic       packing_next,
  input logic       line_start,
  input logic       line_event,
  input logic [1:0] fmt,
  input logic [2:0] bpc,
  input logic [5:0] unit_bits,
  input logic [3:0] units_per_word,
  input logic       override_used
);

  int unsigned changes;
  int unsigned count_changes;
  int unsigned top_lane_changes;
  int unsigned packing_changes;
  int unsigned violations;

  logic        tracking;
  logic        after_change;
  logic [2:0]  lanes_before;
  logic [2:0]  change_from;
  logic [2:0]  change_to;
  logic        resync_before;
  logic        hold_before;
  logic        packing_before;
  logic [15:0] format;
  logic [15:0] format_before;

  assign format = {override_used, units_per_word, unit_bits, bpc, fmt};

  initial begin
    changes          = 0;
    count_changes    = 0;
    top_lane_changes = 0;
    packing_changes  = 0;
    violations       = 0;
  end

  function automatic void expect_that(bit condition, string message);
    if (!condition) begin
      violations = violations + 1;
      $display("ERROR %0.1f ns: lane change: %s (lanes %0d to %0d)", $realtime, message, change_from, change_to);
    end
  endfunction

  function automatic bit lane_count(logic [2:0] value);
    return value == 3'd1 || value == 3'd2 || value == 3'd4;
  endfunction

  // Each sample holds the values of the cycle that the edge ends. A reset
  // sets lanes without a config_valid, so the first sample after one only
  // records. The bench's first link reset starts at time 0, so rst_n never
  // falls, and the configuration clock is off during reset. Verilator then
  // keeps lanes at 0 until the first CTRL arrives. That load is checked but
  // not counted as a change between lane counts.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracking     <= 1'b0;
      after_change <= 1'b0;
    end else begin
      tracking       <= 1'b1;
      after_change   <= 1'b0;
      lanes_before   <= lanes;
      resync_before  <= resync;
      hold_before    <= hold;
      packing_before <= packing_state;
      format_before  <= format;

      // registers loaded at the end of the first cycle
      if (after_change) begin
        expect_that(format == format_before, "format registers loaded");
        expect_that(!packing_state, "packing_state loaded 1");
        expect_that(!capture_new, "capture_new loaded 1");
        expect_that(!line_event, "line_event loaded 1");
      end

      // change at the edge that opened this cycle
      if (tracking && lanes != lanes_before) begin
        change_from  = lanes_before;
        change_to    = lanes;
        changes      = changes + 1;
        after_change <= 1'b1;
        if (lane_count(lanes_before) && lane_count(lanes)) begin
          count_changes = count_changes + 1;
        end
        if ((lanes > 3'd3) != (lanes_before > 3'd3)) begin
          top_lane_changes = top_lane_changes + 1;
        end
        if (packing_before) begin
          packing_changes = packing_changes + 1;
        end
        $display("NOTE %0.1f ns: lane change: lanes %0d to %0d", $realtime, change_from, change_to);
        expect_that(resync_before, "resync was 0 in the cycle before the change");
        expect_that(hold_before, "hold was 0 in the cycle before the change");

        // first cycle with the new count
        expect_that(!packing_state, "packing_state is 1");
        expect_that(!capture_new, "capture_new is 1");
        expect_that(!packet_open[0], "packet_open[0] is 1");
        expect_that(!lane_unused[0], "lane_unused[0] is 1");
        expect_that(!capture, "capture is 1");
        expect_that(!eligible, "eligible is 1");
        expect_that(!accept, "accept (format gate enable) is 1");
        expect_that(!reject, "reject is 1");
        expect_that(!packing_next, "packing_next is 1");
        expect_that(!((capture_new || capture) && !hold && !reject), "next capture_new is 1");
        expect_that(!(line_start && packing_next), "next line_event is 1");
      end
    end
  end

  final begin
    $display("LANE CHANGE CHECK %m: %0d changes, %0d between lane counts, %0d of lane 3, %0d while packing, %0d violations",
             changes, count_changes, top_lane_changes, packing_changes, violations);
  end

endmodule

bind msa_capture lane_change_checker u_lane_change_checker (
  .clk            (clk),
  .rst_n          (rst_n),
  .lanes          (lanes),
  .resync         (resync),
  .hold           (hold),
  .lane_unused    (lane_unused),
  .packet_open    (packet_open),
  .capture        (capture),
  .capture_new    (capture_new),
  .packing_state  (packing_state),
  .eligible       (eligible),
  .accept         (accept),
  .reject         (reject),
  .packing_next   (packing_next),
  .line_start     (line_start),
  .line_event     (line_event),
  .fmt            (fmt),
  .bpc            (bpc),
  .unit_bits      (unit_bits),
  .units_per_word (units_per_word),
  .override_used  (override_used)
);
