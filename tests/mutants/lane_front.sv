// ----------------------------------------------------------------------------
// lane_front.sv  One lane from reset synchronizer to gearbox
// ----------------------------------------------------------------------------

module lane_front #(
  parameter int LANE       = 2,
  parameter bit SCAN_RESET = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [2:0]  lanes,
  input  logic [31:0] symbol,
  input  logic [31:0] descrambled,
  input  logic [3:0]  ctrl,
  input  logic [5:0]  unit_bits_next,
  input  logic        unit_bits_load,
  output logic [47:0] unit0,
  output logic [47:0] unit1,
  output logic [1:0]  unit_count,
  output logic        sol,
  output logic        eol,
  output logic [7:0]  vbid,
  output logic        vbid_valid
);

  logic        reset_n;
  logic [31:0] decode_data;
  logic [2:0]  decode_count;
  logic        decode_line_start;
  logic        decode_line_end;
  logic [31:0] queue_data;
  logic [2:0]  queue_count;
  logic        queue_line_start;
  logic        queue_line_end;

  // test_mode is 0 in func. SCAN_RESET passes the port through, so that the
  // reset synchronizer can be bypassed.
  reset_sync u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (SCAN_RESET ? test_mode : 1'b0),
    .rst_n_out (reset_n)
  );

  lane_symbol_decode #(.LANE(LANE)) u_decode (
    .clk         (clk),
    .rst_n       (reset_n),
    .lanes       (lanes),
    .symbol      (symbol),
    .descrambled (descrambled),
    .ctrl        (ctrl),
    .data        (decode_data),
    .count       (decode_count),
    .line_start  (decode_line_start),
    .line_end    (decode_line_end),
    .vbid_valid  (vbid_valid),
    .vbid        (vbid),
    .msa_data    (),
    .msa_count   (),
    .msa_open    (),
    .msa_close   (),
    .msa_carry   (),
    .error_ctrl  (),
    .error_fill  ()
  );

  lane_queue u_queue (
    .clk           (clk),
    .rst_n         (reset_n),
    .data_in       (decode_data),
    .count_in      (decode_count),
    .line_start_in (decode_line_start),
    .line_end_in   (decode_line_end),
    .data          (queue_data),
    .count         (queue_count),
    .line_start    (queue_line_start),
    .line_end      (queue_line_end)
  );

  lane_gearbox #(.GEARBOX_BITS(79)) u_gearbox (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .unit_bits_next (unit_bits_next),
    .unit_bits_load (unit_bits_load),
    .data           (queue_data),
    .count          (queue_count),
    .line_start     (queue_line_start),
    .line_end       (queue_line_end),
    .unit0          (unit0),
    .unit1          (unit1),
    .unit_count     (unit_count),
    .sol            (sol),
    .eol            (eol)
  );

endmodule
