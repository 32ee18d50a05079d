// ----------------------------------------------------------------------------
// lane_queue.sv  Stage 3 register of one lane's pixel bytes
// ----------------------------------------------------------------------------

module lane_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] data_in,
  input  logic [2:0]  count_in,
  input  logic        line_start_in,
  input  logic        line_end_in,
  output logic [31:0] data,
  output logic [2:0]  count,
  output logic        line_start,
  output logic        line_end
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data       <= '0;
      count      <= '0;
      line_start <= 1'b0;
      line_end   <= 1'b0;
    end else begin
      data       <= data_in;
      count      <= count_in;
      line_start <= line_start_in;
      line_end   <= line_end_in;
    end
  end

endmodule
