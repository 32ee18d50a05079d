// ----------------------------------------------------------------------------
// pixel_crossbar.sv  Lane units to unit slots in pixel order
// ----------------------------------------------------------------------------

module pixel_crossbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   lanes,
  input  logic [191:0] lane_unit0,
  input  logic [191:0] lane_unit1,
  input  logic [7:0]   lane_unit_count,
  input  logic [3:0]   lane_sol,
  input  logic [3:0]   lane_eol,
  output logic [383:0] units,
  output logic [3:0]   unit_count,
  output logic         sol,
  output logic         eol,
  output logic         error_lane_align
);

  // ==========================================================================
  // Lane count
  // ==========================================================================

  // The reserved lane code arrives as four
  logic one_lane;
  logic two_lanes;
  logic four_lanes;

  assign one_lane   = lanes == 3'd1;
  assign two_lanes  = lanes == 3'd2;
  assign four_lanes = !one_lane && !two_lanes;

  // ==========================================================================
  // Lane step check
  // ==========================================================================

  // Lanes at or past the pixel count modulo L may carry one unit fewer, so
  // valid counts fall by lane and by at most one over the active lanes.
  logic [1:0] count [4];
  logic       counts_legal;
  logic       flags_legal;
  logic       aligned;
  logic [3:0] total;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      count[l] = lane_unit_count[2*l +: 2];
    end
  end

  always_comb begin
    if (four_lanes) begin
      counts_legal = count[0] >= count[1] && count[1] >= count[2] && count[2] >= count[3] && {1'b0, count[0]} <= {1'b0, count[3]} + 3'd1;
      flags_legal  = (lane_sol == 4'b0000 || lane_sol == 4'b1111) && (lane_eol == 4'b0000 || lane_eol == 4'b1111);
      total        = {2'd0, count[0]} + {2'd0, count[1]} + {2'd0, count[2]} + {2'd0, count[3]};
    end else if (two_lanes) begin
      counts_legal = count[0] >= count[1] && {1'b0, count[0]} <= {1'b0, count[1]} + 3'd1;
      flags_legal  = lane_sol[0] == lane_sol[1] && lane_eol[0] == lane_eol[1];
      total        = {2'd0, count[0]} + {2'd0, count[1]};
    end else begin
      counts_legal = count[0] != 2'd3;
      flags_legal  = 1'b1;
      total        = {2'd0, count[0]};
    end
  end

  assign aligned = counts_legal && flags_legal;

  // ==========================================================================
  // Slot selection
  // ==========================================================================

  // Only units of 30 bits or less come two a cycle, so the slots that carry
  // second units are 30 bits wide.
  logic [47:0] slot_wide   [4];
  logic [29:0] slot_narrow [4];

  always_comb begin
    slot_wide[0] = lane_unit0[0 +: 48];
    if (one_lane) begin
      slot_wide[1] = {18'd0, lane_unit1[0 +: 30]};
    end else begin
      slot_wide[1] = lane_unit0[48 +: 48];
    end
    if (two_lanes) begin
      slot_wide[2] = {18'd0, lane_unit1[0 +: 30]};
      slot_wide[3] = {18'd0, lane_unit1[48 +: 30]};
    end else begin
      slot_wide[2] = lane_unit0[96 +: 48];
      slot_wide[3] = lane_unit0[144 +: 48];
    end
    for (int l = 0; l < 4; l++) begin
      slot_narrow[l] = lane_unit1[48*l +: 30];
    end
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  logic        slot_load;
  logic        slot_clk;
  logic [47:0] wide_reg   [4];
  logic [29:0] narrow_reg [4];

  assign slot_load = aligned && total != 4'd0;

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_load),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        wide_reg[i]   <= '0;
        narrow_reg[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        wide_reg[i]   <= slot_wide[i];
        narrow_reg[i] <= slot_narrow[i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      units[48*i +: 48]     = wide_reg[i];
      units[48*(i+4) +: 48] = {18'd0, narrow_reg[i]};
    end
  end

  // A misaligned beat is dropped whole, flags included
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_count       <= '0;
      sol              <= 1'b0;
      eol              <= 1'b0;
      error_lane_align <= 1'b0;
    end else begin
      unit_count       <= aligned ? total : 4'd0;
      sol              <= aligned && lane_sol[0];
      eol              <= aligned && lane_eol[0];
      error_lane_align <= !aligned;
    end
  end

endmodule
