// ----------------------------------------------------------------------------
// four_state_tb.v  Control outputs known after reset, netlist in Icarus
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module four_state_tb;

  // clocks
  reg link_clk = 1'b0;
  reg pix_clk  = 1'b0;
  reg pclk     = 1'b0;
  always #3.7035 link_clk = ~link_clk;
  always #4.1665 pix_clk  = ~pix_clk;
  always #10.0   pclk     = ~pclk;

  // stimulus
  reg          link_rst_n = 1'b0;
  reg          pix_rst_n  = 1'b0;
  reg          presetn    = 1'b0;
  reg  [127:0] phy_symbol = 128'd0;
  reg  [15:0]  phy_ctrl   = 16'd0;
  reg          vid_ready  = 1'b1;
  reg  [11:0]  apb_paddr  = 12'd0;
  reg          apb_psel   = 1'b0;
  reg          apb_penable = 1'b0;
  reg          apb_pwrite = 1'b0;
  reg  [31:0]  apb_pwdata = 32'd0;
  reg  [3:0]   apb_pstrb  = 4'd0;
  reg  [2:0]   apb_pprot  = 3'd0;

  wire [143:0] vid_data;
  wire         vid_valid;
  wire         vid_hsync;
  wire         vid_vsync;
  wire         vid_de;
  wire [3:0]   vid_pixel_valid;
  wire         vid_lower_line;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  edp_unpacker dut (
    .link_clk        (link_clk),
    .link_rst_n      (link_rst_n),
    .phy_symbol      (phy_symbol),
    .phy_ctrl        (phy_ctrl),
    .pix_clk         (pix_clk),
    .pix_rst_n       (pix_rst_n),
    .vid_data        (vid_data),
    .vid_valid       (vid_valid),
    .vid_ready       (vid_ready),
    .vid_hsync       (vid_hsync),
    .vid_vsync       (vid_vsync),
    .vid_de          (vid_de),
    .vid_pixel_valid (vid_pixel_valid),
    .vid_lower_line  (vid_lower_line),
    .pclk            (pclk),
    .presetn         (presetn),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_pprot       (apb_pprot),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ({`SCAN_CHAINS{1'b0}}),
    .scan_out        ()
  );

  // control outputs
  wire [10:0] control = {vid_valid, vid_hsync, vid_vsync, vid_de, vid_pixel_valid,
                         vid_lower_line, apb_pready, apb_pslverr};

  integer unknown = 0;
  integer checked = 0;

  // Idle symbols are BS with zero data, so the front end sees legal blanking.
  always @(posedge link_clk) begin
    phy_symbol <= {16{8'hBC}};
    phy_ctrl   <= 16'hFFFF;
  end

  always @(posedge pix_clk) begin
    if (pix_rst_n && link_rst_n && presetn) begin
      checked = checked + 1;
      if (^control === 1'bx) begin
        unknown = unknown + 1;
        if (unknown < 10)
          $display("unknown control output at %0t: %b", $time, control);
      end
    end
  end

  always @(posedge pclk) begin
    if (presetn && (^{apb_pready, apb_pslverr} === 1'bx)) begin
      unknown = unknown + 1;
      $display("unknown APB output at %0t", $time);
    end
  end

  // reset at the minimum length, then an APB read of ID
  initial begin
    #400;
    link_rst_n = 1'b1;
    pix_rst_n  = 1'b1;
    presetn    = 1'b1;
    @(posedge pclk);
    apb_psel   <= 1'b1;
    apb_pprot  <= 3'b001;
    @(posedge pclk);
    apb_penable <= 1'b1;
    @(posedge pclk);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    #20000;
    if (checked == 0) begin
      $display("FOUR-STATE FAIL: nothing was checked");
      $finish;
    end
    if (unknown != 0)
      $display("FOUR-STATE FAIL: %0d unknown control outputs in %0d cycles", unknown, checked);
    else
      $display("FOUR-STATE PASS: %0d pixel cycles, no unknown control output", checked);
    $finish;
  end

endmodule
