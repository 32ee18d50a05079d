// ----------------------------------------------------------------------------
// latency_tb.sv  Link latency and FIFO word checks at u_fifo_write
// ----------------------------------------------------------------------------

module latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dp_source_pkg::*;

  // ==========================================================================
  // Clocks, resets, design
  // ==========================================================================

  real  link_period = 7.407;
  real  pix_period  = 8.333;
  real  apb_period  = 20.0;
  bit   verbose     = 1'b0;

  logic link_clk   = 1'b0;
  logic pix_clk    = 1'b0;
  logic pclk       = 1'b0;
  logic link_rst_n = 1'b0;
  logic pix_rst_n  = 1'b0;
  logic presetn    = 1'b0;

  initial begin
    #0.31;
    forever #(link_period / 2.0) link_clk = ~link_clk;
  end

  initial begin
    #1.13;
    forever #(pix_period / 2.0) pix_clk = ~pix_clk;
  end

  initial begin
    #2.71;
    forever #(apb_period / 2.0) pclk = ~pclk;
  end

  logic [127:0] phy_symbol = '0;
  logic [15:0]  phy_ctrl   = '0;
  logic [143:0] vid_data;
  logic         vid_valid;
  logic         vid_hsync;
  logic         vid_vsync;
  logic         vid_de;
  logic [3:0]   vid_pixel_valid;
  logic         vid_lower_line;
  logic [11:0]  apb_paddr   = '0;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [63:0]  scan_in = '0;
  wire  [63:0]  scan_out;

  edp_unpacker dut (
    .link_clk        (link_clk),
    .link_rst_n      (link_rst_n),
    .phy_symbol      (phy_symbol),
    .phy_ctrl        (phy_ctrl),
    .pix_clk         (pix_clk),
    .pix_rst_n       (pix_rst_n),
    .vid_data        (vid_data),
    .vid_valid       (vid_valid),
    .vid_ready       (1'b1),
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
    .apb_pstrb       (4'hF),
    .apb_pprot       (3'b001),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  int errors = 0;

  function automatic void fail(string message);
    errors = errors + 1;
    $display("ERROR %0.1f ns: %s", $realtime, message);
    if (errors >= 20) begin
      $display("LATENCY FAIL (%0d errors, stopped)", errors);
      $finish;
    end
  endfunction

  // ==========================================================================
  // Source
  // ==========================================================================

  dp_source src;
  longint   link_edges = 0;

  always @(posedge link_clk) begin
    bit [127:0] symbol;
    bit [15:0]  ctrl;
    src.next_cycle(symbol, ctrl);
    phy_symbol <= #0.5 symbol;
    phy_ctrl   <= #0.5 ctrl;
    link_edges = link_edges + 1;
  end

  task automatic apb_write(bit [11:0] address, bit [31:0] value);
    @(posedge pclk);
    #0.5;
    apb_psel    = 1'b1;
    apb_paddr   = address;
    apb_pwrite  = 1'b1;
    apb_pwdata  = value;
    @(posedge pclk);
    #0.5;
    apb_penable = 1'b1;
    do begin
      @(negedge pclk);
    end while (!apb_pready);
    @(posedge pclk);
    #0.5;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  // ==========================================================================
  // Scoreboard at the FIFO write port
  // ==========================================================================

  int       next_frame   = 0;
  frame_rec frame_now    = null;
  int       line_now     = 0;
  int       unit_now     = 0;
  bit       header_seen  = 1'b0;
  bit [143:0] header0;
  bit [143:0] header1;
  longint   probe_edges  = 0;
  int       worst        = 0;
  int       latency_hist[32];
  longint   units_checked = 0;
  int       frames_checked = 0;
  int       lines_checked = 0;
  longint   write_first;
  longint   write_last;
  bit       figure_on    = 1'b0;
  longint   figure_pixels = 0;
  longint   figure_cycles = 0;
  int       figure_worst  = 1 << 30;
  string    segment      = "";

  function automatic bit [143:0] expected_header0(frame_rec f);
    stream_cfg_t c;
    c = f.cfg;
    return {misc1_of(c), misc0_of(c), 16'(c.vheight), 16'(c.hwidth), 1'(c.vsp), 15'(c.vsw), 1'(c.hsp),
            15'(c.hsw), 16'(c.vstart), 16'(c.hstart), 16'(c.vtotal), 16'(c.htotal)};
  endfunction

  function automatic bit [143:0] expected_header1(frame_rec f);
    stream_cfg_t c;
    int          p;
    c = f.cfg;
    p = unit_bits(c.fmt, c.bpc);
    return {80'd0, 1'b0, 4'(144 / p), 6'(p), 3'(c.bpc), 2'(c.fmt), 24'(c.nvid), 24'(c.mvid)};
  endfunction

  // The probe samples at the falling edge, in the cycle it names
  always @(posedge link_clk) begin
    probe_edges = probe_edges + 1;
  end

  always @(negedge link_clk) begin
    logic         valid;
    logic         full;
    logic [143:0] data;
    logic [15:0]  side;
    valid = dut.u_fifo_write.word_valid;
    full  = dut.u_fifo_write.full;
    data  = dut.u_fifo_write.word_data;
    side  = dut.u_fifo_write.word_side;
    if (link_rst_n && valid && !full) begin
      longint cycle;
      cycle = probe_edges - 1;
      if (verbose) begin
        $display("WRITE %0d kind=%0d count=%0d sol=%b eol=%b sof=%b eof=%b lower=%b line=%0d data=%036h", cycle,
                 side[15:14], side[13:10], side[9], side[8], side[7], side[6], side[5], side[4:0], data);
      end
      case (side[15:14])
        2'd1: begin
          header0     = data;
          header_seen = 1'b1;
        end
        2'd2: begin
          if (!header_seen) begin
            fail("header 1 without header 0");
          end
          header_seen = 1'b0;
          header1     = data;
          frame_now   = null;
        end
        2'd0: begin
          int p;
          int count;
          if (frame_now == null) begin
            frame_rec f;
            f = null;
            if (!side[7] || !side[9]) begin
              fail($sformatf("first word of a frame without sof and sol: side %04h", side));
            end
            for (int i = (next_frame > 3) ? next_frame - 3 : 0; i < src.frames.size() && f == null; i++) begin
              frame_rec c;
              c = src.frames[i];
              p = c.p;
              if (!c.unsupported && c.lines.size() > 0 && c.lines[0].units.size() > 0 &&
                  c.lines[0].units[0].value == 48'(data & ((144'd1 << p) - 144'd1))) begin
                f = c;
                next_frame = i + 1;
              end
            end
            if (f == null) begin
              fail($sformatf("first word matches no frame: %036h", data));
              f = src.frames[src.frames.size() - 1];
            end
            frame_now = f;
            line_now  = 0;
            unit_now  = 0;
            frames_checked = frames_checked + 1;
            if (header0 != expected_header0(f)) begin
              fail($sformatf("frame %0d header 0 %036h, expected %036h", f.id, header0, expected_header0(f)));
            end
            if (header1 != expected_header1(f)) begin
              fail($sformatf("frame %0d header 1 %036h, expected %036h", f.id, header1, expected_header1(f)));
            end
          end
          p     = frame_now.p;
          count = int'(side[13:10]);
          if (count == 0 || count > 144 / p) begin
            fail($sformatf("word with %0d units of %0d bits", count, p));
          end
          if (side[9] != (unit_now == 0)) begin
            fail($sformatf("frame %0d line %0d: sol %b at unit %0d", frame_now.id, line_now, side[9], unit_now));
          end
          if (side[4:0] != 5'(line_now) || side[5] != (frame_now.cfg.fmt == FMT_420 && line_now % 2 == 1)) begin
            fail($sformatf("frame %0d line %0d: side line %0d lower %b", frame_now.id, line_now, side[4:0], side[5]));
          end
          if (side[7] != (line_now == 0 && unit_now == 0)) begin
            fail($sformatf("frame %0d line %0d: sof %b at unit %0d", frame_now.id, line_now, side[7], unit_now));
          end
          if (unit_now == 0) begin
            write_first = cycle;
          end
          for (int j = 0; j < count; j++) begin
            line_rec   line;
            unit_t     u;
            bit [47:0] value;
            int        latency;
            line  = frame_now.lines[line_now];
            if (unit_now >= line.units.size()) begin
              fail($sformatf("frame %0d line %0d: unit %0d beyond the line", frame_now.id, line_now, unit_now));
              break;
            end
            u       = line.units[unit_now];
            value   = 48'((data >> (j * p)) & ((144'd1 << p) - 144'd1));
            latency = int'(cycle + 1 - u.col_last / 4);
            if (value != u.value) begin
              fail($sformatf("frame %0d line %0d unit %0d: %012h, expected %012h", frame_now.id, line_now,
                             unit_now, value, u.value));
            end
            if (latency > 12) begin
              fail($sformatf("frame %0d line %0d unit %0d (%s, %0d lanes, TU %0d): latency %0d cycles",
                             frame_now.id, line_now, unit_now, format_name(frame_now.cfg.fmt, frame_now.cfg.bpc),
                             frame_now.cfg.lanes, frame_now.cfg.tu, latency));
            end
            if (latency > worst) begin
              worst = latency;
            end
            latency_hist[(latency < 0) ? 0 : (latency > 31) ? 31 : latency]++;
            units_checked = units_checked + 1;
            unit_now = unit_now + 1;
          end
          if (unit_now == frame_now.lines[line_now].units.size()) begin
            bit last_line;
            last_line = (line_now == frame_now.cfg.vheight - 1);
            if (!side[8]) begin
              fail($sformatf("frame %0d line %0d: last word without eol", frame_now.id, line_now));
            end
            if (side[6] != last_line) begin
              fail($sformatf("frame %0d line %0d: eof %b", frame_now.id, line_now, side[6]));
            end
            if (figure_on && frame_now.cfg.fill_none) begin
              longint span;
              int     figure;
              span   = cycle - write_first + 1;
              figure = int'(longint'(frame_now.cfg.hwidth) * 1000 / span);
              figure_pixels = figure_pixels + frame_now.cfg.hwidth;
              figure_cycles = figure_cycles + span;
              if (figure < figure_worst) begin
                figure_worst = figure;
              end
            end
            lines_checked = lines_checked + 1;
            line_now = line_now + 1;
            unit_now = 0;
            if (last_line) begin
              frame_now = null;
            end
          end else if (side[8]) begin
            fail($sformatf("frame %0d line %0d: eol at unit %0d", frame_now.id, line_now, unit_now));
          end
        end
        default: begin
          fail($sformatf("reserved word kind, side %04h", side));
        end
      endcase
    end
  end

  // ==========================================================================
  // Traffic
  // ==========================================================================

  // Highest rate of a format on a lane count, in Mpix/s
  function automatic int top_rate(int fmt, int bpc, int lanes);
    int p;
    int rate;
    int cap;
    p    = unit_bits(fmt, bpc);
    cap  = (fmt == FMT_420) ? 240 : 480;
    rate = (fmt == FMT_420) ? lanes * 8640 / p : lanes * 4320 / p;
    return (rate < cap) ? rate : cap;
  endfunction

  function automatic stream_cfg_t traffic(int fmt, int bpc, int lanes, int tu, int width, int rate);
    stream_cfg_t c;
    c = default_cfg();
    c.fmt          = fmt;
    c.bpc          = bpc;
    c.lanes        = lanes;
    c.tu           = tu;
    c.hwidth       = width;
    c.hsw          = 16;
    c.hstart       = 32;
    c.htotal       = (width + 64 + 3) / 4 * 4;
    c.mvid         = rate * 64;
    c.nvid         = 34560;
    c.vheight      = 2;
    c.vtotal       = 4;
    c.vstart       = 1;
    c.msa_line     = 0;
    c.rotate_bs    = 1'b1;
    c.sr_every     = 3;
    c.record_units = 1'b1;
    return c;
  endfunction

  task automatic wait_frames_written(int count);
    int  target;
    real limit;
    target = frames_checked + count;
    limit  = $realtime + 4.0e6;
    while (frames_checked < target && $realtime < limit) begin
      @(posedge link_clk);
    end
    if (frames_checked < target) begin
      fail($sformatf("%s: %0d frames written, %0d expected", segment, frames_checked - target + count, count));
    end
    // the last frame's lines must be written too
    while (frame_now != null && $realtime < limit) begin
      @(posedge link_clk);
    end
  endtask

  task automatic run_segment(string name, int lanes, stream_cfg_t list[$]);
    int first;
    segment = name;
    apb_write(12'h004, {29'd0, (lanes == 1) ? 2'd0 : (lanes == 2) ? 2'd1 : 2'd2, 1'b1});
    // the frames after the lane change
    foreach (list[i]) begin
      src.cfg_queue.push_back(list[i]);
    end
    first = src.frames.size();
    while (src.frames.size() <= first) begin
      @(posedge link_clk);
    end
    next_frame = src.frames.size();
    wait_frames_written(list.size() - 1);
    $display("SEGMENT %s: %0d frames, %0d lines, %0d units checked, worst latency so far %0d", name,
             frames_checked, lines_checked, units_checked, worst);
  endtask

  initial begin
    stream_cfg_t list[$];
    int          formats[15][2] = '{'{0, 0}, '{0, 1}, '{0, 2}, '{0, 3}, '{0, 4}, '{1, 1}, '{1, 2}, '{1, 3}, '{1, 4},
                                    '{2, 1}, '{2, 2}, '{2, 3}, '{2, 4}, '{3, 1}, '{3, 2}};
    int          lane_counts[3] = '{4, 2, 1};
    string       only;
    verbose = $test$plusargs("verbose");
    only    = "";
    void'($value$plusargs("only=%s", only));
    src = new(64'd12345);
    src.cfg = traffic(FMT_RGB, 1, 4, 64, 64, 240);
    #400;
    presetn    = 1'b1;
    link_rst_n = 1'b1;
    pix_rst_n  = 1'b1;

    // latency corners and every format at its highest rate
    foreach (lane_counts[n]) begin
      if (only != "" && only != "formats") begin
        break;
      end
      list.delete();
      foreach (formats[i]) begin
        int lanes;
        int width;
        int tu;
        lanes = lane_counts[n];
        tu    = 32 + (i * 11 + n * 5) % 33;
        width = 480;
        list.push_back(traffic(formats[i][0], formats[i][1], lanes, tu, width,
                               top_rate(formats[i][0], formats[i][1], lanes)));
      end
      list.push_back(list[list.size() - 1]);
      run_segment($sformatf("%0d lanes, every format at its highest rate", lane_counts[n]), lane_counts[n], list);
    end

    // 64-symbol units at 480 Mpix/s
    if (only == "" || only == "corners") begin
      int corners[3][2] = '{'{FMT_RGB, 0}, '{FMT_422, 2}, '{FMT_RGB, 1}};
      list.delete();
      foreach (corners[i]) begin
        for (int tu = 32; tu <= 64; tu += 32) begin
          list.push_back(traffic(corners[i][0], corners[i][1], 4, tu, 960, 480));
        end
      end
      list.push_back(traffic(FMT_420, 1, 4, 64, 3840, 240));
      list.push_back(traffic(FMT_420, 2, 4, 64, 3840, 240));
      list.push_back(list[list.size() - 1]);
      run_segment("latency corners at 480 Mpix/s and 4:2:0 at 240 Mpix/s", 4, list);
    end

    // workload: the FIFO side figure
    if (only == "" || only == "workload") begin
      stream_cfg_t w;
      w = traffic(FMT_422, 4, 4, 64, 3840, 480);
      w.fill_none = 1'b1;
      w.htotal    = 4352;
      w.hstart    = 64;
      w.hsw       = 32;
      w.align_be  = 1'b1;
      w.rotate_bs = 1'b0;
      w.vheight   = 4;
      w.vtotal    = 6;
      list.delete();
      list.push_back(w);
      list.push_back(w);
      list.push_back(w);
      figure_on = 1'b1;
      run_segment("workload", 4, list);
      figure_on = 1'b0;
      $display("FIGURE fifo_pixels_per_kcycle %0d (lowest line; %0d pixels in %0d cycles overall)", figure_worst,
               figure_pixels, figure_cycles);
    end

    $display("LATENCY worst %0d cycles over %0d units in %0d frames", worst, units_checked, frames_checked);
    for (int i = 0; i < 32; i++) begin
      if (latency_hist[i] > 0) begin
        $display("LATENCY %2d cycles: %0d units", i, latency_hist[i]);
      end
    end
    if (errors == 0 && units_checked > 0) begin
      $display("LATENCY PASS");
    end else begin
      $display("LATENCY FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(20.0e6);
    fail("watchdog");
    $display("LATENCY FAIL (watchdog)");
    $finish;
  end

endmodule
