// ----------------------------------------------------------------------------
// error_counters.sv  Saturating 16-bit error event counters
// ----------------------------------------------------------------------------

module error_counters #(
  parameter int COUNT = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [COUNT-1:0]    events,
  input  logic                clear_valid,
  input  logic [COUNT-1:0]    clear_mask,

  output logic [16*COUNT-1:0] counts
);

  for (genvar n = 0; n < COUNT; n++) begin : counter
    logic        clear;
    logic        increment;
    logic        counter_clk;
    logic [15:0] value;

    // Clear wins over an event in the same cycle
    assign clear     = clear_valid & clear_mask[n];
    assign increment = events[n] & (value != 16'hFFFF);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (clear | increment),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (clear) begin
        value <= '0;
      end else begin
        value <= value + 16'd1;
      end
    end

    assign counts[16*n +: 16] = value;
  end

endmodule
