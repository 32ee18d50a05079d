// ----------------------------------------------------------------------------
// phy_input.sv  PHY symbol and K flag input register
// ----------------------------------------------------------------------------

module phy_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] phy_symbol,
  input  logic [15:0]  phy_ctrl,
  output logic [127:0] symbol,
  output logic [15:0]  ctrl
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol <= '0;
      ctrl   <= '0;
    end else begin
      symbol <= phy_symbol;
      ctrl   <= phy_ctrl;
    end
  end

endmodule
