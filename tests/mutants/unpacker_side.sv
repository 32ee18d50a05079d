// ----------------------------------------------------------------------------
// unpacker_side.sv  Unpacker with its sideband cleared between words
// ----------------------------------------------------------------------------

module unpacker_side #(
  parameter bit CLEAR = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         peer_in_reset,
  input  logic         cut,
  output logic         draining,

  input  logic         word_valid,
  input  logic [143:0] word_data,
  input  logic [15:0]  word_side,
  output logic         word_ready,

  output logic         frame_valid,
  output logic         frame_new,
  output logic [4:0]   frame_read,
  output logic [15:0]  htotal,
  output logic [15:0]  vtotal,
  output logic [15:0]  hstart,
  output logic [15:0]  vstart,
  output logic [14:0]  hsync_width,
  output logic [14:0]  vsync_width,
  output logic [15:0]  hwidth,
  output logic [15:0]  vheight,
  output logic [23:0]  mvid,
  output logic [23:0]  nvid,
  output logic [1:0]   fmt,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [191:0] beat_data,
  output logic [2:0]   beat_count,
  output logic         beat_sol,
  output logic         beat_eol,
  output logic         beat_eof,
  output logic [4:0]   beat_line,
  output logic         beat_lower,
  output logic [1:0]   beat_fmt,
  output logic [2:0]   beat_bpc
);

  logic [15:0] side;

  assign side = (CLEAR && !word_valid) ? 16'd0 : word_side;

  unit_unpacker u_unpacker (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .peer_in_reset (peer_in_reset),
    .cut           (cut),
    .draining      (draining),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_side     (side),
    .word_ready    (word_ready),
    .frame_valid   (frame_valid),
    .frame_new     (frame_new),
    .frame_read    (frame_read),
    .htotal        (htotal),
    .vtotal        (vtotal),
    .hstart        (hstart),
    .vstart        (vstart),
    .hsync_width   (hsync_width),
    .vsync_width   (vsync_width),
    .hwidth        (hwidth),
    .vheight       (vheight),
    .mvid          (mvid),
    .nvid          (nvid),
    .fmt           (fmt),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_count    (beat_count),
    .beat_sol      (beat_sol),
    .beat_eol      (beat_eol),
    .beat_eof      (beat_eof),
    .beat_line     (beat_line),
    .beat_lower    (beat_lower),
    .beat_fmt      (beat_fmt),
    .beat_bpc      (beat_bpc)
  );

endmodule
