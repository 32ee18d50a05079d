// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Pseudo-random shift through every scan chain
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int DEPTH  = 16384;
  localparam int EXTRA  = 64;

  // shift clock, 25 MHz on every clock port
  reg clock = 1'b0;
  always #20.0 clock = ~clock;

  reg  [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  edp_unpacker dut (
    .link_clk        (clock),
    .link_rst_n      (1'b1),
    .phy_symbol      (128'd0),
    .phy_ctrl        (16'd0),
    .pix_clk         (clock),
    .pix_rst_n       (1'b1),
    .vid_data        (),
    .vid_valid       (),
    .vid_ready       (1'b0),
    .vid_hsync       (),
    .vid_vsync       (),
    .vid_de          (),
    .vid_pixel_valid (),
    .vid_lower_line  (),
    .pclk            (clock),
    .presetn         (1'b1),
    .apb_paddr       (12'd0),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_pwdata      (32'd0),
    .apb_pstrb       (4'd0),
    .apb_pprot       (3'd0),
    .apb_prdata      (),
    .apb_pready      (),
    .apb_pslverr     (),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // chain table
  integer          length      [0:CHAINS-1];
  reg              inverted    [0:CHAINS-1];
  integer          compared    [0:CHAINS-1];
  integer          errors      [0:CHAINS-1];
  integer          unknown     [0:CHAINS-1];
  integer          first_error [0:CHAINS-1];
  reg [CHAINS-1:0] sent        [0:DEPTH-1];

  string  chain_file;
  integer unchained;
  integer seed;
  integer file;
  integer index;
  integer chain_length;
  integer chain_inverted;
  integer longest;
  integer cycles;
  integer cycle;
  integer failed;
  integer flops;
  reg     expected;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN-SHIFT FAIL: no +chains= file");
      $finish;
    end
    if (!$value$plusargs("unchained=%d", unchained))
      unchained = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // lengths from the netlist trace
    for (index = 0; index < CHAINS; index = index + 1) begin
      length[index]      = -1;
      compared[index]    = 0;
      errors[index]      = 0;
      unknown[index]     = 0;
      first_error[index] = -1;
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("SCAN-SHIFT FAIL: cannot read %0s", chain_file);
      $finish;
    end
    while ($fscanf(file, "%d %d %d\n", index, chain_length, chain_inverted) == 3) begin
      if (index >= 0 && index < CHAINS) begin
        length[index]   = chain_length;
        inverted[index] = chain_inverted[0];
      end
    end
    $fclose(file);

    longest = 0;
    for (index = 0; index < CHAINS; index = index + 1)
      if (length[index] > longest)
        longest = length[index];
    cycles = longest + EXTRA;
    if (cycles > DEPTH) begin
      $display("SCAN-SHIFT FAIL: a chain of %0d flops is longer than the testbench holds", longest);
      $finish;
    end

    // Each pass runs in the low phase after `cycle` rising edges. The output
    // is checked first, and the next input bit is applied after it.
    for (cycle = 0; cycle <= cycles; cycle = cycle + 1) begin
      for (index = 0; index < CHAINS; index = index + 1) begin
        if (length[index] > 0 && cycle >= length[index]) begin
          expected = sent[cycle - length[index]][index] ^ inverted[index];
          compared[index] = compared[index] + 1;
          if (scan_out[index] !== expected) begin
            errors[index] = errors[index] + 1;
            if (scan_out[index] === 1'bx || scan_out[index] === 1'bz)
              unknown[index] = unknown[index] + 1;
            if (first_error[index] < 0)
              first_error[index] = cycle;
          end
        end
      end
      if (cycle < cycles) begin
        for (index = 0; index < CHAINS; index = index + 1)
          scan_in[index] = $random(seed);
        sent[cycle] = scan_in;
      end
      @(negedge clock);
    end

    // results
    failed = 0;
    flops  = 0;
    $display("chain  length  inverted  compared  errors  unknown  first error  result");
    for (index = 0; index < CHAINS; index = index + 1) begin
      if (length[index] <= 0) begin
        failed = failed + 1;
        $display("%5d  %6s  %8s  %8s  %6s  %7s  %11s  FAIL (not traced)", index, "-", "-", "-", "-",
                 "-", "-");
      end else begin
        flops = flops + length[index];
        if (errors[index] != 0)
          failed = failed + 1;
        if (errors[index] == 0)
          $display("%5d  %6d  %8s  %8d  %6d  %7d  %11s  PASS", index, length[index],
                   inverted[index] ? "yes" : "no", compared[index], errors[index], unknown[index], "-");
        else
          $display("%5d  %6d  %8s  %8d  %6d  %7d  %11d  FAIL", index, length[index],
                   inverted[index] ? "yes" : "no", compared[index], errors[index], unknown[index],
                   first_error[index]);
      end
    end
    if (failed == 0 && unchained == 0)
      $display("SCAN-SHIFT PASS: %0d chains, %0d flops, %0d shift cycles", CHAINS, flops, cycles);
    else
      $display("SCAN-SHIFT FAIL: %0d of %0d chains failed, %0d scan flops on no chain",
               failed, CHAINS, unchained);
    $finish;
  end

endmodule
