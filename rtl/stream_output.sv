// ----------------------------------------------------------------------------
// stream_output.sv  Two-entry skid buffer driving the video port
// ----------------------------------------------------------------------------

module stream_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         video_valid,
  output logic         video_ready,
  input  logic [143:0] video_data,
  input  logic         video_hsync,
  input  logic         video_vsync,
  input  logic         video_de,
  input  logic [3:0]   video_pixels,
  input  logic         video_lower,

  output logic [143:0] vid_data,
  output logic         vid_valid,
  input  logic         vid_ready,
  output logic         vid_hsync,
  output logic         vid_vsync,
  output logic         vid_de,
  output logic [3:0]   vid_pixel_valid,
  output logic         vid_lower_line
);

  localparam int BEAT_BITS = 152;

  // ==========================================================================
  // Entry control
  // ==========================================================================

  logic                 tail_valid;
  logic                 push;
  logic                 pop;
  logic                 head_load;
  logic                 tail_load;
  logic [BEAT_BITS-1:0] incoming;
  logic [BEAT_BITS-1:0] head;
  logic [BEAT_BITS-1:0] tail;

  assign video_ready = !tail_valid;
  assign push        = video_valid & video_ready;
  assign pop         = vid_valid & vid_ready;
  assign head_load   = (push & (!vid_valid | pop)) | (pop & tail_valid);
  assign tail_load   = push & vid_valid & !pop;
  assign incoming    = {video_data, video_hsync, video_vsync, video_de, video_pixels, video_lower};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vid_valid  <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      vid_valid  <= push | tail_valid | (vid_valid & !pop);
      tail_valid <= (tail_valid & !pop) | tail_load;
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic head_clk;
  logic tail_clk;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else if (tail_valid) begin
      head <= tail;
    end else begin
      head <= incoming;
    end
  end

  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= '0;
    end else begin
      tail <= incoming;
    end
  end

  // Every output reads 0 between beats, so the port is defined in every cycle
  logic [BEAT_BITS-1:0] shown;

  assign shown           = head & {BEAT_BITS{vid_valid}};
  assign vid_data        = shown[151:8];
  assign vid_hsync       = shown[7];
  assign vid_vsync       = shown[6];
  assign vid_de          = shown[5];
  assign vid_pixel_valid = shown[4:1];
  assign vid_lower_line  = shown[0];

endmodule
