// ----------------------------------------------------------------------------
// edp_unpacker.sv  eDP receive transfer-unit unpacker, top level
// ----------------------------------------------------------------------------

module edp_unpacker #(
  parameter int GEARBOX_BITS = 79,
  parameter int SCAN_CHAINS  = 18
) (
  input  logic                   link_clk,
  input  logic                   link_rst_n,
  input  logic [127:0]           phy_symbol,
  input  logic [15:0]            phy_ctrl,

  input  logic                   pix_clk,
  input  logic                   pix_rst_n,
  output logic [143:0]           vid_data,
  output logic                   vid_valid,
  input  logic                   vid_ready,
  output logic                   vid_hsync,
  output logic                   vid_vsync,
  output logic                   vid_de,
  output logic [3:0]             vid_pixel_valid,
  output logic                   vid_lower_line,

  input  logic                   pclk,
  input  logic                   presetn,
  input  logic [11:0]            apb_paddr,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [31:0]            apb_pwdata,
  input  logic [3:0]             apb_pstrb,
  input  logic [2:0]             apb_pprot,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int LINK_COUNTERS = 7;
  localparam int PIX_COUNTERS  = 2;
  localparam int LINK_COPY     = 16 * LINK_COUNTERS + 206;
  localparam int PIX_COPY      = 16 * PIX_COUNTERS + 1;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic link_reset_n;
  logic pix_reset_n;
  logic apb_reset_n;

  reset_sync u_link_reset (
    .clk       (link_clk),
    .rst_n     (link_rst_n),
    .test_mode (test_mode),
    .rst_n_out (link_reset_n)
  );

  reset_sync u_pix_reset (
    .clk       (pix_clk),
    .rst_n     (pix_rst_n),
    .test_mode (test_mode),
    .rst_n_out (pix_reset_n)
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_reset_n)
  );

  // ==========================================================================
  // Link front end and gearboxes
  // ==========================================================================

  logic [127:0] symbol;
  logic [15:0]  ctrl;
  logic [2:0]   lanes;
  logic [5:0]   unit_bits;
  logic         unit_bits_load;

  logic [127:0] lane_msa_data;
  logic [11:0]  lane_msa_count;
  logic [3:0]   lane_msa_open;
  logic [3:0]   lane_msa_close;
  logic [3:0]   lane_msa_carry;
  logic [3:0]   lane_error_ctrl;
  logic [3:0]   lane_error_fill;
  logic [191:0] lane_unit0;
  logic [191:0] lane_unit1;
  logic [7:0]   lane_unit_count;
  logic [3:0]   lane_sol;
  logic [3:0]   lane_eol;

  phy_input u_phy_input (
    .clk        (link_clk),
    .rst_n      (link_reset_n),
    .phy_symbol (phy_symbol),
    .phy_ctrl   (phy_ctrl),
    .symbol     (symbol),
    .ctrl       (ctrl)
  );

  for (genvar l = 0; l < 4; l++) begin : lane
    logic [31:0] descrambled;
    logic [31:0] decode_data;
    logic [2:0]  decode_count;
    logic        decode_line_start;
    logic        decode_line_end;
    logic        vbid_valid;
    logic [7:0]  vbid;
    logic [31:0] queue_data;
    logic [2:0]  queue_count;
    logic        queue_line_start;
    logic        queue_line_end;

    lane_descrambler u_descrambler (
      .clk         (link_clk),
      .rst_n       (link_reset_n),
      .symbol      (symbol[32*l +: 32]),
      .ctrl        (ctrl[4*l +: 4]),
      .descrambled (descrambled)
    );

    lane_symbol_decode #(.LANE(l)) u_decode (
      .clk         (link_clk),
      .rst_n       (link_reset_n),
      .lanes       (lanes),
      .symbol      (symbol[32*l +: 32]),
      .descrambled (descrambled),
      .ctrl        (ctrl[4*l +: 4]),
      .data        (decode_data),
      .count       (decode_count),
      .line_start  (decode_line_start),
      .line_end    (decode_line_end),
      .vbid_valid  (vbid_valid),
      .vbid        (vbid),
      .msa_data    (lane_msa_data[32*l +: 32]),
      .msa_count   (lane_msa_count[3*l +: 3]),
      .msa_open    (lane_msa_open[l]),
      .msa_close   (lane_msa_close[l]),
      .msa_carry   (lane_msa_carry[l]),
      .error_ctrl  (lane_error_ctrl[l]),
      .error_fill  (lane_error_fill[l])
    );

    lane_queue u_queue (
      .clk           (link_clk),
      .rst_n         (link_reset_n),
      .data_in       (decode_data),
      .count_in      (decode_count),
      .line_start_in (decode_line_start),
      .line_end_in   (decode_line_end),
      .data          (queue_data),
      .count         (queue_count),
      .line_start    (queue_line_start),
      .line_end      (queue_line_end)
    );

    lane_gearbox #(.GEARBOX_BITS(GEARBOX_BITS)) u_gearbox (
      .clk            (link_clk),
      .rst_n          (link_reset_n),
      .scan_en        (scan_en),
      .unit_bits_next (unit_bits),
      .unit_bits_load (unit_bits_load),
      .data           (queue_data),
      .count          (queue_count),
      .line_start     (queue_line_start),
      .line_end       (queue_line_end),
      .unit0          (lane_unit0[48*l +: 48]),
      .unit1          (lane_unit1[48*l +: 48]),
      .unit_count     (lane_unit_count[2*l +: 2]),
      .sol            (lane_sol[l]),
      .eol            (lane_eol[l])
    );
  end

  // ==========================================================================
  // Crossbar, frame control and packer
  // ==========================================================================

  logic [383:0] units;
  logic [3:0]   unit_count;
  logic         unit_sol;
  logic         unit_eol;
  logic         error_lane_align;

  pixel_crossbar u_crossbar (
    .clk              (link_clk),
    .rst_n            (link_reset_n),
    .scan_en          (scan_en),
    .lanes            (lanes),
    .lane_unit0       (lane_unit0),
    .lane_unit1       (lane_unit1),
    .lane_unit_count  (lane_unit_count),
    .lane_sol         (lane_sol),
    .lane_eol         (lane_eol),
    .units            (units),
    .unit_count       (unit_count),
    .sol              (unit_sol),
    .eol              (unit_eol),
    .error_lane_align (error_lane_align)
  );

  logic         config_valid;
  logic [8:0]   config_value;
  logic         writer_sees_reader_reset;
  logic         frame_start;
  logic         frame_accept;
  logic         packing;
  logic [143:0] header0;
  logic [143:0] header1;
  logic [1:0]   frame_fmt;
  logic [2:0]   frame_bpc;
  logic [1:0]   status_fmt;
  logic [2:0]   status_bpc;
  logic [15:0]  line_units;
  logic [15:0]  frame_lines;
  logic         line_event;
  logic [4:0]   frame_number;
  logic [23:0]  msa_mvid;
  logic [23:0]  msa_nvid;
  logic [15:0]  msa_htotal;
  logic [15:0]  msa_vtotal;
  logic [15:0]  msa_hstart;
  logic [15:0]  msa_vstart;
  logic [15:0]  msa_hsync;
  logic [15:0]  msa_vsync;
  logic [15:0]  msa_hwidth;
  logic [15:0]  msa_vheight;
  logic [7:0]   msa_misc0;
  logic [7:0]   msa_misc1;
  logic [7:0]   last_vbid;
  logic         error_unsupported;

  msa_capture u_msa (
    .clk                 (link_clk),
    .rst_n               (link_reset_n),
    .scan_en             (scan_en),
    .config_valid        (config_valid),
    .config_enable       (config_value[0]),
    .config_lanes        (config_value[2:1]),
    .config_override_en  (config_value[3]),
    .config_override_fmt (config_value[5:4]),
    .config_override_bpc (config_value[8:6]),
    .peer_in_reset       (writer_sees_reader_reset),
    .vbid_valid          (lane[0].vbid_valid),
    .vbid                (lane[0].vbid),
    .line_start          (lane[0].decode_line_start),
    .msa_data            (lane_msa_data),
    .msa_count           (lane_msa_count),
    .msa_open            (lane_msa_open),
    .msa_close           (lane_msa_close),
    .msa_carry           (lane_msa_carry),
    .frame_start         (frame_start),
    .frame_accept        (frame_accept),
    .packing             (packing),
    .header0             (header0),
    .header1             (header1),
    .unit_bits           (unit_bits),
    .unit_bits_load      (unit_bits_load),
    .units_per_word      (),
    .fmt                 (frame_fmt),
    .bpc                 (frame_bpc),
    .status_fmt          (status_fmt),
    .status_bpc          (status_bpc),
    .line_units          (line_units),
    .frame_lines         (frame_lines),
    .line_event          (line_event),
    .frame_number        (frame_number),
    .lanes               (lanes),
    .msa_mvid            (msa_mvid),
    .msa_nvid            (msa_nvid),
    .msa_htotal          (msa_htotal),
    .msa_vtotal          (msa_vtotal),
    .msa_hstart          (msa_hstart),
    .msa_vstart          (msa_vstart),
    .msa_hsync           (msa_hsync),
    .msa_vsync           (msa_vsync),
    .msa_hwidth          (msa_hwidth),
    .msa_vheight         (msa_vheight),
    .msa_misc0           (msa_misc0),
    .msa_misc1           (msa_misc1),
    .last_vbid           (last_vbid),
    .msa_valid           (),
    .error_unsupported   (error_unsupported)
  );

  logic         word_valid;
  logic [143:0] word_data;
  logic [15:0]  word_side;
  logic         error_queue_overflow;
  logic         error_line_length;

  unit_packer u_packer (
    .clk                  (link_clk),
    .rst_n                (link_reset_n),
    .scan_en              (scan_en),
    .units                (units),
    .unit_count           (unit_count),
    .sol                  (unit_sol),
    .eol                  (unit_eol),
    .frame_start          (frame_start),
    .frame_accept         (frame_accept),
    .packing              (packing),
    .header0              (header0),
    .header1              (header1),
    .frame_number         (frame_number),
    .unit_bits            (unit_bits),
    .fmt                  (frame_fmt),
    .lanes                (lanes),
    .line_units           (line_units),
    .frame_lines          (frame_lines),
    .word_valid           (word_valid),
    .word_data            (word_data),
    .word_side            (word_side),
    .error_queue_overflow (error_queue_overflow),
    .error_line_length    (error_line_length)
  );

  // ==========================================================================
  // Pixel FIFO
  // ==========================================================================

  logic         error_fifo_overflow;
  logic [8:0]   read_pointer_gray;
  logic [8:0]   write_pointer_gray;
  logic         mem_write;
  logic [7:0]   mem_write_address;
  logic [159:0] mem_write_data;
  logic         mem_read;
  logic [7:0]   mem_read_address;
  logic [159:0] mem_read_data;
  logic         reader_sees_writer_reset;
  logic         fifo_cut;

  fifo_write u_fifo_write (
    .clk                (link_clk),
    .rst_n              (link_reset_n),
    .scan_en            (scan_en),
    .word_valid         (word_valid),
    .word_data          (word_data),
    .word_side          (word_side),
    .full               (),
    .cut                (fifo_cut),
    .error_overflow     (error_fifo_overflow),
    .peer_rst_n         (pix_reset_n),
    .peer_in_reset      (writer_sees_reader_reset),
    .read_pointer_gray  (read_pointer_gray),
    .write_pointer_gray (write_pointer_gray),
    .mem_write          (mem_write),
    .mem_address        (mem_write_address),
    .mem_data           (mem_write_data)
  );

  for (genvar m = 0; m < 5; m++) begin : fifo_bank
    sram_2p_256x32 u_sram (
      .a_clk     (link_clk),
      .a_write   (mem_write),
      .a_address (mem_write_address),
      .a_data    (mem_write_data[32*m +: 32]),
      .b_clk     (pix_clk),
      .b_read    (mem_read),
      .b_address (mem_read_address),
      .b_data    (mem_read_data[32*m +: 32])
    );
  end

  logic         fifo_word_valid;
  logic [143:0] fifo_word_data;
  logic [15:0]  fifo_word_side;
  logic         fifo_word_ready;

  fifo_read u_fifo_read (
    .clk                (pix_clk),
    .rst_n              (pix_reset_n),
    .scan_en            (scan_en),
    .peer_rst_n         (link_reset_n),
    .peer_in_reset      (reader_sees_writer_reset),
    .write_pointer_gray (write_pointer_gray),
    .read_pointer_gray  (read_pointer_gray),
    .mem_read           (mem_read),
    .mem_address        (mem_read_address),
    .mem_data           (mem_read_data),
    .word_valid         (fifo_word_valid),
    .word_data          (fifo_word_data),
    .word_side          (fifo_word_side),
    .word_ready         (fifo_word_ready)
  );

  // ==========================================================================
  // Line event and frame number crossings
  // ==========================================================================

  logic       line_toggle;
  logic       line_toggle_sync;
  logic       line_toggle_seen;
  logic       pix_line_event;
  logic [4:0] pix_frame_number;

  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      line_toggle <= 1'b0;
    end else if (line_event) begin
      line_toggle <= !line_toggle;
    end
  end

  cdc_sync #(.WIDTH(1), .STAGES(2)) u_line_event_sync (
    .clk   (pix_clk),
    .rst_n (pix_reset_n),
    .d     (line_toggle),
    .q     (line_toggle_sync)
  );

  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      line_toggle_seen <= 1'b0;
    end else begin
      line_toggle_seen <= line_toggle_sync;
    end
  end

  // A link reset clears the toggle, which looks like one more event
  assign pix_line_event = (line_toggle_sync ^ line_toggle_seen) & !reader_sees_writer_reset;

  // The frame number is Gray coded and steps at most once a frame, and the
  // timing generator reads it 20 cycles after the event it belongs to.
  cdc_sync #(.WIDTH(5), .STAGES(2)) u_frame_number_sync (
    .clk   (pix_clk),
    .rst_n (pix_reset_n),
    .d     (frame_number),
    .q     (pix_frame_number)
  );

  // ==========================================================================
  // Cut crossing
  // ==========================================================================

  // The level falls one link cycle before the write pointer that holds the
  // marked header is published, and crosses in one stage fewer.
  logic pix_cut;

  cdc_sync #(.WIDTH(1), .STAGES(2)) u_cut_sync (
    .clk   (pix_clk),
    .rst_n (pix_reset_n),
    .d     (fifo_cut),
    .q     (pix_cut)
  );

  // ==========================================================================
  // Pixel side
  // ==========================================================================

  logic         frame_valid;
  logic         frame_new;
  logic [4:0]   frame_read;
  logic [15:0]  frame_htotal;
  logic [15:0]  frame_vtotal;
  logic [15:0]  frame_hstart;
  logic [15:0]  frame_vstart;
  logic [14:0]  frame_hsync_width;
  logic [14:0]  frame_vsync_width;
  logic [15:0]  frame_hwidth;
  logic [15:0]  frame_vheight;
  logic [23:0]  frame_mvid;
  logic [23:0]  frame_nvid;
  logic [1:0]   pixel_fmt;

  logic         beat_valid;
  logic         beat_ready;
  logic [191:0] beat_data;
  logic [2:0]   beat_count;
  logic         beat_sol;
  logic         beat_eol;
  logic         beat_eof;
  logic [4:0]   beat_line;
  logic         beat_lower;
  logic [1:0]   beat_fmt;
  logic [2:0]   beat_bpc;

  logic         draining;
  logic         pixel_flush;

  assign pixel_flush = reader_sees_writer_reset | draining;

  unit_unpacker u_unpacker (
    .clk           (pix_clk),
    .rst_n         (pix_reset_n),
    .scan_en       (scan_en),
    .peer_in_reset (reader_sees_writer_reset),
    .cut           (pix_cut),
    .draining      (draining),
    .word_valid    (fifo_word_valid),
    .word_data     (fifo_word_data),
    .word_side     (fifo_word_side),
    .word_ready    (fifo_word_ready),
    .frame_valid   (frame_valid),
    .frame_new     (frame_new),
    .frame_read    (frame_read),
    .htotal        (frame_htotal),
    .vtotal        (frame_vtotal),
    .hstart        (frame_hstart),
    .vstart        (frame_vstart),
    .hsync_width   (frame_hsync_width),
    .vsync_width   (frame_vsync_width),
    .hwidth        (frame_hwidth),
    .vheight       (frame_vheight),
    .mvid          (frame_mvid),
    .nvid          (frame_nvid),
    .fmt           (pixel_fmt),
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

  logic         mapped_valid;
  logic         mapped_ready;
  logic [143:0] mapped_data;
  logic [3:0]   mapped_pixels;
  logic         mapped_sol;
  logic         mapped_eol;
  logic         mapped_eof;
  logic [4:0]   mapped_line;
  logic         mapped_lower;
  logic         mapped_pair;

  component_mapper u_mapper (
    .clk           (pix_clk),
    .rst_n         (pix_reset_n),
    .scan_en       (scan_en),
    .peer_in_reset (pixel_flush),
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
    .beat_bpc      (beat_bpc),
    .mapped_valid  (mapped_valid),
    .mapped_ready  (mapped_ready),
    .mapped_data   (mapped_data),
    .mapped_pixels (mapped_pixels),
    .mapped_sol    (mapped_sol),
    .mapped_eol    (mapped_eol),
    .mapped_eof    (mapped_eof),
    .mapped_line   (mapped_line),
    .mapped_lower  (mapped_lower),
    .mapped_pair   (mapped_pair)
  );

  logic         line_valid;
  logic         line_ready;
  logic [143:0] line_data;
  logic [3:0]   line_pixels;
  logic         line_sol;
  logic         line_eol;
  logic         line_eof;
  logic [4:0]   line_number;

  line_store u_line_store (
    .clk           (pix_clk),
    .rst_n         (pix_reset_n),
    .scan_en       (scan_en),
    .peer_in_reset (pixel_flush),
    .mapped_valid  (mapped_valid),
    .mapped_ready  (mapped_ready),
    .mapped_data   (mapped_data),
    .mapped_pixels (mapped_pixels),
    .mapped_sol    (mapped_sol),
    .mapped_eol    (mapped_eol),
    .mapped_eof    (mapped_eof),
    .mapped_line   (mapped_line),
    .mapped_lower  (mapped_lower),
    .mapped_pair   (mapped_pair),
    .line_valid    (line_valid),
    .line_ready    (line_ready),
    .line_data     (line_data),
    .line_pixels   (line_pixels),
    .line_sol      (line_sol),
    .line_eol      (line_eol),
    .line_eof      (line_eof),
    .line_number   (line_number)
  );

  logic         video_valid;
  logic         video_ready;
  logic [143:0] video_data;
  logic         video_hsync;
  logic         video_vsync;
  logic         video_de;
  logic [3:0]   video_pixels;
  logic         video_lower;
  logic         error_underflow;
  logic         error_line_start;

  timing_generator u_timing (
    .clk              (pix_clk),
    .rst_n            (pix_reset_n),
    .scan_en          (scan_en),
    .peer_in_reset    (pixel_flush),
    .line_event       (pix_line_event),
    .link_frame       (pix_frame_number),
    .frame_read       (frame_read),
    .frame_valid      (frame_valid),
    .frame_new        (frame_new),
    .htotal           (frame_htotal),
    .vtotal           (frame_vtotal),
    .hstart           (frame_hstart),
    .vstart           (frame_vstart),
    .hsync_width      (frame_hsync_width),
    .vsync_width      (frame_vsync_width),
    .hwidth           (frame_hwidth),
    .vheight          (frame_vheight),
    .mvid             (frame_mvid),
    .nvid             (frame_nvid),
    .fmt              (pixel_fmt),
    .line_valid       (line_valid),
    .line_ready       (line_ready),
    .line_data        (line_data),
    .line_pixels      (line_pixels),
    .line_sol         (line_sol),
    .line_eol         (line_eol),
    .line_eof         (line_eof),
    .line_number      (line_number),
    .video_valid      (video_valid),
    .video_ready      (video_ready),
    .video_data       (video_data),
    .video_hsync      (video_hsync),
    .video_vsync      (video_vsync),
    .video_de         (video_de),
    .video_pixels     (video_pixels),
    .video_lower      (video_lower),
    .error_underflow  (error_underflow),
    .error_line_start (error_line_start)
  );

  stream_output u_stream_output (
    .clk             (pix_clk),
    .rst_n           (pix_reset_n),
    .scan_en         (scan_en),
    .video_valid     (video_valid),
    .video_ready     (video_ready),
    .video_data      (video_data),
    .video_hsync     (video_hsync),
    .video_vsync     (video_vsync),
    .video_de        (video_de),
    .video_pixels    (video_pixels),
    .video_lower     (video_lower),
    .vid_data        (vid_data),
    .vid_valid       (vid_valid),
    .vid_ready       (vid_ready),
    .vid_hsync       (vid_hsync),
    .vid_vsync       (vid_vsync),
    .vid_de          (vid_de),
    .vid_pixel_valid (vid_pixel_valid),
    .vid_lower_line  (vid_lower_line)
  );

  // ==========================================================================
  // Error counters
  // ==========================================================================

  logic                       link_clear_valid;
  logic [LINK_COUNTERS-1:0]   link_clear_mask;
  logic [16*LINK_COUNTERS-1:0] link_counts;
  logic                       pix_clear_valid;
  logic [PIX_COUNTERS-1:0]    pix_clear_mask;
  logic [16*PIX_COUNTERS-1:0] pix_counts;

  // Events of any lane in one cycle count once
  error_counters #(.COUNT(LINK_COUNTERS)) u_link_errors (
    .clk         (link_clk),
    .rst_n       (link_reset_n),
    .scan_en     (scan_en),
    .events      ({error_fifo_overflow,
                   error_line_length,
                   error_unsupported,
                   error_queue_overflow,
                   error_lane_align,
                   |lane_error_fill,
                   |lane_error_ctrl}),
    .clear_valid (link_clear_valid),
    .clear_mask  (link_clear_mask),
    .counts      (link_counts)
  );

  error_counters #(.COUNT(PIX_COUNTERS)) u_pix_errors (
    .clk         (pix_clk),
    .rst_n       (pix_reset_n),
    .scan_en     (scan_en),
    .events      ({error_line_start, error_underflow}),
    .clear_valid (pix_clear_valid),
    .clear_mask  (pix_clear_mask),
    .counts      (pix_counts)
  );

  // ==========================================================================
  // Register file and domain crossings
  // ==========================================================================

  logic                     ctrl_start;
  logic [8:0]               ctrl_value;
  logic                     ctrl_ready;
  logic                     link_clear_start;
  logic [LINK_COUNTERS-1:0] link_clear_request;
  logic                     link_clear_ready;
  logic                     pix_clear_start;
  logic [PIX_COUNTERS-1:0]  pix_clear_request;
  logic                     pix_clear_ready;
  logic                     link_copy_valid;
  logic [LINK_COPY-1:0]     link_copy;
  logic                     pix_copy_valid;
  logic [PIX_COPY-1:0]      pix_copy;

  apb_regs #(
    .LINK_COUNTERS (LINK_COUNTERS),
    .PIX_COUNTERS  (PIX_COUNTERS),
    .LINK_COPY     (LINK_COPY),
    .PIX_COPY      (PIX_COPY)
  ) u_apb (
    .clk              (pclk),
    .rst_n            (apb_reset_n),
    .paddr            (apb_paddr),
    .psel             (apb_psel),
    .penable          (apb_penable),
    .pwrite           (apb_pwrite),
    .pwdata           (apb_pwdata),
    .pstrb            (apb_pstrb),
    .pprot            (apb_pprot),
    .prdata           (apb_prdata),
    .pready           (apb_pready),
    .pslverr          (apb_pslverr),
    .link_rst_n       (link_reset_n),
    .pix_rst_n        (pix_reset_n),
    .ctrl_start       (ctrl_start),
    .ctrl_value       (ctrl_value),
    .ctrl_ready       (ctrl_ready),
    .link_clear_start (link_clear_start),
    .link_clear_mask  (link_clear_request),
    .link_clear_ready (link_clear_ready),
    .pix_clear_start  (pix_clear_start),
    .pix_clear_mask   (pix_clear_request),
    .pix_clear_ready  (pix_clear_ready),
    .link_copy_valid  (link_copy_valid),
    .link_copy        (link_copy),
    .pix_copy_valid   (pix_copy_valid),
    .pix_copy         (pix_copy)
  );

  cdc_handshake #(.WIDTH(9)) u_ctrl_handshake (
    .scan_en           (scan_en),
    .source_clk        (pclk),
    .source_rst_n      (apb_reset_n),
    .source_start      (ctrl_start),
    .source_data       (ctrl_value),
    .source_ready      (ctrl_ready),
    .destination_clk   (link_clk),
    .destination_rst_n (link_reset_n),
    .destination_valid (config_valid),
    .destination_data  (config_value)
  );

  cdc_handshake #(.WIDTH(LINK_COUNTERS)) u_link_clear_handshake (
    .scan_en           (scan_en),
    .source_clk        (pclk),
    .source_rst_n      (apb_reset_n),
    .source_start      (link_clear_start),
    .source_data       (link_clear_request),
    .source_ready      (link_clear_ready),
    .destination_clk   (link_clk),
    .destination_rst_n (link_reset_n),
    .destination_valid (link_clear_valid),
    .destination_data  (link_clear_mask)
  );

  cdc_handshake #(.WIDTH(PIX_COUNTERS)) u_pix_clear_handshake (
    .scan_en           (scan_en),
    .source_clk        (pclk),
    .source_rst_n      (apb_reset_n),
    .source_start      (pix_clear_start),
    .source_data       (pix_clear_request),
    .source_ready      (pix_clear_ready),
    .destination_clk   (pix_clk),
    .destination_rst_n (pix_reset_n),
    .destination_valid (pix_clear_valid),
    .destination_data  (pix_clear_mask)
  );

  // Link and pixel copies run as continuous loops
  cdc_handshake #(.WIDTH(LINK_COPY)) u_link_copy_handshake (
    .scan_en           (scan_en),
    .source_clk        (link_clk),
    .source_rst_n      (link_reset_n),
    .source_start      (1'b1),
    .source_data       ({status_bpc,
                         status_fmt,
                         packing,
                         last_vbid,
                         msa_misc1,
                         msa_misc0,
                         msa_vheight,
                         msa_hwidth,
                         msa_vsync,
                         msa_hsync,
                         msa_vstart,
                         msa_hstart,
                         msa_vtotal,
                         msa_htotal,
                         msa_nvid,
                         msa_mvid,
                         link_counts}),
    .source_ready      (),
    .destination_clk   (pclk),
    .destination_rst_n (apb_reset_n),
    .destination_valid (link_copy_valid),
    .destination_data  (link_copy)
  );

  cdc_handshake #(.WIDTH(PIX_COPY)) u_pix_copy_handshake (
    .scan_en           (scan_en),
    .source_clk        (pix_clk),
    .source_rst_n      (pix_reset_n),
    .source_start      (1'b1),
    .source_data       ({frame_valid, pix_counts}),
    .source_ready      (),
    .destination_clk   (pclk),
    .destination_rst_n (apb_reset_n),
    .destination_valid (pix_copy_valid),
    .destination_data  (pix_copy)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched by the flow
  assign scan_out = '0;

endmodule
