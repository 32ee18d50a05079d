// ----------------------------------------------------------------------------
// lane_gearbox.sv  Bit-stream to pixel-unit gearbox of one lane
// ----------------------------------------------------------------------------

module lane_gearbox #(
  parameter int GEARBOX_BITS = 80
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [5:0]  unit_bits_next,
  input  logic        unit_bits_load,
  input  logic [31:0] data,
  input  logic [2:0]  count,
  input  logic        line_start,
  input  logic        line_end,
  output logic [47:0] unit0,
  output logic [47:0] unit1,
  output logic [1:0]  unit_count,
  output logic        sol,
  output logic        eol
);

  localparam int SIZES      = 8;
  localparam int PAIR_SIZES = 5;
  localparam int UNIT_SIZE [SIZES] = '{16, 18, 20, 24, 30, 32, 36, 48};

  initial begin
    assert (GEARBOX_BITS >= 79 && GEARBOX_BITS <= 96);
  end

  // ==========================================================================
  // Unit size decode
  // ==========================================================================

  // Only sizes up to 30 bits can yield two units in one cycle, because fewer
  // than P bits are held and at most 32 arrive.
  //
  // P is copied here from msa_capture's register one cycle after the frame
  // decision, so every lane holds a local copy and the window loop starts
  // from flops placed beside it.
  logic [5:0]       unit_bits;
  logic [SIZES-1:0] size_next;
  logic [SIZES-1:0] size_hot;
  logic             size_valid;

  always_comb begin
    for (int i = 0; i < SIZES; i++) begin
      size_next[i] = unit_bits_next == 6'(UNIT_SIZE[i]);
    end
  end

  logic size_clk;

  clock_gate u_size_gate (
    .clk         (clk),
    .enable      (unit_bits_load),
    .test_enable (scan_en),
    .gated_clk   (size_clk)
  );

  always_ff @(posedge size_clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_bits  <= '0;
      size_hot   <= '0;
      size_valid <= 1'b0;
    end else begin
      unit_bits  <= unit_bits_next;
      size_hot   <= size_next;
      size_valid <= |size_next;
    end
  end

  // ==========================================================================
  // Window state
  // ==========================================================================

  // The window is left-aligned: the oldest held bit is at GEARBOX_BITS-1 and
  // every bit below the held ones is zero. The held count is kept as binary
  // and as two one-hot codes (bit and byte offset) that drive the insert
  // shifter directly.
  logic [GEARBOX_BITS-1:0] window;
  logic [5:0]              held;
  logic [7:0]              offset_bit_hot;
  logic [5:0]              offset_byte_hot;
  logic                    sol_pending;

  // ==========================================================================
  // Insert new bytes below the held bits
  // ==========================================================================

  logic [31:0]             data_masked;
  logic [7:0]              bit_select;
  logic [5:0]              byte_select;
  logic [38:0]             bit_shifted;
  logic [GEARBOX_BITS-1:0] inserted;
  logic [GEARBOX_BITS-1:0] combined;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      data_masked[31-8*b -: 8] = data[31-8*b -: 8] & {8{count > 3'(b)}};
    end
  end

  // Line start
  assign bit_select  = line_start ? 8'd1 : offset_bit_hot;
  assign byte_select = line_start ? 6'd1 : offset_byte_hot;

  always_comb begin
    bit_shifted = '0;
    for (int i = 0; i < 8; i++) begin
      bit_shifted = bit_shifted | ({39{bit_select[i]}} & ({data_masked, 7'd0} >> i));
    end
  end

  always_comb begin
    inserted = '0;
    for (int j = 0; j < 6; j++) begin
      inserted = inserted | ({GEARBOX_BITS{byte_select[j]}} & ({bit_shifted, {(GEARBOX_BITS-39){1'b0}}} >> (8*j)));
    end
  end

  assign combined = (window & {GEARBOX_BITS{!line_start}}) | inserted;

  // ==========================================================================
  // Cut decision
  // ==========================================================================

  logic [6:0] available;
  logic [6:0] size_once;
  logic [6:0] size_twice;
  logic       cut_one;
  logic       cut_two;
  logic [6:0] held_next;

  assign available  = {1'b0, line_start ? 6'd0 : held} + {1'b0, count, 3'd0};
  assign size_once  = {1'b0, unit_bits};
  assign size_twice = {unit_bits, 1'b0};
  assign cut_one    = size_valid & (available >= size_once);
  assign cut_two    = size_valid & (available >= size_twice);

  always_comb begin
    if (line_end || !size_valid) begin
      held_next = 7'd0;
    end else if (cut_two) begin
      held_next = available - size_twice;
    end else if (cut_one) begin
      held_next = available - size_once;
    end else begin
      held_next = available;
    end
  end

  // ==========================================================================
  // Shift out the cut units
  // ==========================================================================

  // Shift amounts shared by one and two cuts (32, 36 and 48) use one select
  localparam int SHIFTS = 10;
  localparam int SHIFT_AMOUNT [SHIFTS] = '{16, 18, 20, 24, 30, 32, 36, 40, 48, 60};

  logic                    keep;
  logic [SHIFTS-1:0]       shift_select;
  logic [GEARBOX_BITS-1:0] window_next;

  assign keep = !cut_one && !line_end && size_valid;

  always_comb begin
    for (int s = 0; s < SHIFTS; s++) begin
      shift_select[s] = 1'b0;
      for (int i = 0; i < SIZES; i++) begin
        if (UNIT_SIZE[i] == SHIFT_AMOUNT[s]) begin
          shift_select[s] = shift_select[s] | (size_hot[i] & cut_one & !cut_two & !line_end);
        end
        if (i < PAIR_SIZES && 2*UNIT_SIZE[i] == SHIFT_AMOUNT[s]) begin
          shift_select[s] = shift_select[s] | (size_hot[i] & cut_two & !line_end);
        end
      end
    end
  end

  always_comb begin
    window_next = {GEARBOX_BITS{keep}} & combined;
    for (int s = 0; s < SHIFTS; s++) begin
      window_next = window_next | ({GEARBOX_BITS{shift_select[s]}} & (combined << SHIFT_AMOUNT[s]));
    end
  end

  // ==========================================================================
  // Window registers
  // ==========================================================================

  logic window_load;
  logic window_clk;

  assign window_load = (count != 3'd0) || line_start || line_end;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_load),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window          <= '0;
      held            <= '0;
      offset_bit_hot  <= 8'd1;
      offset_byte_hot <= 6'd1;
    end else begin
      window <= window_next;
      held   <= held_next[5:0];
      for (int i = 0; i < 8; i++) begin
        offset_bit_hot[i] <= held_next[2:0] == 3'(i);
      end
      for (int j = 0; j < 6; j++) begin
        offset_byte_hot[j] <= held_next[5:3] == 3'(j);
      end
    end
  end

  // ==========================================================================
  // Unit extraction
  // ==========================================================================

  logic [47:0] first_unit;
  logic [29:0] second_unit;
  logic [47:0] first_candidate  [SIZES];
  logic [29:0] second_candidate [PAIR_SIZES];

  for (genvar i = 0; i < SIZES; i++) begin : g_first
    assign first_candidate[i] = 48'(combined[GEARBOX_BITS-1 -: UNIT_SIZE[i]]);
  end

  for (genvar i = 0; i < PAIR_SIZES; i++) begin : g_second
    assign second_candidate[i] = 30'(combined[GEARBOX_BITS-1-UNIT_SIZE[i] -: UNIT_SIZE[i]]);
  end

  always_comb begin
    first_unit = '0;
    for (int i = 0; i < SIZES; i++) begin
      first_unit = first_unit | ({48{size_hot[i]}} & first_candidate[i]);
    end
  end

  always_comb begin
    second_unit = '0;
    for (int i = 0; i < PAIR_SIZES; i++) begin
      second_unit = second_unit | ({30{size_hot[i]}} & second_candidate[i]);
    end
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  logic        unit_clk;
  logic [29:0] second_unit_reg;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (cut_one),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      unit0           <= '0;
      second_unit_reg <= '0;
    end else begin
      unit0           <= first_unit;
      second_unit_reg <= second_unit;
    end
  end

  assign unit1 = {18'd0, second_unit_reg};

  // A line that ends before its first unit still reports sol, with its eol
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_count  <= '0;
      sol         <= 1'b0;
      eol         <= 1'b0;
      sol_pending <= 1'b0;
    end else begin
      unit_count  <= {cut_two, cut_one & !cut_two};
      sol         <= (line_start || sol_pending) && (cut_one || line_end);
      eol         <= line_end;
      sol_pending <= (line_start || sol_pending) && !cut_one && !line_end;
    end
  end

endmodule
