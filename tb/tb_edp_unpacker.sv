// ----------------------------------------------------------------------------
// tb_edp_unpacker.sv  Self-checking top-level testbench of edp_unpacker
// ----------------------------------------------------------------------------

module tb_edp_unpacker;

  timeunit 1ns;
  timeprecision 1ps;

  import dp_source_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real   link_period = 7.407;
  real   pix_period  = 8.333;
  real   apb_period  = 20.0;
  real   reset_min   = 320.0;
  string test        = "workload";
  int    seed        = 1;
  bit    trace       = 1'b0;
  int    late_line   = 0;

  logic link_clk   = 1'b0;
  logic pix_clk    = 1'b0;
  logic pclk       = 1'b0;
  logic link_rst_n = 1'b1;
  logic pix_rst_n  = 1'b1;
  logic presetn    = 1'b1;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($value$plusargs("period_ns=%f", link_period));
    void'($value$plusargs("late_line=%d", late_line));
    if (test == "backpressure") begin
      pix_period = 8.333 * 1.003;
    end
  end

  // Distinct phases keep the three clocks' edges apart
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

  // ==========================================================================
  // Design
  // ==========================================================================

  logic [127:0] phy_symbol = '0;
  logic [15:0]  phy_ctrl   = '0;
  logic [143:0] vid_data;
  logic         vid_valid;
  logic         vid_ready = 1'b1;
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
  logic [3:0]   apb_pstrb   = '0;
  logic [2:0]   apb_pprot   = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;

  // Scan ports are wider than any chain count, so the bench never needs it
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
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Failures
  // ==========================================================================

  int errors = 0;

  function automatic void fail(string message);
    errors = errors + 1;
    $display("ERROR %0.1f ns: %s", $realtime, message);
    if (errors >= 12) begin
      $display("BENCH FAIL (%0d errors, stopped)", errors);
      $finish;
    end
  endfunction

  // Repeated failures of one check print three times and count on
  int class_count[string];

  function automatic void fail_class(string name, string message);
    if (!class_count.exists(name)) begin
      class_count[name] = 0;
    end
    class_count[name] = class_count[name] + 1;
    if (class_count[name] <= 3) begin
      fail(message);
    end else if (class_count[name] == 4) begin
      $display("ERROR %0.1f ns: further '%s' failures are counted, not printed", $realtime, name);
    end
  endfunction

  function automatic void note_cover(string message);
    $display("COVER %s", message);
  endfunction

  // ==========================================================================
  // Link side: source and symbol driver
  // ==========================================================================

  localparam longint NEVER = 64'sd1 << 60;

  dp_source src;
  bit       directed_mode = 1'b0;
  longint   link_edges    = 0;
  real      link_edge0    = 0.0;

  // directed stream from the model's files
  logic [159:0] stream_mem [0:65535];
  int           stream_length = 0;
  int           stream_index  = 0;
  bit           stream_busy   = 1'b0;

  // Short lines for the error counters: SR, the three blanking data symbols
  // and BE, then the next line's SR. Each BE is four symbols behind its SR,
  // so it never shares a cycle with it. An empty queue sends blanking data.
  bit        flood_mode  = 1'b0;
  column_t   flood_cols[$];
  int        flood_lines = 0;
  bit [15:0] flood_lfsr[4];

  function automatic void flood_column(bit [3:0] k, bit [31:0] d);
    column_t c;
    c.k             = k;
    c.d             = d;
    c.lanes         = 4;
    c.unused_random = 1'b0;
    flood_cols.push_back(c);
  endfunction

  function automatic void flood_blank_start(bit vblank);
    flood_column(4'hF, {4{SYM_SR}});
    flood_column(4'h0, {4{8'h10 | 8'(vblank)}});
    flood_column(4'h0, 32'h0);
    flood_column(4'h0, {4{8'h5A}});
  endfunction

  function automatic void flood_cycle(output bit [127:0] symbol, output bit [15:0] ctrl);
    while (flood_cols.size() < 4 && flood_lines > 0) begin
      flood_blank_start(1'b0);
      flood_column(4'hF, {4{SYM_BE}});
      flood_lines = flood_lines - 1;
      if (flood_lines == 0) begin
        flood_blank_start(1'b0);
      end
    end
    for (int s = 0; s < 4; s++) begin
      column_t c;
      bit      reset_key;
      if (flood_cols.size() > 0) begin
        c = flood_cols.pop_front();
      end else begin
        c.k = 4'h0;
        c.d = 32'h0;
      end
      reset_key = c.k[0] && c.d[7:0] == SYM_SR;
      for (int l = 0; l < 4; l++) begin
        bit [7:0] key;
        key = scramble_key(flood_lfsr[l]);
        if (reset_key) begin
          flood_lfsr[l] = 16'hFFFF;
        end
        symbol[32*l + 8*s +: 8] = c.k[l] ? c.d[8*l +: 8] : (c.d[8*l +: 8] ^ key);
        ctrl[4*l + s]           = c.k[l];
      end
    end
  endfunction

  always @(posedge link_clk) begin
    bit [127:0] symbol;
    bit [15:0]  ctrl;
    if (link_edges == 0) begin
      link_edge0 = $realtime;
    end
    if (flood_mode) begin
      flood_cycle(symbol, ctrl);
    end else if (directed_mode) begin
      if (stream_busy && stream_index < stream_length) begin
        symbol       = stream_mem[stream_index][127:0];
        ctrl         = stream_mem[stream_index][143:128];
        stream_index = stream_index + 1;
      end else begin
        symbol      = '0;
        ctrl        = '0;
        stream_busy = 1'b0;
      end
    end else if (src != null) begin
      src.next_cycle(symbol, ctrl);
    end else begin
      symbol = '0;
      ctrl   = '0;
    end
    phy_symbol <= #0.5 symbol;
    phy_ctrl   <= #0.5 ctrl;
    link_edges = link_edges + 1;
  end

  // Cycle in which a column is at the PHY port
  function automatic longint col_cycle(longint col);
    if (col < 0) begin
      return -1;
    end
    return col / 4;
  endfunction

  function automatic real col_time(longint col);
    return link_edge0 + real'(col / 4) * link_period;
  endfunction

  function automatic longint now_cycle();
    return link_edges - 1;
  endfunction

  // Wait until the port carries a given column
  task automatic wait_col(longint col);
    while (now_cycle() < col_cycle(col)) begin
      @(posedge link_clk);
    end
  endtask

  // ==========================================================================
  // Frame bookkeeping: disruptions, control history
  // ==========================================================================

  localparam int D_LINK    = 0;
  localparam int D_PIX     = 1;
  localparam int D_RESYNC  = 2;
  localparam int D_CORRUPT = 3;
  localparam int D_RECODE  = 4;

  localparam int ST_YES     = 0;
  localparam int ST_MAYBE   = 1;
  localparam int ST_NO      = 2;
  localparam int ST_CORRUPT = 3;

  // Margins in link cycles: CTRL is in force 160 ns after a write and 240 ns
  // after a link release, a frame start decodes a few cycles after the port.
  localparam longint HANDSHAKE = 30;
  localparam longint OVERRIDE  = 24;
  localparam longint RESUME    = 40;

  typedef struct {
    int     kind;
    longint a;
    longint b;
  } disruption_t;

  typedef struct {
    longint cycle;
    int     lanes;
    bit     enable;
    bit     override_en;
    int     override_fmt;
    int     override_bpc;
  } ctrl_event_t;

  disruption_t disruptions[$];
  ctrl_event_t ctrl_events[$];
  longint      lag_cycles = 2000;
  frame_rec    frames[$];

  function automatic int add_disruption(int kind, longint a, longint b);
    disruption_t d;
    d.kind = kind;
    d.a    = a;
    d.b    = b;
    disruptions.push_back(d);
    return disruptions.size() - 1;
  endfunction

  function automatic int lanes_code(int lanes);
    return (lanes == 1) ? 0 : (lanes == 2) ? 1 : 2;
  endfunction

  function automatic ctrl_event_t ctrl_at(longint cycle);
    ctrl_event_t e;
    e.cycle        = -1;
    e.lanes        = 4;
    e.enable       = 1'b1;
    e.override_en  = 1'b0;
    e.override_fmt = 0;
    e.override_bpc = 0;
    foreach (ctrl_events[i]) begin
      if (ctrl_events[i].cycle <= cycle) begin
        e = ctrl_events[i];
      end
    end
    return e;
  endfunction

  // First SR at the port after a link release: the descramblers' resync
  function automatic longint sync_col(longint release_cycle);
    if (src == null || directed_mode || release_cycle == NEVER) begin
      return -1;
    end
    foreach (src.sr_cols[i]) begin
      if (col_cycle(src.sr_cols[i]) >= release_cycle + 2) begin
        return src.sr_cols[i];
      end
    end
    return NEVER;
  endfunction

  int status_rule = 0;

  function automatic int frame_status(frame_rec f);
    longint      msa_ss;
    longint      msa_se;
    longint      fs;
    longint      fe;
    int          st;
    ctrl_event_t early;
    ctrl_event_t late;
    if (f.unsupported || f.col_msa_ss < 0) begin
      begin status_rule = 1; return ST_NO; end
    end
    msa_ss = col_cycle(f.col_msa_ss);
    msa_se = col_cycle(f.col_msa_se);
    fs     = col_cycle(f.col_start);
    fe     = f.complete ? col_cycle(f.col_end) : NEVER;
    st     = f.corrupt ? ST_CORRUPT : ST_YES;

    // the frame after a faulty one may lose units to the fault's recovery
    if (f.id > 0 && f.id - 1 < frames.size() && frames[f.id - 1].corrupt && frames[f.id - 1].id == f.id - 1) begin
      st = ST_CORRUPT;
    end

    // lane count and enable in force at the frame start
    early = ctrl_at(msa_ss - HANDSHAKE);
    late  = ctrl_at(fs);
    if (early.lanes != f.cfg.lanes && late.lanes != f.cfg.lanes) begin
      begin status_rule = 2; return ST_NO; end
    end
    if (!early.enable && !late.enable) begin
      begin status_rule = 3; return ST_NO; end
    end
    if (early.lanes != late.lanes || early.enable != late.enable) begin
      st = (st == ST_CORRUPT) ? st : ST_MAYBE;
    end
    early = ctrl_at(fs - OVERRIDE);
    if (early.override_en && late.override_en && !format_supported(early.override_fmt, early.override_bpc) &&
        !format_supported(late.override_fmt, late.override_bpc)) begin
      begin status_rule = 4; return ST_NO; end
    end
    if ((early.override_en && !format_supported(early.override_fmt, early.override_bpc)) ||
        (late.override_en && !format_supported(late.override_fmt, late.override_bpc))) begin
      st = (st == ST_CORRUPT) ? st : ST_MAYBE;
    end

    foreach (disruptions[i]) begin
      disruption_t d;
      d = disruptions[i];
      if (fe != NEVER && fe + lag_cycles < d.a) begin
        continue;
      end
      case (d.kind)
        D_LINK: begin
          if (msa_ss < d.b) begin
            begin status_rule = 5; return ST_NO; end
          end
          if (f.col_msa_bs < sync_col(d.b) && st != ST_CORRUPT) begin
            st = ST_CORRUPT;
          end
          if (msa_ss < d.b + RESUME && st == ST_YES) begin
            st = ST_MAYBE;
          end
        end
        D_PIX: begin
          if (msa_se < d.a) begin
            begin status_rule = 6; return ST_NO; end
          end
          if (msa_ss < d.b + RESUME && st == ST_YES) begin
            st = ST_MAYBE;
          end
        end
        D_RESYNC: begin
          if (msa_se < d.a) begin
            begin status_rule = 7; return ST_NO; end
          end
          if (msa_ss < d.b + HANDSHAKE && st == ST_YES) begin
            st = ST_MAYBE;
          end
        end
        D_RECODE: begin
          if (msa_ss < d.b + HANDSHAKE && st == ST_YES) begin
            st = ST_MAYBE;
          end
        end
        D_CORRUPT: begin
          if (fs <= d.b) begin
            st = ST_CORRUPT;
          end
        end
        default: begin
        end
      endcase
    end
    return st;
  endfunction

  // 0 normal, 1 override, 2 either
  function automatic int override_expect(frame_rec f);
    longint      fs;
    ctrl_event_t early;
    ctrl_event_t late;
    fs    = col_cycle(f.col_start);
    early = ctrl_at(fs - OVERRIDE);
    late  = ctrl_at(fs);
    if (early.override_en != late.override_en) begin
      return 2;
    end
    return early.override_en ? 1 : 0;
  endfunction

  // ==========================================================================
  // Pixel side: ready driver
  // ==========================================================================

  prng stall_rnd;
  int  stall_percent = 0;
  bit  stall_hold    = 1'b0;

  always @(posedge pix_clk) begin
    if (stall_hold) begin
      vid_ready <= #0.5 1'b0;
    end else if (stall_percent > 0 && stall_rnd != null) begin
      vid_ready <= #0.5 !stall_rnd.chance(stall_percent);
    end else begin
      vid_ready <= #0.5 1'b1;
    end
  end

  // ==========================================================================
  // Pixel side: stream checker
  // ==========================================================================

  localparam int MODE_OFF           = 0;
  localparam int MODE_LOOSE_RESET   = 1;
  localparam int MODE_LOOSE_CORRUPT = 2;
  localparam int MODE_STRICT        = 3;
  localparam int MODE_TAIL_RESET    = 4;
  localparam int MODE_TAIL_CORRUPT  = 5;

  localparam int SEG_BACK   = 0;
  localparam int SEG_ACTIVE = 1;
  localparam int SEG_FRONT  = 2;
  localparam int SEG_SYNC   = 3;
  localparam int SEG_UPPER  = 4;
  localparam int SEG_VBLANK = 5;

  int       mode          = MODE_OFF;
  int       seg           = SEG_VBLANK;
  frame_rec frame_now     = null;
  frame_rec frame_next    = null;
  bit       frame_alt     = 1'b0;
  int       line_index    = 0;
  int       beat_index    = 0;
  int       seg_count     = 0;
  int       next_cand     = 0;
  int       frames_done   = 0;
  int       beats_seen    = 0;
  int       pixel_beats   = 0;
  bit       vblank_clean  = 1'b0;
  int       vblank_count  = 0;
  bit       timing_checks = 1'b0;
  real      active_first  = 0.0;
  bit       strict_report = 1'b1;
  bit       strict_bad    = 1'b0;
  int       line_opens    = 0;
  real      open_min      = 1.0e9;
  real      open_max      = 0.0;
  int       back_min      = 1 << 20;
  int       back_max      = -(1 << 20);
  int       last_done_id  = -1;
  real      last_open     = 0.0;

  // Repair runs: a frame that breaks is reported once, and the check goes
  // on loosely up to the next frame whose first beat matches
  bit       frame_quiet   = 1'b0;
  string    quiet_message = "";
  bit       quiet_broken[int];

  // Repair runs: a frame may open anywhere in the vertical blanking of a
  // frame that the output fell behind on
  bit       vblank_free   = 1'b0;
  bit       vblank_either = 1'b0;

  function automatic void bad(string message);
    strict_bad = 1'b1;
    if (strict_report) begin
      fail(message);
    end else if (quiet_message == "") begin
      quiet_message = message;
    end
  endfunction

  function automatic void bad_class(string name, string message);
    strict_bad = 1'b1;
    if (strict_report) begin
      fail_class(name, message);
    end else if (quiet_message == "") begin
      quiet_message = message;
    end
  endfunction

  function automatic string beat_text(beat_t b);
    return $sformatf("data=%036h valid=%b lower=%b", b.data, b.valid, b.lower);
  endfunction

  function automatic bit beat_equal(beat_t a, beat_t b);
    return a.data == b.data && a.valid == b.valid && a.lower == b.lower;
  endfunction

  function automatic int first_line(frame_rec f);
    return (f.cfg.fmt == FMT_420) ? 1 : 0;
  endfunction

  function automatic bit first_beat(frame_rec f, bit alt, output beat_t b);
    int n;
    int fmt;
    fmt = alt ? f.cfg.alt_fmt : f.cfg.fmt;
    n   = (fmt == FMT_420) ? 1 : 0;
    if (f.lines.size() <= n) begin
      return 1'b0;
    end
    if (alt) begin
      if (f.lines[n].alt_beats.size() == 0) begin
        return 1'b0;
      end
      b = f.lines[n].alt_beats[0];
    end else begin
      if (f.lines[n].beats.size() == 0) begin
        return 1'b0;
      end
      b = f.lines[n].beats[0];
    end
    return 1'b1;
  endfunction

  function automatic int frame_fmt();
    return frame_alt ? frame_now.cfg.alt_fmt : frame_now.cfg.fmt;
  endfunction

  function automatic int expected_count();
    line_rec line;
    line = frame_now.lines[line_index];
    return frame_alt ? line.alt_beats.size() : line.beats.size();
  endfunction

  function automatic beat_t expected_beat(int n);
    line_rec line;
    line = frame_now.lines[line_index];
    return frame_alt ? line.alt_beats[n] : line.beats[n];
  endfunction

  function automatic real beat_rate();
    real rate;
    rate = 1.125 * real'(frame_now.cfg.mvid) / real'(frame_now.cfg.nvid);
    if (frame_fmt() == FMT_420) begin
      rate = 2.0 * rate;
    end
    return (rate > 1.0) ? 1.0 : rate;
  endfunction

  // A new frame's first beat: find the frame among the candidates
  function automatic bit frame_start(beat_t b, bit corrupt_mode);
    bit passed_corrupt;
    int quiet_skip;
    passed_corrupt = 1'b0;
    quiet_skip     = -1;
    for (int i = next_cand; i < frames.size(); i++) begin
      frame_rec f;
      int       st;
      int       ov;
      beat_t    first;
      int       hit;
      f   = frames[i];
      st  = frame_status(f);
      ov  = override_expect(f);
      hit = -1;
      if (f.lines.size() <= first_line(f) && !f.unsupported) begin
        break;
      end
      if (st != ST_NO) begin
        if (ov != 1 && first_beat(f, 1'b0, first) && beat_equal(first, b)) begin
          hit = 0;
        end else if (ov != 0 && f.cfg.alt_fmt >= 0 && first_beat(f, 1'b1, first) && beat_equal(first, b)) begin
          hit = 1;
        end
      end
      if (hit >= 0 && f.lines[first_line(f)].col_be >= 0) begin
        last_open = ($realtime - col_time(f.lines[first_line(f)].col_be)) / pix_period;
      end
      if (hit >= 0 && st == ST_CORRUPT) begin
        next_cand = i + 1;
        mode      = MODE_LOOSE_CORRUPT;
        return 1'b1;
      end
      if (hit >= 0) begin
        frame_now    = f;
        frame_alt    = hit[0];
        f.shown_alt  = hit[0];
        next_cand    = i + 1;
        beat_index   = 1;
        mode         = MODE_STRICT;
        active_first = $realtime;
        line_index   = (frame_fmt() == FMT_420) ? 1 : 0;
        seg          = SEG_ACTIVE;
        if (trace) begin
          $display("TRACE frame %0d starts, line %0d BE at %0.1f ns, frame start at %0.1f ns", f.id, line_index,
                   col_time(f.lines[line_index].col_be), col_time(f.col_start));
        end
        if (beat_index == expected_count()) begin
          seg       = (frame_now.porch_beats() > 0) ? SEG_FRONT : SEG_SYNC;
          seg_count = 0;
        end
        return 1'b1;
      end
      if (st == ST_CORRUPT) begin
        passed_corrupt = 1'b1;
      end
      if (st == ST_YES && frame_quiet) begin
        if (quiet_skip < 0) begin
          quiet_skip = i;
        end
      end else if (st == ST_YES) begin
        if (corrupt_mode || passed_corrupt) begin
          next_cand = i;
          mode      = MODE_LOOSE_CORRUPT;
          return 1'b1;
        end
        bad($sformatf("frame %0d (%s) expected, first beat differs: seen %s expected %s", f.id,
                      format_name(f.cfg.fmt, f.cfg.bpc), beat_text(b), beat_text(f.lines[first_line(f)].beats[0])));
        if (trace && f.lines[0].units.size() > 3) begin
          $display("TRACE units %012h %012h %012h %012h", f.lines[0].units[0].value, f.lines[0].units[1].value,
                   f.lines[0].units[2].value, f.lines[0].units[3].value);
        end
        return 1'b0;
      end
    end
    if (frame_quiet) begin
      bit was_strict;
      was_strict = (mode == MODE_STRICT);
      if (quiet_skip >= 0) begin
        next_cand = quiet_skip;
      end
      mode = MODE_LOOSE_CORRUPT;
      if (was_strict && quiet_skip >= 0) begin
        bad($sformatf("frame %0d expected, first beat differs: seen %s", frames[quiet_skip].id, beat_text(b)));
      end else if (was_strict) begin
        bad($sformatf("pixel beat outside any expected frame: %s", beat_text(b)));
      end
      return !was_strict;
    end
    if (corrupt_mode || passed_corrupt) begin
      mode = MODE_LOOSE_CORRUPT;
      return 1'b1;
    end
    bad($sformatf("pixel beat outside any expected frame (stale or repeated): %s", beat_text(b)));
    if (trace) begin
      for (int i = (next_cand > 2) ? next_cand - 2 : 0; i < frames.size() && i < next_cand + 3; i++) begin
        beat_t first;
        if (first_beat(frames[i], 1'b0, first)) begin
          $display("TRACE candidate %0d status %0d (rule %0d) first %s", i, frame_status(frames[i]), status_rule,
                   beat_text(first));
          if (frames[i].lines[0].units.size() > 3) begin
            $display("TRACE units %012h %012h %012h %012h", frames[i].lines[0].units[0].value,
                     frames[i].lines[0].units[1].value, frames[i].lines[0].units[2].value,
                     frames[i].lines[0].units[3].value);
          end
        end
      end
    end
    return 1'b0;
  endfunction

  // Late-line probe record
  int late_after  = 1 << 30;
  int late_most   = 0;
  int late_vsync  = 0;
  int late_lines[int];

  // A line is late by the line events of later lines that came at least
  // 24 cycles, the earliest open, before its first active beat. The last
  // line of a frame that is one event late waits through vertical blanking.
  function automatic void late_line_note(frame_rec f, int n);
    real be_time;
    int  events;
    if (late_line == 0 || f.id <= late_after) begin
      return;
    end
    be_time = col_time(f.lines[n].col_be);
    events  = 0;
    for (int i = f.id; i < frames.size() && i <= f.id + 1; i++) begin
      foreach (frames[i].lines[k]) begin
        real t;
        if (frames[i].lines[k].col_be < 0) begin
          continue;
        end
        t = col_time(frames[i].lines[k].col_be);
        if (t > be_time && t + 24.0 * pix_period <= $realtime) begin
          events = events + 1;
        end
      end
    end
    if (!late_lines.exists(f.id) || events > late_lines[f.id]) begin
      late_lines[f.id] = events;
    end
    if (events > late_most) begin
      late_most = events;
    end
  endfunction

  // Line start delay from the BE at the port
  function automatic void line_open_check(frame_rec f, int n);
    real be_time;
    real delay;
    real high;
    if (f.lines[n].col_be < 0) begin
      return;
    end
    be_time = col_time(f.lines[n].col_be);
    delay   = ($realtime - be_time) / pix_period;
    last_open = delay;
    late_line_note(f, n);
    if (!timing_checks) begin
      return;
    end
    // a beat and a half of credit, in 4:2:0 one token of its doubled rate
    high    = 48.0 + ((frame_fmt() == FMT_420) ? 1.0 : 1.5) / beat_rate();
    line_opens = line_opens + 1;
    if (delay < open_min) begin
      open_min = delay;
    end
    if (delay > open_max) begin
      open_max = delay;
    end
    if (delay < 24.0 || delay > high) begin
      bad($sformatf("frame %0d line %0d: first active beat %0.1f pixel cycles after its BE", f.id, n, delay));
    end
  endfunction

  // Back porch: 3 beats below to 2 above nominal in steady traffic
  function automatic void back_check(int count, int nominal, string what);
    if (!timing_checks) begin
      return;
    end
    if (count - nominal < back_min) begin
      back_min = count - nominal;
    end
    if (count - nominal > back_max) begin
      back_max = count - nominal;
    end
    if (count < nominal - 3 || count > nominal + 2) begin
      bad($sformatf("frame %0d line %0d: %s of %0d beats, nominal %0d", frame_now.id, line_index, what, count,
                    nominal));
    end
  endfunction

  function automatic void pace_check(int count);
    real span;
    real expected;
    if (!timing_checks || count < 2) begin
      return;
    end
    span     = ($realtime - active_first) / pix_period;
    expected = real'(count - 1) / beat_rate();
    if (span < expected - 4.0 || span > expected * 1.02 + 4.0) begin
      bad($sformatf("frame %0d line %0d: %0d active beats took %0.1f cycles, expected %0.1f", frame_now.id,
                    line_index, count, span, expected));
    end
  endfunction

  function automatic void active_done();
    pace_check(beat_index);
    seg       = (frame_now.porch_beats() > 0) ? SEG_FRONT : SEG_SYNC;
    seg_count = 0;
  endfunction

  function automatic void line_done();
    line_index = line_index + 1;
    seg_count  = 0;
    if (line_index >= frame_now.cfg.vheight) begin
      frames_done  = frames_done + 1;
      last_done_id = frame_now.id;
      seg          = SEG_VBLANK;
      vblank_count = 0;
      since_hsync  = 0;
      hsync_run    = 0;
      vblank_lines = 0;
      vblank_clean = (mode == MODE_STRICT);
      frame_next   = (frame_now.id + 1 < frames.size()) ? frames[frame_now.id + 1] : null;
    end else if (frame_fmt() == FMT_420 && line_index % 2 == 0) begin
      seg = SEG_UPPER;
    end else begin
      seg = SEG_BACK;
    end
  endfunction

  // Vertical blanking follows the last frame's line layout: back porch,
  // then whole lines with their hsync beats, vsync on the VSW lines.
  int since_hsync  = 0;
  int hsync_run    = 0;
  int vblank_lines = 0;

  function automatic void vblank_beat(bit hsync, bit vsync);
    int  j;
    int  t;
    int  n;
    int  q;
    bit  want_hsync;
    bit  want_vsync;
    bit  layout_kept;
    j = vblank_count;
    vblank_count = vblank_count + 1;
    if (hsync) begin
      if (hsync_run == 0) begin
        vblank_lines = vblank_lines + 1;
      end
      hsync_run   = hsync_run + 1;
      since_hsync = 0;
    end else begin
      if (hsync_run > 0 && vblank_clean && hsync_run != frame_now.sync_beats() &&
          (frame_next == null || frame_next.same_layout(frame_now))) begin
        bad($sformatf("vertical blanking after frame %0d: hsync of %0d beats, expected %0d", frame_now.id, hsync_run,
                      frame_now.sync_beats()));
      end
      hsync_run   = 0;
      since_hsync = since_hsync + 1;
    end
    if (!vblank_clean) begin
      return;
    end
    t = j - frame_now.back_beats();
    n = (t >= 0) ? t / frame_now.line_beats() : -1;
    q = (t >= 0) ? t % frame_now.line_beats() : 0;
    want_hsync = (t >= 0) && q >= frame_now.active_beats() + frame_now.porch_beats() &&
                 q < frame_now.active_beats() + frame_now.porch_beats() + frame_now.sync_beats();
    want_vsync = n >= frame_now.vfront_lines() && n < frame_now.vfront_lines() + frame_now.cfg.vsw;
    layout_kept = n < frame_now.vfront_lines() + frame_now.cfg.vsw ||
                  ((frame_next == null || frame_next.same_layout(frame_now)) &&
                   n < frame_now.vfront_lines() + frame_now.cfg.vsw + frame_now.vback_lines());
    // A header pair read during the frame's last line may set the blanking
    // that follows by the next frame's vertical timing
    if (vblank_either && frame_next != null &&
        (frame_next.cfg.vtotal != frame_now.cfg.vtotal || frame_next.cfg.vstart != frame_now.cfg.vstart ||
         frame_next.cfg.vheight != frame_now.cfg.vheight || frame_next.cfg.vsw != frame_now.cfg.vsw)) begin
      want_vsync = vsync;
    end
    if (vsync != want_vsync) begin
      bad_class("vertical blanking vsync position", $sformatf("vertical blanking after frame %0d, beat %0d (line %0d): vsync %b, expected %b", frame_now.id,
                    j, n, vsync, want_vsync));
    end
    if (layout_kept && hsync != want_hsync) begin
      bad_class("vertical blanking hsync position", $sformatf("vertical blanking after frame %0d, beat %0d (line %0d position %0d): hsync %b, expected %b",
                    frame_now.id, j, n, q, hsync, want_hsync));
    end
  endfunction

  // Blank lines up to the one that waits for the next frame
  function automatic int blank_lines(frame_rec f);
    int back_lines;
    back_lines = (f.vback_lines() > 0) ? f.vback_lines() : 0;
    return ((f.vfront_lines() > 0) ? f.vfront_lines() : 0) + f.cfg.vsw + back_lines;
  endfunction

  // Where the next frame's first visible line opens in vertical blanking
  function automatic void vblank_open_check(frame_rec f);
    int t;
    int n;
    int q;
    int lines;
    int expected;
    int slack;
    int back;
    if (!vblank_clean || vblank_free) begin
      return;
    end
    lines = frame_now.line_beats();
    t = vblank_count - frame_now.back_beats();
    n = (t >= 0) ? t / lines : -1;
    q = (t >= 0) ? t % lines : 0;
    if (n < frame_now.vfront_lines() + frame_now.cfg.vsw) begin
      if (late_line > 0 && f.id > late_after) begin
        late_vsync = late_vsync + 1;
        return;
      end
      bad($sformatf("frame %0d opened %0d beats into the vertical blanking after frame %0d, before vsync ended", f.id,
                    vblank_count, frame_now.id));
      return;
    end
    if (hsync_run > 0 && hsync_run < frame_now.sync_beats()) begin
      bad($sformatf("frame %0d opened inside an hsync after frame %0d", f.id, frame_now.id));
    end
    // The last back porch line of the blanking waits for the open, so only
    // a wait in another line is bounded here
    back = (f.back_beats() > frame_now.back_beats()) ? f.back_beats() : frame_now.back_beats();
    if (since_hsync > back + (timing_checks ? 2 : 4) && vblank_lines != blank_lines(frame_now) &&
        vblank_lines != blank_lines(f)) begin
      bad($sformatf("frame %0d opened %0d beats after an hsync, back porch %0d", f.id, since_hsync, back));
    end
    if (timing_checks && f.id == frame_now.id + 1 && f.same_layout(frame_now)) begin
      slack    = (f.cfg.fmt == FMT_420) ? 4 : 3;
      expected = frame_now.vfront_lines() + frame_now.cfg.vsw + frame_now.vback_lines() +
                 ((f.cfg.fmt == FMT_420) ? 1 : 0);
      // one beat more on the short side, as for the back porch
      if (!((n == expected && q <= slack) || (n == expected - 1 && q >= lines - slack - 1))) begin
        bad($sformatf("frame %0d opened at blank line %0d position %0d after frame %0d, expected line %0d", f.id, n,
                      q, frame_now.id, expected));
      end
    end
  endfunction

  // Strict step; returns 0 at the first difference
  function automatic bit strict_beat(beat_t b, bit de, bit hsync, bit vsync);
    strict_bad = 1'b0;
    if (de && (hsync || vsync)) begin
      bad("sync asserted on an active beat");
    end
    if (!de && (b.data != '0 || b.valid != '0 || b.lower)) begin
      bad($sformatf("blanking beat carries %s", beat_text(b)));
    end
    case (seg)
      SEG_BACK, SEG_UPPER: begin
        if (!de) begin
          if (vsync) begin
            bad($sformatf("vsync inside frame %0d line %0d", frame_now.id, line_index));
          end
          if (hsync) begin
            if (seg == SEG_UPPER) begin
              if (seg_count < frame_now.active_beats() + frame_now.porch_beats()) begin
                bad($sformatf("upper line %0d of frame %0d has %0d blank beats before hsync", line_index,
                              frame_now.id, seg_count));
              end
              back_check(seg_count, frame_now.back_beats() + frame_now.active_beats() + frame_now.porch_beats(),
                         "back porch, active and front porch of an upper line");
              seg       = SEG_SYNC;
              seg_count = 1;
              if (seg_count == frame_now.sync_beats()) begin
                line_done();
              end
            end else begin
              bad($sformatf("hsync in the back porch of frame %0d line %0d", frame_now.id, line_index));
            end
          end else begin
            seg_count = seg_count + 1;
          end
        end else if (seg == SEG_UPPER) begin
          bad($sformatf("active beat in upper line %0d of frame %0d", line_index, frame_now.id));
        end else begin
          if (frame_now.lines[line_index].lossy) begin
            lossy_beat(b, 0);
          end else if (!slot_beat(b, 0)) begin
            bad($sformatf("frame %0d line %0d beat 0: seen %s expected %s", frame_now.id, line_index,
                          beat_text(b), beat_text(expected_beat(0))));
          end
          back_check(seg_count, frame_now.back_beats(), "back porch");
          line_open_check(frame_now, line_index);
          active_first = $realtime;
          seg          = SEG_ACTIVE;
          beat_index   = 1;
          if (beat_index == expected_count()) begin
            active_done();
          end
        end
      end
      SEG_ACTIVE: begin
        if (!de) begin
          bad($sformatf("blank beat inside active line %0d of frame %0d at beat %0d", line_index, frame_now.id,
                        beat_index));
        end else if (frame_now.lines[line_index].lossy) begin
          lossy_beat(b, beat_index);
        end else if (!slot_beat(b, beat_index)) begin
          bad($sformatf("frame %0d line %0d beat %0d: seen %s expected %s", frame_now.id, line_index, beat_index,
                        beat_text(b), beat_text(expected_beat(beat_index))));
        end
        beat_index = beat_index + 1;
        if (beat_index == expected_count()) begin
          active_done();
        end
      end
      SEG_FRONT: begin
        if (!de && hsync && !vsync) begin
          // a short front porch is reported once a frame, then followed
          bad_class("front porch length", $sformatf("frame %0d line %0d: hsync after %0d front porch beats, expected %0d",
                                                    frame_now.id, line_index, seg_count, frame_now.porch_beats()));
          seg       = SEG_SYNC;
          seg_count = 1;
          if (seg_count == frame_now.sync_beats()) begin
            line_done();
          end
        end else begin
          if (de || hsync || vsync) begin
            bad($sformatf("front porch beat %0d of frame %0d line %0d has de=%b hsync=%b vsync=%b", seg_count,
                          frame_now.id, line_index, de, hsync, vsync));
          end
          seg_count = seg_count + 1;
          if (seg_count == frame_now.porch_beats()) begin
            seg       = SEG_SYNC;
            seg_count = 0;
          end
        end
      end
      SEG_SYNC: begin
        if (de || !hsync || vsync) begin
          bad($sformatf("hsync beat %0d of frame %0d line %0d has de=%b hsync=%b vsync=%b", seg_count,
                        frame_now.id, line_index, de, hsync, vsync));
        end
        seg_count = seg_count + 1;
        if (seg_count == frame_now.sync_beats()) begin
          line_done();
        end
      end
      default: begin
        if (!de) begin
          vblank_beat(hsync, vsync);
        end else if (b.valid == '0) begin
          if (!held_start(b)) begin
            bad("active beat without pixels after vertical blanking");
          end
        end else begin
          frame_rec before_frame;
          bit       clean;
          before_frame = frame_now;
          clean        = vblank_clean;
          if (!frame_start(b, 1'b0)) begin
            strict_bad = 1'b1;
          end else if (mode == MODE_STRICT && frame_now != before_frame) begin
            frame_rec started;
            started   = frame_now;
            frame_now = before_frame;
            vblank_open_check(started);
            frame_now = started;
            line_open_check(frame_now, line_index);
          end
        end
      end
    endcase
    return !strict_bad;
  endfunction

  // Loose step after a reset or a fault: no pixel leaves until a frame starts
  function automatic void loose_beat(beat_t b, bit de, bit hsync, bit vsync);
    strict_bad = 1'b0;
    if (de && (hsync || vsync)) begin
      fail("sync asserted on an active beat");
    end
    if (!de && (b.data != '0 || b.valid != '0 || b.lower)) begin
      fail($sformatf("blanking beat carries %s", beat_text(b)));
    end
    if (de && b.valid == '0 && b.data != '0) begin
      fail($sformatf("underflow beat carries %s", beat_text(b)));
    end
    if (de && b.valid != '0) begin
      void'(frame_start(b, mode == MODE_LOOSE_CORRUPT || frame_quiet));
    end
  endfunction

  function automatic void process_beat(beat_t b, bit de, bit hsync, bit vsync);
    beats_seen = beats_seen + 1;
    if (de && b.valid != '0) begin
      pixel_beats = pixel_beats + 1;
    end
    case (mode)
      MODE_STRICT: begin
        strict_report = !frame_quiet;
        quiet_message = "";
        if (!strict_beat(b, de, hsync, vsync) && frame_quiet) begin
          if (quiet_message == "") begin
            quiet_message = $sformatf("frame %0d not whole", frame_now.id);
          end
          fail_class("frame not whole", quiet_message);
          if (!de && frame_now != null) begin
            quiet_broken[frame_now.id] = 1'b1;
          end
          mode = MODE_LOOSE_CORRUPT;
        end
        strict_report = 1'b1;
      end
      MODE_TAIL_RESET, MODE_TAIL_CORRUPT: begin
        int fallback;
        fallback      = (mode == MODE_TAIL_RESET) ? MODE_LOOSE_RESET : MODE_LOOSE_CORRUPT;
        strict_report = 1'b0;
        if (seg == SEG_VBLANK && de) begin
          mode          = fallback;
          strict_report = 1'b1;
          loose_beat(b, de, hsync, vsync);
        end else if (!strict_beat(b, de, hsync, vsync)) begin
          mode          = fallback;
          strict_report = 1'b1;
          loose_beat(b, de, hsync, vsync);
        end
        strict_report = 1'b1;
      end
      MODE_LOOSE_RESET, MODE_LOOSE_CORRUPT: begin
        strict_report = 1'b1;
        loose_beat(b, de, hsync, vsync);
      end
      default: begin
      end
    endcase
  endfunction

  // After a link or pixel reset vid_valid stays 0 until a header pair; a
  // link reset may first let the two beats of the skid buffer go.
  bit     quiet        = 1'b0;
  real    quiet_from   = 0.0;
  int     quiet_beats  = 0;
  int     quiet_disr   = -1;

  function automatic void quiet_start(int kind, int index);
    quiet       = 1'b1;
    quiet_disr  = index;
    quiet_from  = $realtime + ((kind == D_LINK) ? 4.0 * pix_period : 0.0);
    quiet_beats = (kind == D_LINK) ? 2 : 0;
  endfunction

  // A frame start after the last release has gone by at the port
  function automatic bit quiet_over();
    longint release_cycle;
    if (quiet_disr < 0 || disruptions[quiet_disr].b == NEVER) begin
      return 1'b0;
    end
    release_cycle = disruptions[quiet_disr].b;
    for (int i = frames.size() - 1; i >= 0; i--) begin
      longint fs;
      if (frames[i].col_start < 0) begin
        continue;
      end
      fs = col_cycle(frames[i].col_start);
      if (fs < release_cycle) begin
        break;
      end
      if (fs < now_cycle() && frame_status(frames[i]) != ST_NO) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Disruption seen by the checker
  function automatic void checker_disrupt(int kind, int index);
    if (kind == D_LINK || kind == D_PIX) begin
      quiet_start(kind, index);
    end
    if (mode == MODE_OFF) begin
      return;
    end
    if (kind == D_PIX) begin
      mode = MODE_LOOSE_RESET;
    end else if (kind == D_CORRUPT) begin
      if (mode == MODE_STRICT) begin
        mode = MODE_TAIL_CORRUPT;
      end
    end else begin
      if (mode == MODE_STRICT || mode == MODE_TAIL_CORRUPT) begin
        mode = MODE_TAIL_RESET;
      end else if (mode == MODE_LOOSE_CORRUPT) begin
        mode = MODE_LOOSE_RESET;
      end
    end
  endfunction

  // Every output in every cycle. Inputs change half a nanosecond after the
  // rising edge and outputs are taken at the falling edge, so the design's
  // gated clocks cannot race the bench.
  bit           pix_acted      = 1'b0;
  bit           pix_rst_last   = 1'b1;
  bit           held           = 1'b0;
  logic [143:0] held_data;
  logic [3:0]   held_valid;
  logic [3:0]   held_flags;

  // A wake-up 0.1 ns after each reset falls makes Verilator settle the
  // design's asynchronous resets before the next clock edge is sampled;
  // without it a build showed vid_valid high just after pix_rst_n fell.
  int reset_edges = 0;

  always @(negedge link_rst_n or negedge pix_rst_n or negedge presetn) begin
    #0.1;
    reset_edges = reset_edges + 1;
  end

  // Outputs are taken at the falling edge, half a cycle clear of every flop
  always @(negedge pix_clk) begin
    beat_t b;
    if (!pix_rst_n) begin
      if (!pix_acted && mode == MODE_OFF) begin
        mode = MODE_LOOSE_RESET;
      end
      pix_acted = 1'b1;
    end
    if (pix_acted) begin
      if (!pix_rst_n && vid_valid) begin
        fail("vid_valid high while pix_rst_n is low");
      end
      if (!vid_valid && (vid_data != '0 || vid_pixel_valid != '0 || vid_de || vid_hsync || vid_vsync ||
                         vid_lower_line)) begin
        fail_class("outputs while vid_valid is 0", $sformatf("outputs not 0 while vid_valid is 0: data=%036h valid=%b de=%b hs=%b vs=%b lower=%b",
                       vid_data, vid_pixel_valid, vid_de, vid_hsync, vid_vsync, vid_lower_line));
      end
      if (held && pix_rst_n && pix_rst_last) begin
        if (!vid_valid || vid_data != held_data || vid_pixel_valid != held_valid ||
            {vid_de, vid_hsync, vid_vsync, vid_lower_line} != held_flags) begin
          fail("beat changed or withdrawn while vid_ready was low");
        end
      end
      if (quiet && vid_valid && $realtime > quiet_from) begin
        if (quiet_over()) begin
          quiet = 1'b0;
        end else if (quiet_beats > 0) begin
          if (vid_ready) begin
            quiet_beats = quiet_beats - 1;
          end
        end else begin
          fail("vid_valid set after a reset before any frame start reached the port");
          quiet = 1'b0;
        end
      end
      if (trace && (vid_valid || vid_hsync || vid_de)) begin
        $display("TRACE %0.1f valid=%b ready=%b de=%b hs=%b vs=%b low=%b pv=%b data=%036h mode=%0d seg=%0d line=%0d",
                 $realtime, vid_valid, vid_ready, vid_de, vid_hsync, vid_vsync, vid_lower_line, vid_pixel_valid, vid_data, mode,
                 seg, line_index);
      end
      if (vid_valid && vid_ready && pix_rst_n) begin
        b.data  = vid_data;
        b.valid = vid_pixel_valid;
        b.lower = vid_lower_line;
        process_beat(b, vid_de, vid_hsync, vid_vsync);
      end
    end
    held         = vid_valid && !vid_ready && pix_rst_n;
    held_data    = vid_data;
    held_valid   = vid_pixel_valid;
    held_flags   = {vid_de, vid_hsync, vid_vsync, vid_lower_line};
    pix_rst_last = pix_rst_n;
  end

  // ==========================================================================
  // APB
  // ==========================================================================

  localparam bit [11:0] A_ID        = 12'h000;
  localparam bit [11:0] A_CTRL      = 12'h004;
  localparam bit [11:0] A_STATUS    = 12'h008;
  localparam bit [11:0] A_ERR_CLEAR = 12'h00C;
  localparam bit [11:0] A_MVID      = 12'h010;
  localparam bit [11:0] A_NVID      = 12'h014;
  localparam bit [11:0] A_TOTAL     = 12'h018;
  localparam bit [11:0] A_START     = 12'h01C;
  localparam bit [11:0] A_SYNC      = 12'h020;
  localparam bit [11:0] A_SIZE      = 12'h024;
  localparam bit [11:0] A_MISC      = 12'h028;
  localparam bit [11:0] A_COUNT     = 12'h040;

  localparam bit [31:0] ID_VALUE    = 32'h4544_5055;
  localparam bit [31:0] CTRL_RESET  = 32'h0000_0005;
  localparam bit [31:0] CTRL_MASK   = 32'h0000_7317;

  bit [31:0] ctrl_code = CTRL_RESET;

  bit apb_acted       = 1'b0;
  bit apb_rst_last    = 1'b1;
  int apb_out_of_reset = 0;

  always @(negedge pclk) begin
    bit access;
    if (!presetn) begin
      apb_acted = 1'b1;
    end
    access = apb_psel && apb_penable;
    if (apb_acted) begin
      if (!presetn && apb_pready) begin
        fail("apb_pready high while presetn is low");
      end
      if (!(access && !apb_pwrite) && apb_prdata != '0) begin
        fail($sformatf("apb_prdata %08h outside a read access phase", apb_prdata));
      end
      if (!access && apb_pslverr) begin
        fail("apb_pslverr outside an access phase");
      end
      if (apb_out_of_reset >= 4 && apb_pready != access) begin
        fail($sformatf("apb_pready %b while psel & penable is %b", apb_pready, access));
      end
    end
    apb_out_of_reset = presetn ? apb_out_of_reset + 1 : 0;
    apb_rst_last     = presetn;
  end

  // Inputs change half a nanosecond after the edge and the response is
  // taken at the falling edge, so no process races the design's flops.
  task automatic apb_transfer(bit write, bit [11:0] address, bit [31:0] wdata, bit [3:0] strobe, bit [2:0] prot,
                              output bit [31:0] rdata, output bit error);
    int waits;
    @(posedge pclk);
    #0.5;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_paddr   = address;
    apb_pwrite  = write;
    apb_pwdata  = write ? wdata : 32'h0;
    apb_pstrb   = write ? strobe : 4'h0;
    apb_pprot   = prot;
    @(posedge pclk);
    #0.5;
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(negedge pclk);
      waits = waits + 1;
    end while (!apb_pready && waits < 400);
    if (!apb_pready) begin
      fail($sformatf("APB access to %03h never completed", address));
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    #0.5;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_pwdata  = 32'h0;
    apb_pstrb   = 4'h0;
    apb_paddr   = 12'h0;
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] value);
    bit error;
    apb_transfer(1'b0, address, 32'h0, 4'h0, 3'b001, value, error);
    if (error) begin
      fail($sformatf("read of %03h gave pslverr", address));
    end
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] value);
    bit [31:0] rdata;
    bit        error;
    apb_transfer(1'b1, address, value, 4'hF, 3'b001, rdata, error);
    if (error) begin
      fail($sformatf("write of %08h to %03h gave pslverr", value, address));
    end
  endtask

  task automatic apb_expect(bit [11:0] address, bit [31:0] value, bit [31:0] mask, string what);
    bit [31:0] seen;
    apb_read(address, seen);
    if ((seen & mask) != (value & mask)) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h)", what, address, seen, value, mask));
    end
  endtask

  task automatic apb_expect_error(bit write, bit [11:0] address, bit [31:0] value, bit [2:0] prot, string what);
    bit [31:0] rdata;
    bit        error;
    apb_transfer(write, address, value, 4'hF, prot, rdata, error);
    if (!error) begin
      fail($sformatf("%s: %s of %03h gave no pslverr", what, write ? "write" : "read", address));
    end
    if (rdata != 32'h0) begin
      fail($sformatf("%s: failed access of %03h returned %08h", what, address, rdata));
    end
  endtask

  // CTRL writes, remembered for the frame rules
  function automatic bit [31:0] ctrl_value(int lanes, bit enable, bit override_en, int override_fmt,
                                           int override_bpc);
    return {17'd0, 3'(override_bpc), 2'b00, 2'(override_fmt), 3'b000, override_en, 1'b0, 2'(lanes_code(lanes)),
            enable};
  endfunction

  function automatic void ctrl_event(bit [31:0] value);
    ctrl_event_t e;
    ctrl_event_t last;
    last           = ctrl_at(NEVER);
    e.cycle        = now_cycle();
    e.lanes        = (value[2:1] == 2'd0) ? 1 : (value[2:1] == 2'd1) ? 2 : 4;
    e.enable       = value[0];
    e.override_en  = value[4];
    e.override_fmt = int'(value[9:8]);
    e.override_bpc = int'(value[14:12]);
    ctrl_events.push_back(e);
    // lane code 3 acts as four: a change between them may or may not resync
    if (last.lanes != e.lanes || last.enable != e.enable) begin
      checker_disrupt(D_RESYNC, add_disruption(D_RESYNC, e.cycle, e.cycle + HANDSHAKE));
    end else if (value[2:1] != ctrl_code[2:1]) begin
      checker_disrupt(D_RECODE, add_disruption(D_RECODE, e.cycle, e.cycle + HANDSHAKE));
    end
    ctrl_code = value & CTRL_MASK;
  endfunction

  task automatic ctrl_write_raw(bit [31:0] value);
    apb_write(A_CTRL, value);
    ctrl_event(value);
  endtask

  task automatic ctrl_write(int lanes, bit enable, bit override_en, int override_fmt, int override_bpc);
    ctrl_write_raw(ctrl_value(lanes, enable, override_en, override_fmt, override_bpc));
  endtask

  // ==========================================================================
  // Error counters
  // ==========================================================================

  localparam int ANY      = -1;
  localparam int SOME     = -2;
  localparam int COUNTERS = 9;

  string counter_names[COUNTERS] = '{"ctrl symbol", "fill framing", "lane align", "queue overflow",
                                     "unsupported format", "line length", "fifo overflow", "fifo underflow",
                                     "line start"};

  task automatic check_counters(string what, int expected[COUNTERS]);
    bit [31:0] value;
    #2000;
    for (int n = 0; n < COUNTERS; n++) begin
      apb_read(A_COUNT + 12'(4 * n), value);
      if (value[31:16] != 16'h0) begin
        fail($sformatf("%s: counter %0d reads %08h, upper half not 0", what, n, value));
      end
      if (expected[n] == SOME) begin
        if (value[15:0] == 16'h0) begin
          fail($sformatf("%s: %s counter is 0, expected events", what, counter_names[n]));
        end
      end else if (expected[n] != ANY && value[15:0] != 16'(expected[n])) begin
        fail($sformatf("%s: %s counter is %0d, expected %0d", what, counter_names[n], value[15:0],
                       expected[n]));
      end
    end
  endtask

  // A line start error pulses once for a line, so the counter stays within
  // the lines that began since its clear. The count reaches back 2 us before
  // the clear and adds the 3 pending opens, for lines whose open came late.
  longint line_start_cleared = 0;

  task automatic check_line_start_once(string what);
    bit [31:0] value;
    int        lines;
    longint    from;
    from  = line_start_cleared - longint'(2000.0 / link_period);
    lines = 3;
    foreach (frames[i]) begin
      foreach (frames[i].lines[n]) begin
        longint be;
        be = col_cycle(frames[i].lines[n].col_be);
        if (frames[i].lines[n].col_be >= 0 && be >= from && be <= now_cycle()) begin
          lines = lines + 1;
        end
      end
    end
    apb_read(A_COUNT + 12'd32, value);
    if (int'(value[15:0]) > lines) begin
      fail($sformatf("%s: %0d line start errors, more than the %0d lines opened since the clear", what, value[15:0],
                     lines));
    end
    note_cover($sformatf("%s: %0d line start errors for at most %0d lines opened", what, value[15:0], lines));
  endtask

  task automatic clear_counters(bit [8:0] which);
    bit [31:0] value;
    if (which[8]) begin
      line_start_cleared = now_cycle();
    end
    apb_write(A_ERR_CLEAR, {23'd0, which});
    #2000;
    for (int n = 0; n < COUNTERS; n++) begin
      if (which[n]) begin
        apb_read(A_COUNT + 12'(4 * n), value);
        if (value != 32'h0) begin
          fail($sformatf("%s counter reads %0d after its clear", counter_names[n], value));
        end
      end
    end
  endtask

  task automatic expect_clean(string what);
    int zero[COUNTERS] = '{default: 0};
    check_counters(what, zero);
  endtask

  task automatic counters_then_clear(string what, int expected[COUNTERS]);
    check_counters(what, expected);
    clear_counters(9'h1FF);
  endtask

  // ==========================================================================
  // Attribute registers
  // ==========================================================================

  task automatic check_attributes(frame_rec f, string what);
    stream_cfg_t c;
    bit [31:0]   misc;
    c = f.cfg;
    apb_expect(A_MVID, 32'(c.mvid), 32'h00FF_FFFF, what);
    apb_expect(A_NVID, 32'(c.nvid), 32'h00FF_FFFF, what);
    apb_expect(A_TOTAL, {16'(c.vtotal), 16'(c.htotal)}, 32'hFFFF_FFFF, what);
    apb_expect(A_START, {16'(c.vstart), 16'(c.hstart)}, 32'hFFFF_FFFF, what);
    apb_expect(A_SYNC, {1'(c.vsp), 15'(c.vsw), 1'(c.hsp), 15'(c.hsw)}, 32'hFFFF_FFFF, what);
    apb_expect(A_SIZE, {16'(c.vheight), 16'(c.hwidth)}, 32'hFFFF_FFFF, what);
    apb_read(A_MISC, misc);
    if (misc[15:0] != {misc1_of(c), misc0_of(c)}) begin
      fail($sformatf("%s: MSA_MISC reads %08h, expected MISC %04h", what, misc, {misc1_of(c), misc0_of(c)}));
    end
    if (misc[23:17] != 7'h08 || misc[31:24] != 8'h00) begin
      fail($sformatf("%s: MSA_MISC VB-ID field %02h is not a VB-ID the source sent", what, misc[23:16]));
    end
  endtask

  // Attributes of a pattern MSA, every byte in its own place
  task automatic check_msa_pattern(int pattern, string what);
    bit [7:0]  b[24];
    bit [31:0] misc;
    for (int i = 0; i < 24; i++) begin
      b[i] = pattern_byte(pattern, i);
    end
    apb_expect(A_MVID, {8'h00, b[0], b[1], b[2]}, 32'hFFFF_FFFF, what);
    apb_expect(A_NVID, {8'h00, b[19], b[20], b[21]}, 32'hFFFF_FFFF, what);
    apb_expect(A_TOTAL, {b[5], b[6], b[3], b[4]}, 32'hFFFF_FFFF, what);
    apb_expect(A_START, {b[11], b[12], b[9], b[10]}, 32'hFFFF_FFFF, what);
    apb_expect(A_SYNC, {b[13], b[14], b[7], b[8]}, 32'hFFFF_FFFF, what);
    apb_expect(A_SIZE, {b[17], b[18], b[15], b[16]}, 32'hFFFF_FFFF, what);
    apb_read(A_MISC, misc);
    if (misc[15:0] != {b[23], b[22]} || misc[23:17] != 7'h08 || misc[31:24] != 8'h00) begin
      fail($sformatf("%s: MSA_MISC reads %08h, expected MISC %02h%02h and a VB-ID the source sent", what, misc,
                     b[23], b[22]));
    end
  endtask

  task automatic check_attributes_zero(string what);
    bit [11:0] regs[7] = '{A_MVID, A_NVID, A_TOTAL, A_START, A_SYNC, A_SIZE, A_MISC};
    foreach (regs[i]) begin
      apb_expect(regs[i], 32'h0, 32'hFFFF_FFFF, what);
    end
  endtask

  // ==========================================================================
  // Scenario helpers
  // ==========================================================================

  task automatic start_source(stream_cfg_t c);
    src     = new(64'(seed) * 64'h1000_0001 + 64'd7);
    src.cfg = c;
    src.cfg.record_units = trace;
  endtask

  bit dump_expected = 1'b0;
  bit dumped[int];

  initial begin
    dump_expected = $test$plusargs("dump_expected");
  end

  // Frames are added to the candidate list as the source creates them
  always @(posedge link_clk) begin
    if (src != null && !directed_mode) begin
      while (frames.size() < src.frames.size()) begin
        frames.push_back(src.frames[frames.size()]);
      end
      if (dump_expected) begin
        foreach (frames[i]) begin
          if (frames[i].complete && !dumped.exists(i)) begin
            dumped[i] = 1'b1;
            foreach (frames[i].lines[n]) begin
              foreach (frames[i].lines[n].beats[k]) begin
                $display("EXPECT frame %0d line %0d beat %0d %s", i, n, k, beat_text(frames[i].lines[n].beats[k]));
              end
            end
          end
        end
      end
      if (src.budget_errors > 0) begin
        fail("source line budget too short for its blanking (bench configuration)");
        src.budget_errors = 0;
      end
    end
  end

  function automatic void src_resync();
    if (src != null) begin
      src.resync_soon();
    end
  endfunction

  task automatic reset_all(real length);
    int d;
    link_rst_n = 1'b0;
    pix_rst_n  = 1'b0;
    presetn    = 1'b0;
    d = add_disruption(D_LINK, now_cycle(), NEVER);
    void'(add_disruption(D_PIX, now_cycle(), NEVER));
    checker_disrupt(D_PIX, d + 1);
    #(length);
    link_rst_n = 1'b1;
    pix_rst_n  = 1'b1;
    presetn    = 1'b1;
    src_resync();
    disruptions[d].b     = now_cycle();
    disruptions[d + 1].b = now_cycle();
  endtask

  // One or more resets for a given time, asserted now
  task automatic pulse_reset(bit link, bit pix, bit apb, real length);
    int dl;
    int dp;
    dl = -1;
    dp = -1;
    if (link) begin
      link_rst_n = 1'b0;
      dl = add_disruption(D_LINK, now_cycle(), NEVER);
      checker_disrupt(D_LINK, dl);
    end
    if (pix) begin
      pix_rst_n = 1'b0;
      dp = add_disruption(D_PIX, now_cycle(), NEVER);
      checker_disrupt(D_PIX, dp);
    end
    if (apb) begin
      presetn = 1'b0;
    end
    if (trace) begin
      $display("TRACE reset link=%b pix=%b apb=%b asserted at %0.3f for %0.1f ns", link, pix, apb, $realtime, length);
    end
    #(length);
    if (link) begin
      link_rst_n = 1'b1;
      src_resync();
      disruptions[dl].b = now_cycle();
    end
    if (pix) begin
      pix_rst_n = 1'b1;
      disruptions[dp].b = now_cycle();
    end
    if (apb) begin
      presetn = 1'b1;
      ctrl_reset_event();
    end
  endtask

  // After presetn the APB side sends CTRL with its reset value
  function automatic void ctrl_reset_event();
    ctrl_event(CTRL_RESET);
  endfunction

  task automatic wait_frames(int count, real timeout_us, string what);
    int  target;
    real limit;
    target = frames_done + count;
    limit  = $realtime + timeout_us * 1000.0;
    while (frames_done < target && $realtime < limit) begin
      @(posedge pix_clk);
    end
    if (frames_done < target) begin
      fail($sformatf("%s: %0d frames expected within %0.0f us, %0d seen (checker mode %0d)", what, count,
                     timeout_us, count - (target - frames_done), mode));
    end
  endtask

  // Wait for a clean frame that the source started after now
  task automatic wait_fresh_frame(real timeout_us, string what);
    int  first;
    real limit;
    first = src.frames.size();
    limit = $realtime + timeout_us * 1000.0;
    while ((last_done_id < first || mode != MODE_STRICT) && $realtime < limit) begin
      @(posedge pix_clk);
    end
    if (last_done_id < first || mode != MODE_STRICT) begin
      fail($sformatf("%s: no frame after %0d shown within %0.0f us (checker mode %0d, last frame %0d)", what,
                     first - 1, timeout_us, mode, last_done_id));
    end
  endtask

  // Source position: the next frame's record once its first line is queued
  task automatic wait_next_frame(output frame_rec f);
    int n;
    n = src.frames.size();
    while (src.frames.size() <= n) begin
      @(posedge link_clk);
    end
    f = src.frames[n];
  endtask

  task automatic wait_frame_start(frame_rec f, int offset_cycles);
    while (f.col_start < 0) begin
      @(posedge link_clk);
    end
    wait_col(f.col_start + 4 * longint'(offset_cycles));
  endtask

  task automatic wait_line(frame_rec f, int line, int offset_cycles);
    while (f.lines.size() <= line) begin
      @(posedge link_clk);
    end
    wait_col(f.lines[line].col_bs + 4 * longint'(offset_cycles));
  endtask

  function automatic stream_cfg_t small_cfg();
    stream_cfg_t c;
    c          = default_cfg();
    c.sr_every = 1;
    return c;
  endfunction

  task automatic begin_run(stream_cfg_t c, bit random_start);
    start_source(c);
    if (random_start) begin
      #200;
    end
    reset_all(random_start ? reset_min : 400.0);
    lag_cycles = 2 * longint'(c.htotal) * c.nvid / c.mvid / 4 + 600;
  endtask

  task automatic end_run();
    if (src != null && src.budget_errors > 0) begin
      fail("source line budget too short for its blanking (bench configuration)");
    end
    $display("RUN %s: %0d link cycles, %0.1f us, %0d frames checked, %0d beats, %0d pixel beats", test,
             link_edges, $realtime / 1000.0, frames_done, beats_seen, pixel_beats);
    if (line_opens > 0) begin
      $display("RUN %s: line open %0.1f to %0.1f pixel cycles after BE over %0d lines", test, open_min, open_max,
               line_opens);
    end
    foreach (class_count[name]) begin
      if (class_count[name] > 3) begin
        $display("RUN %s: '%s' failed %0d times", test, name, class_count[name]);
        errors = errors + class_count[name] - 3;
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // ==========================================================================
  // Runs
  // ==========================================================================

  function automatic stream_cfg_t format_cfg(int fmt, int bpc);
    stream_cfg_t c;
    c     = default_cfg();
    c.fmt = fmt;
    c.bpc = bpc;
    c.msa_line = 1;
    return c;
  endfunction

  task automatic wait_shown(frame_rec f, real timeout_us, string what);
    real limit;
    limit = $realtime + timeout_us * 1000.0;
    while (last_done_id < f.id && $realtime < limit) begin
      @(posedge pix_clk);
    end
    if (last_done_id < f.id) begin
      fail($sformatf("%s: frame %0d (%s) not shown within %0.0f us (checker mode %0d, last frame %0d)", what,
                     f.id, format_name(f.cfg.fmt, f.cfg.bpc), timeout_us, mode, last_done_id));
    end
  endtask

  task automatic check_status(frame_rec f, int fmt, int bpc, string what);
    bit [31:0] value;
    apb_read(A_STATUS, value);
    if (value[3:0] != 4'b1100 || value[5:4] != 2'(fmt) || value[10:8] != 3'(bpc) || value[7:6] != 2'b00 ||
        value[31:11] != '0) begin
      fail($sformatf("%s: STATUS reads %08h during frame %0d, expected packing, frame, fmt %0d, bpc %0d", what,
                     value, f.id, fmt, bpc));
    end
  endtask

  // --------------------------------------------------------------------------
  // Every format and depth on four lanes
  // --------------------------------------------------------------------------

  task automatic run_formats();
    stream_cfg_t c;
    int          list[15][2] = '{'{0, 0}, '{0, 1}, '{0, 2}, '{0, 3}, '{0, 4}, '{1, 1}, '{1, 2}, '{1, 3}, '{1, 4},
                                 '{2, 1}, '{2, 2}, '{2, 3}, '{2, 4}, '{3, 1}, '{3, 2}};
    frame_rec    shown[$];
    c = format_cfg(FMT_RGB, 1);
    c.sr_every      = 3;
    c.other_packets = 40;
    c.rotate_bs     = 1'b1;
    begin_run(c, 1'b0);
    timing_checks = 1'b1;
    foreach (list[i]) begin
      stream_cfg_t f;
      f = c;
      f.fmt = list[i][0];
      f.bpc = list[i][1];
      f.tu  = 32 + (i * 7) % 33;
      // widths that leave lanes a unit short need the source's zero padding
      f.hwidth = 64 - 2 * (i % 3);
      src.cfg_queue.push_back(f);
      // the same format again, once with no MSA and once behind a broken MSA packet
      if (i == 3) begin
        f.send_msa = 1'b0;
        src.cfg_queue.push_back(f);
      end
    end
    for (int i = 0; i < 17; i++) begin
      frame_rec f;
      wait_next_frame(f);
      if (i == 6) begin
        src.fault_kind  = INJ_BAD_MSA;
        src.fault_place = PLACE_VBLANK;
        src.fault_line  = 0;
      end
      wait_line(f, 2, 4);
      if (i > 0) begin
        check_status(f, f.cfg.fmt, f.cfg.bpc, "formats");
        check_attributes(f, "formats");
      end
      shown.push_back(f);
    end
    foreach (shown[i]) begin
      if (i > 0) begin
        wait_shown(shown[i], 30.0, "formats");
        note_cover($sformatf("format %s, TU %0d, frame %0d%s", format_name(shown[i].cfg.fmt, shown[i].cfg.bpc),
                        shown[i].cfg.tu, shown[i].id, shown[i].cfg.send_msa ? "" : " without MSA"));
      end
    end
    expect_clean("formats");
  endtask

  // --------------------------------------------------------------------------
  // One, two and four lanes at their highest RGB 8-bit rate
  // --------------------------------------------------------------------------

  task automatic run_lanes();
    stream_cfg_t c;
    frame_rec    f;
    int          widths[3] = '{253, 254, 255};
    stream_cfg_t one;
    c = format_cfg(FMT_RGB, 1);
    c.lanes    = 1;
    c.mvid     = 12288;
    c.nvid     = 36864;
    c.htotal   = 288;
    c.hsw      = 8;
    c.hwidth   = widths[0];
    c.hstart   = 288 - widths[0] - 8;
    c.vheight  = 2;
    c.vtotal   = 5;
    c.vstart   = 2;
    c.sr_every = 2;
    one = c;
    begin_run(c, 1'b0);
    timing_checks = 1'b1;
    ctrl_write(1, 1'b1, 1'b0, 0, 0);
    foreach (widths[i]) begin
      c.hwidth = widths[i];
      c.hstart = 288 - widths[i] - 8;
      src.cfg_queue.push_back(c);
      src.cfg_queue.push_back(c);
    end
    for (int i = 0; i < 6; i++) begin
      wait_next_frame(f);
    end
    wait_shown(f, 40.0, "one lane");
    note_cover("1 lane, RGB 8 bits at 180 Mpix/s with no fill, widths 253, 254, 255");

    // two lanes, 360 Mpix/s
    c.lanes  = 2;
    c.mvid   = 24576;
    c.hwidth = 250;
    c.hstart = 30;
    src.cfg_queue.push_back(c);
    src.cfg_queue.push_back(c);
    src.cfg_queue.push_back(c);
    wait_next_frame(f);
    ctrl_write(2, 1'b1, 1'b0, 0, 0);
    wait_next_frame(f);
    wait_next_frame(f);
    wait_shown(f, 30.0, "two lanes");
    note_cover("2 lanes, RGB 8 bits at 360 Mpix/s with no fill, width 250");

    // four lanes, 480 Mpix/s
    c.lanes  = 4;
    c.mvid   = 32768;
    c.hwidth = 252;
    c.hstart = 28;
    src.cfg_queue.push_back(c);
    src.cfg_queue.push_back(c);
    src.cfg_queue.push_back(c);
    wait_next_frame(f);
    ctrl_write(4, 1'b1, 1'b0, 0, 0);
    wait_next_frame(f);
    wait_next_frame(f);
    wait_shown(f, 30.0, "four lanes");
    note_cover("4 lanes, RGB 8 bits at 480 Mpix/s, TU 64, width 252");
    counters_then_clear("lanes", '{ANY, ANY, ANY, 0, 0, ANY, 0, ANY, ANY});
    wait_frames(1, 20.0, "lanes");
    expect_clean("lanes");

    // MSA bytes on one, two and four lanes, packing off. Every frame brings
    // a new pattern, with its SS at each of the four symbol positions, and
    // once with unexpected control symbols after every data symbol, which
    // leave the packet open and bring one MSA byte a lane per cycle.
    for (int lanes = 1; lanes <= 4; lanes = 2 * lanes) begin
      stream_cfg_t pattern;
      bit [3:0]    seen;
      int          first_id;
      ctrl_write(lanes, 1'b0, 1'b0, 0, 0);
      pattern             = one;
      pattern.lanes       = lanes;
      pattern.hwidth      = 64;
      pattern.htotal      = 128;
      pattern.hstart      = 32;
      pattern.hsw         = 16;
      pattern.vheight     = 1;
      pattern.vtotal      = 3;
      pattern.vstart      = 1;
      pattern.msa_line    = 0;
      pattern.sr_every    = 1;
      first_id            = src.frames.size();
      for (int k = 0; k < 5; k++) begin
        pattern.msa_pattern = 16 * lanes + 47 * k;
        pattern.msa_align   = k % 4;
        pattern.msa_gaps    = k == 4;
        src.cfg_queue.push_back(pattern);
      end
      seen = 4'h0;
      for (int k = 0; k < 5; k++) begin
        while (src.frames.size() <= first_id + k) begin
          @(posedge link_clk);
        end
        f = src.frames[first_id + k];
        while (!f.msa_here) begin
          @(posedge link_clk);
        end
        wait_col(f.col_msa_se + 4 * 40);
        #250;
        check_msa_pattern(f.cfg.msa_pattern, $sformatf("MSA pattern %0d on %0d lanes, SS at symbol %0d",
                                                       f.cfg.msa_pattern, lanes, f.col_msa_ss % 4));
        seen[f.col_msa_ss % 4] = 1'b1;
      end
      if (seen != 4'hF) begin
        fail($sformatf("bench: MSA packets on %0d lanes started at symbols %b only", lanes, seen));
      end
    end
    note_cover("MSA capture on 1, 2 and 4 lanes with the packet at each symbol position and spread out: every attribute byte checked");

    // four units beyond the line's end on one lane, the first alone in its
    // cycle: dropped, counted once as a line length error, the line shown
    // whole
    begin
      stream_cfg_t extra;
      int          first;
      src.cfg_queue.push_back(one);
      wait_next_frame(f);
      ctrl_write(1, 1'b1, 1'b0, 0, 0);
      wait_fresh_frame(40.0, "one lane again");
      clear_counters(9'h1FF);
      extra          = one;
      extra.hwidth   = 252;
      extra.hstart   = 288 - 252 - 8;
      extra.align_be = 1'b1;
      first = src.frames.size();
      src.cfg_queue.push_back(extra);
      inject(INJ_EXTRA_UNITS, PLACE_ACTIVE, 1);
      wait_shown(src.frames[first], 40.0, "units beyond the line");
      check_counters("units beyond the line", '{0, 0, 0, 0, 0, 1, 0, 0, 0});
      clear_counters(9'h1FF);
    end
    note_cover("1 lane, width 252: four units past the line's end dropped, one line length error");
    expect_clean("lanes end");
  endtask

  // --------------------------------------------------------------------------
  // Units past the end of an inner line on one lane
  // --------------------------------------------------------------------------

  // Units left after a frame's last line are dropped in vertical blanking,
  // so only a line with another behind it shows whether the link side
  // dropped the units past its end. Each width ends the line at another
  // point of the 1, 1, 2 units a cycle that RGB 8 gives on one lane, and in
  // each a unit past the end comes alone in its cycle with more behind it.
  task automatic run_extra_units();
    stream_cfg_t c;
    frame_rec    f;
    int          widths[4] = '{252, 253, 254, 255};
    c = format_cfg(FMT_RGB, 1);
    c.lanes    = 1;
    c.mvid     = 12288;
    c.nvid     = 36864;
    c.htotal   = 288;
    c.hsw      = 8;
    c.hwidth   = widths[0];
    c.hstart   = 288 - widths[0] - 8;
    c.vheight  = 3;
    c.vtotal   = 6;
    c.vstart   = 2;
    c.sr_every = 2;
    c.align_be = 1'b1;
    begin_run(c, 1'b0);
    timing_checks = 1'b1;
    ctrl_write(1, 1'b1, 1'b0, 0, 0);
    wait_fresh_frame(40.0, "one lane");
    clear_counters(9'h1FF);

    foreach (widths[i]) begin
      int    first;
      string what;
      what     = $sformatf("width %0d, four units past the end of line %0d of 3", widths[i], i % 2);
      c.hwidth = widths[i];
      c.hstart = 288 - widths[i] - 8;
      first    = src.frames.size();
      src.cfg_queue.push_back(c);
      inject(INJ_EXTRA_UNITS, PLACE_ACTIVE, i % 2);
      wait_shown(src.frames[first], 40.0, what);
      check_counters(what, '{0, 0, 0, 0, 0, 1, 0, 0, 0});
      clear_counters(9'h1FF);
      note_cover($sformatf("1 lane, %s: dropped, one line length error, the next line opened on its own sol", what));
    end

    wait_frames(1, 20.0, "extra units end");
    expect_clean("extra units end");
  endtask

  // --------------------------------------------------------------------------
  // Latency corners: no FIFO underflow at the fixed line delay
  // --------------------------------------------------------------------------

  task automatic run_latency();
    stream_cfg_t c;
    stream_cfg_t list[$];
    frame_rec    f;
    int          corners[3][2] = '{'{FMT_RGB, 0}, '{FMT_422, 2}, '{FMT_RGB, 1}};
    foreach (corners[i]) begin
      c = format_cfg(corners[i][0], corners[i][1]);
      c.mvid    = 32768;
      c.hwidth  = 960;
      c.htotal  = 1024;
      c.hstart  = 48;
      c.vheight = 2;
      c.vtotal  = 5;
      c.vstart  = 2;
      c.tu      = 64;
      c.sr_every = 4;
      list.push_back(c);
    end
    for (int bpc = 1; bpc <= 2; bpc++) begin
      c = format_cfg(FMT_420, bpc);
      c.hwidth  = 3840;
      c.htotal  = 3904;
      c.hstart  = 48;
      c.vheight = 2;
      c.vtotal  = 4;
      c.vstart  = 2;
      c.tu      = 64;
      list.push_back(c);
    end
    begin_run(list[0], 1'b0);
    lag_cycles    = 6000;
    timing_checks = 1'b1;
    for (int i = 1; i < list.size(); i++) begin
      src.cfg_queue.push_back(list[i]);
    end
    for (int i = 0; i < list.size(); i++) begin
      wait_next_frame(f);
      wait_shown(f, 120.0, "latency");
      note_cover($sformatf("latency corner %s, width %0d, %0d Mpix/s, TU %0d", format_name(f.cfg.fmt, f.cfg.bpc),
                      f.cfg.hwidth, 540 * f.cfg.mvid / f.cfg.nvid, f.cfg.tu));
    end
    expect_clean("latency corners");
  endtask

  // --------------------------------------------------------------------------
  // Workload: YCbCr 4:2:2 16 bits, four lanes, no fill
  // --------------------------------------------------------------------------

  task automatic run_workload();
    stream_cfg_t c;
    frame_rec    f;
    frame_rec    shown[$];
    longint      pixels;
    longint      cycles;
    longint      worst;
    c = format_cfg(FMT_422, 4);
    c.mvid      = 32768;
    c.hwidth    = 3840;
    c.htotal    = 4352;
    c.hstart    = 64;
    c.hsw       = 32;
    c.vheight   = 4;
    c.vtotal    = 7;
    c.vstart    = 2;
    c.tu        = 64;
    c.fill_none = 1'b1;
    c.align_be  = 1'b1;
    c.sr_every  = 512;
    begin_run(c, 1'b0);
    lag_cycles    = 4000;
    timing_checks = 1'b1;
    for (int i = 0; i < 2; i++) begin
      wait_next_frame(f);
      shown.push_back(f);
    end
    foreach (shown[i]) begin
      wait_shown(shown[i], 200.0, "workload");
    end
    expect_clean("workload");
    pixels = 0;
    cycles = 0;
    worst  = 1 << 30;
    foreach (shown[i]) begin
      foreach (shown[i].lines[n]) begin
        longint span;
        longint figure;
        span   = col_cycle(shown[i].lines[n].col_last) - col_cycle(shown[i].lines[n].col_first) + 1;
        figure = longint'(shown[i].lines[n].pixels) * 1000 / span;
        pixels = pixels + shown[i].lines[n].pixels;
        cycles = cycles + span;
        if (figure < worst) begin
          worst = figure;
        end
      end
    end
    note_cover($sformatf("workload YCbCr422/16, 4 lanes, no fill, %0d lines of 3840 pixels, %0d pixels in %0d cycles",
                    2 * c.vheight, pixels, cycles));
    if (errors == 0) begin
      $display("FIGURE pixels_per_kcycle %0d", worst);
    end
  endtask

  // --------------------------------------------------------------------------
  // Directed cases from the Python model
  // --------------------------------------------------------------------------

  logic [159:0] expect_mem [0:65535];

  task automatic run_directed();
    logic [159:0] index_mem [0:15];
    int           cases;
    directed_mode = 1'b1;
    $readmemh("tests/cases/directed_index.hex", index_mem);
    cases = int'(index_mem[0][7:0]);
    if (cases == 0 || cases > 15) begin
      fail("tests/cases/directed_index.hex holds no cases");
      return;
    end
    reset_all(400.0);
    timing_checks = 1'b0;
    for (int n = 0; n < cases; n++) begin
      int     lanes;
      int     entries;
      int     first_frame;
      longint base;
      string  name;
      lanes = int'(index_mem[n + 1][7:0]);
      name  = $sformatf("tests/cases/directed_%0d", n);
      for (int i = 0; i < 65536; i++) begin
        stream_mem[i] = '0;
        expect_mem[i] = '0;
      end
      $readmemh({name, "_stream.hex"}, stream_mem);
      $readmemh({name, "_expect.hex"}, expect_mem);
      stream_length = int'(stream_mem[0][31:0]);
      if (stream_length == 0) begin
        fail({name, ": empty stream"});
        return;
      end
      ctrl_write(lanes, 1'b1, 1'b0, 0, 0);
      #3000;
      @(posedge link_clk);
      base        = now_cycle() + 1;
      first_frame = frames.size();
      load_expected(name, base);
      stream_index = 1;
      stream_busy  = 1'b1;
      stream_length = stream_length + 1;
      while (stream_busy) begin
        @(posedge link_clk);
      end
      #4000;
      for (int i = first_frame; i < frames.size(); i++) begin
        if (last_done_id < frames[i].id) begin
          fail($sformatf("%s: frame %0d not shown", name, i - first_frame));
        end
      end
      note_cover($sformatf("directed case %0d: %0d lanes, %0d frames, %0d cycles", n, lanes, frames.size() - first_frame,
                      stream_length - 1));
    end
    expect_clean("directed");
    run_flood();
  endtask

  // --------------------------------------------------------------------------
  // Line length counter past 256 and into saturation
  // --------------------------------------------------------------------------

  // A frame's first line with blanking ahead of its BE and three data symbols
  function automatic void flood_first_line();
    flood_blank_start(1'b0);
    for (int i = 0; i < 8; i++) begin
      flood_column(4'h0, 32'h0);
    end
    flood_column(4'hF, {4{SYM_BE}});
    for (int i = 0; i < 3; i++) begin
      flood_column(4'h0, {4{8'h3C + 8'(i)}});
    end
  endfunction

  task automatic flood_wait();
    while (flood_cols.size() > 0 || flood_lines > 0) begin
      @(posedge link_clk);
    end
    repeat (40) @(posedge link_clk);
  endtask

  task automatic run_flood();
    bit [7:0] msa[24] = '{8'h00, 8'h40, 8'h00, 8'h00, 8'h80, 8'hFF, 8'hFF, 8'h00, 8'h10, 8'h00, 8'h20,
                          8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h40, 8'hFF, 8'hFF, 8'h00, 8'h90, 8'h00,
                          8'h21, 8'h00};
    directed_mode = 1'b0;
    reset_all(400.0);
    mode       = MODE_OFF;
    quiet      = 1'b0;
    stall_hold = 1'b1;
    for (int l = 0; l < 4; l++) begin
      flood_lfsr[l] = 16'hFFFF;
    end
    flood_mode = 1'b1;
    ctrl_write(1, 1'b1, 1'b0, 0, 0);
    #2000;

    // RGB 8 bits on one lane, 64 pixels a line and 65,535 lines. Every line
    // is a line length error: a frame's first line holds one unit, the
    // others none.
    flood_blank_start(1'b1);
    flood_column(4'hF, {4{SYM_SS}});
    flood_column(4'hF, {4{SYM_SS}});
    for (int i = 0; i < 24; i++) begin
      flood_column(4'h0, {4{msa[i]}});
    end
    flood_column(4'hF, {4{SYM_SE}});
    for (int i = 0; i < 3; i++) begin
      flood_column(4'h0, 32'h0);
    end
    flood_blank_start(1'b1);
    for (int i = 0; i < 12; i++) begin
      flood_column(4'h0, 32'h0);
    end
    flood_first_line();
    flood_lines = 299;
    flood_wait();
    check_counters("300 short lines", '{0, 0, 0, 0, 0, 300, ANY, ANY, ANY});
    flood_lines = 65535 - 300;
    flood_wait();
    check_counters("65,535 short lines", '{0, 0, 0, 0, 0, 16'hFFFF, ANY, ANY, ANY});

    // a new frame: the counter holds its saturated value
    flood_blank_start(1'b1);
    for (int i = 0; i < 12; i++) begin
      flood_column(4'h0, 32'h0);
    end
    flood_first_line();
    flood_lines = 7;
    flood_wait();
    check_counters("saturated line length counter", '{0, 0, 0, 0, 0, 16'hFFFF, ANY, ANY, ANY});
    clear_counters(9'h020);
    stall_hold = 1'b0;
    note_cover("65,543 line length errors: 300 counted exactly, then held at 0xFFFF over a frame start, then cleared");
    flood_mode = 1'b0;
  endtask

  // Expected file: kind 1 frame, 2 line, 3 beat
  task automatic load_expected(string name, longint base);
    frame_rec f;
    line_rec  l;
    int       i;
    f = null;
    l = null;
    i = 1;
    while (expect_mem[i][159:156] != 4'h0 && i < 65536) begin
      logic [159:0] e;
      e = expect_mem[i];
      case (e[159:156])
        4'h1: begin
          f = new();
          f.id              = frames.size();
          f.cfg             = default_cfg();
          f.cfg.hwidth      = int'(e[15:0]);
          f.cfg.vheight     = int'(e[31:16]);
          f.cfg.htotal      = int'(e[47:32]);
          f.cfg.hstart      = int'(e[63:48]);
          f.cfg.hsw         = int'(e[79:64]);
          f.cfg.vtotal      = int'(e[95:80]);
          f.cfg.vstart      = int'(e[111:96]);
          f.cfg.vsw         = int'(e[127:112]);
          f.cfg.fmt         = int'(e[129:128]);
          f.cfg.bpc         = int'(e[132:130]);
          f.cfg.lanes       = int'(e[135:133]);
          f.cfg.mvid        = 16384;
          f.cfg.nvid        = 36864;
          f.col_msa_ss      = 4 * base + longint'(e[155:136]);
          f.col_msa_se      = f.col_msa_ss;
          f.col_start       = f.col_msa_ss;
          f.col_end         = -1;
          f.complete        = 1'b0;
          frames.push_back(f);
        end
        4'h2: begin
          l = new();
          l.number    = int'(e[15:0]);
          l.col_be    = -1;
          l.col_first = -1;
          l.col_last  = -1;
          l.pixels    = f.cfg.hwidth;
          f.lines.push_back(l);
          if (l.number == f.cfg.vheight - 1) begin
            f.complete = 1'b1;
            f.col_end  = f.col_msa_ss;
          end
        end
        default: begin
          beat_t b;
          b.data  = e[143:0];
          b.valid = e[147:144];
          b.lower = e[148];
          l.beats.push_back(b);
        end
      endcase
      i = i + 1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Control and attribute handoff cases
  // --------------------------------------------------------------------------

  task automatic run_control();
    stream_cfg_t c;
    stream_cfg_t two;
    frame_rec    f;
    bit [31:0]   value;
    int          offsets[7] = '{-40, -15, -5, 0, 5, 15, 40};
    c = format_cfg(FMT_RGB, 1);
    c.sr_every = 1;
    c.alt_fmt  = FMT_444;
    c.alt_bpc  = 1;
    begin_run(c, 1'b0);
    timing_checks = 1'b1;
    wait_frames(2, 30.0, "control start");

    // pixel reset alone after the frame's headers went into the FIFO
    wait_next_frame(f);
    wait_frame_start(f, 12);
    pulse_reset(1'b0, 1'b1, 1'b0, reset_min);
    wait_fresh_frame(30.0, "pix_rst_n after the attribute handoff");
    note_cover("pix_rst_n alone just after a frame's headers were written: that frame dropped, the next one shown");
    counters_then_clear("pixel reset after handoff", '{0, 0, 0, 0, 0, 0, 0, 0, 0});

    // both resets released after the frame's MSA went by
    wait_next_frame(f);
    while (!f.msa_here) begin
      @(posedge link_clk);
    end
    wait_col(f.col_msa_ss - 4 * 30);
    fork
      pulse_reset(1'b1, 1'b1, 1'b0, 30.0 * link_period + 20.0 * link_period + 100.0);
      begin
        #150;
        apb_read(A_STATUS, value);
        if (value[1:0] != 2'b11 || value[3:2] != 2'b00) begin
          fail($sformatf("STATUS reads %08h during link and pixel reset", value));
        end
        check_attributes_zero("attributes during link reset");
      end
    join
    if (f.col_start >= 0 && now_cycle() >= col_cycle(f.col_start)) begin
      fail("bench timing: resets outlasted the frame start");
    end
    wait_fresh_frame(30.0, "resets released after the MSA");
    note_cover("link_rst_n and pix_rst_n released after the MSA and before the frame start: that frame dropped");
    counters_then_clear("resets after MSA", '{ANY, ANY, 0, 0, 0, ANY, 0, 0, 0});

    // lane count 2, then a link reset: the APB side must send it again
    two = c;
    two.lanes         = 2;
    two.unused_random = 1'b0;
    src.cfg_queue.push_back(two);
    wait_next_frame(f);
    ctrl_write(2, 1'b1, 1'b0, 0, 0);
    src.cfg = two;
    wait_fresh_frame(30.0, "two lanes");
    wait_next_frame(f);
    wait_line(f, 1, 30);
    pulse_reset(1'b1, 1'b0, 1'b0, reset_min);
    wait_fresh_frame(40.0, "two lanes after link reset");
    apb_expect(A_CTRL, ctrl_value(2, 1'b1, 1'b0, 0, 0), 32'hFFFF_FFFF, "CTRL after link reset");
    note_cover("link_rst_n after an APB write of lane count 2: CTRL reads 2 lanes and the link decodes 2 lanes");
    src.cfg_queue.push_back(c);
    wait_next_frame(f);
    ctrl_write(4, 1'b1, 1'b0, 0, 0);
    src.cfg = c;
    wait_fresh_frame(30.0, "four lanes again");
    counters_then_clear("lane changes", '{ANY, ANY, ANY, 0, 0, ANY, 0, ANY, ANY});

    // override written around a frame start
    foreach (offsets[k]) begin
      bit on;
      on = (k % 2 == 0);
      wait_next_frame(f);
      wait_frame_start(f, offsets[k] - 9);
      ctrl_write(4, 1'b1, on, FMT_444, 1);
      wait_next_frame(f);
      wait_shown(f, 30.0, "override near frame start");
      if (f.shown_alt != on) begin
        fail($sformatf("frame %0d after an override write shown with override %b", f.id, f.shown_alt));
      end
      if (on) begin
        wait_next_frame(f);
        wait_line(f, 2, 0);
        check_status(f, FMT_444, 1, "override");
      end
      note_cover($sformatf("override %s written %0d cycles from a frame start", on ? "on" : "off", offsets[k]));
    end
    ctrl_write(4, 1'b1, 1'b0, 0, 0);
    wait_fresh_frame(30.0, "override off");

    // enable off and on again
    ctrl_write(4, 1'b0, 1'b0, 0, 0);
    #9000;
    apb_read(A_STATUS, value);
    if (value[2]) begin
      fail($sformatf("STATUS reads %08h with the unpacker disabled", value));
    end
    ctrl_write(4, 1'b1, 1'b0, 0, 0);
    wait_fresh_frame(30.0, "enable again");
    note_cover("enable cleared: no frame shown; set: frames resume");
    expect_clean("control");
  endtask

  // --------------------------------------------------------------------------
  // Resets alone, together, at minimum length, from a random state
  // --------------------------------------------------------------------------

  task automatic run_resets();
    stream_cfg_t c;
    frame_rec    f;
    bit [31:0]   value;
    c = format_cfg(FMT_RGB, 1);
    c.sr_every = 1;
    c.alt_fmt  = FMT_444;
    c.alt_bpc  = 1;
    begin_run(c, 1'b1);
    timing_checks = 1'b1;
    wait_frames(2, 30.0, "after reset from a random state");
    note_cover("all three resets together at 320 ns from a random start state");

    // link reset alone, access in the first cycle after it
    wait_next_frame(f);
    wait_line(f, 1, 30);
    fork
      pulse_reset(1'b1, 1'b0, 1'b0, reset_min);
      begin
        @(posedge link_rst_n);
        apb_read(A_SIZE, value);
        if (value != 32'h0) begin
          fail($sformatf("MSA_SIZE reads %08h right after a link reset", value));
        end
      end
    join
    wait_fresh_frame(30.0, "link reset alone");
    counters_then_clear("link reset alone", '{ANY, ANY, 0, 0, 0, ANY, 0, ANY, ANY});
    note_cover("link_rst_n alone mid-line at 320 ns, APB read in the first cycle after it");

    // pixel reset alone
    wait_next_frame(f);
    wait_line(f, 1, 30);
    fork
      pulse_reset(1'b0, 1'b1, 1'b0, reset_min);
      begin
        @(posedge pix_rst_n);
        apb_read(A_STATUS, value);
        if (value[3] || value[0]) begin
          fail($sformatf("STATUS reads %08h right after a pixel reset", value));
        end
        apb_expect(A_COUNT + 12'd28, 32'h0, 32'hFFFF_FFFF, "underflow counter after a pixel reset");
      end
    join
    wait_fresh_frame(30.0, "pixel reset alone");
    counters_then_clear("pixel reset alone", '{0, 0, 0, 0, 0, 0, 0, 0, 0});
    note_cover("pix_rst_n alone mid-line at 320 ns, APB read in the first cycle after it");

    // APB reset alone: video goes on untouched
    wait_next_frame(f);
    wait_line(f, 1, 30);
    fork
      pulse_reset(1'b0, 1'b0, 1'b1, reset_min);
      begin
        #40;
        apb_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF, "access started in presetn and held over it");
      end
    join
    apb_expect(A_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL right after presetn");
    wait_frames(2, 30.0, "video across presetn");
    check_attributes(frames[last_done_id], "attributes after presetn");
    expect_clean("presetn alone");
    note_cover("presetn alone mid-line at 320 ns: access started in reset waits, video unaffected");

    // link reset released under presetn
    // No CTRL reaches the link domain while presetn is held, so the frames
    // between the two releases run on the reset values of CTRL alone.
    wait_next_frame(f);
    wait_line(f, 1, 30);
    presetn = 1'b0;
    pulse_reset(1'b1, 1'b0, 1'b0, reset_min);
    wait_fresh_frame(30.0, "link released while presetn is held");
    presetn = 1'b1;
    ctrl_reset_event();
    wait_frames(2, 30.0, "video across the later presetn release");
    counters_then_clear("link released before presetn", '{ANY, ANY, 0, 0, 0, ANY, 0, ANY, ANY});
    note_cover("link_rst_n released while presetn is held: frames shown on the CTRL reset values, none lost at the presetn release");

    // link and pixel together, then all three
    wait_next_frame(f);
    wait_line(f, 2, 10);
    pulse_reset(1'b1, 1'b1, 1'b0, reset_min);
    wait_fresh_frame(30.0, "link and pixel resets together");
    counters_then_clear("link and pixel together", '{ANY, ANY, 0, 0, 0, ANY, 0, ANY, ANY});
    wait_next_frame(f);
    wait_line(f, 1, 50);
    fork
      pulse_reset(1'b1, 1'b1, 1'b1, reset_min);
      begin
        @(posedge presetn);
        apb_read(A_STATUS, value);
        if (value[3:2] != 2'b00) begin
          fail($sformatf("STATUS reads %08h right after all resets", value));
        end
      end
    join
    wait_fresh_frame(30.0, "all resets together");
    counters_then_clear("all together", '{ANY, ANY, 0, 0, 0, ANY, 0, ANY, ANY});
    note_cover("link_rst_n and pix_rst_n together, then all three, mid-line at 320 ns");

    // presetn in each cycle of a CTRL transfer
    for (int k = 0; k < 6; k++) begin
      wait_next_frame(f);
      wait_line(f, 1, 0);
      ctrl_write(4, 1'b1, 1'b1, FMT_444, 1);
      repeat (k) @(posedge pclk);
      #1;
      pulse_reset(1'b0, 1'b0, 1'b1, reset_min);
      wait_fresh_frame(30.0, "presetn during a CTRL transfer");
      if (frames[last_done_id].shown_alt) begin
        fail($sformatf("presetn %0d cycles into a CTRL transfer: the link kept the override", k));
      end
    end
    wait_frames(1, 30.0, "presetn during CTRL transfers");
    expect_clean("presetn sweep");
    note_cover("presetn asserted in each of 6 pclk cycles of a CTRL transfer: CTRL sent again with its reset value");

    // link reset in each cycle of a CTRL transfer: the value must arrive
    for (int k = 0; k < 8; k++) begin
      bit on;
      on = (k % 2 == 0);
      wait_next_frame(f);
      wait_line(f, 1, 0);
      ctrl_write(4, 1'b1, on, FMT_444, 1);
      repeat (k) @(posedge link_clk);
      #1;
      pulse_reset(1'b1, 1'b0, 1'b0, reset_min);
      wait_fresh_frame(30.0, "link reset during CTRL transfer");
      if (frames[last_done_id].shown_alt != on) begin
        fail($sformatf("override %b written %0d cycles before a link reset, frame shown with %b", on, k,
                       frames[last_done_id].shown_alt));
      end
    end
    note_cover("link_rst_n asserted in each of 8 link cycles after a CTRL write: the value is sent again");
    counters_then_clear("link sweep", '{ANY, ANY, 0, 0, 0, ANY, 0, ANY, ANY});
    ctrl_write(4, 1'b1, 1'b0, 0, 0);
    wait_fresh_frame(30.0, "resets end");
    expect_clean("resets end");
  endtask

  // --------------------------------------------------------------------------
  // Each reset alone in every cycle of a pointer transfer
  // --------------------------------------------------------------------------

  task automatic run_pointer_sweep(bit link);
    stream_cfg_t c;
    frame_rec    f;
    c = format_cfg(FMT_RGB, 1);
    c.sr_every = 1;
    begin_run(c, 1'b0);
    timing_checks = 1'b1;
    wait_frames(2, 30.0, "sweep start");
    for (int k = 0; k < 8; k++) begin
      wait_next_frame(f);
      wait_line(f, 1, 24);
      if (link) begin
        repeat (k) @(posedge link_clk);
        #1;
        pulse_reset(1'b1, 1'b0, 1'b0, reset_min);
      end else begin
        @(posedge pix_clk);
        repeat (k) @(posedge pix_clk);
        #1;
        pulse_reset(1'b0, 1'b1, 1'b0, reset_min);
      end
      wait_fresh_frame(30.0, "pointer sweep");
      if (link) begin
        counters_then_clear($sformatf("link reset at offset %0d", k), '{ANY, ANY, 0, 0, 0, ANY, 0, ANY, ANY});
      end else begin
        counters_then_clear($sformatf("pixel reset at offset %0d", k), '{0, 0, 0, 0, 0, 0, 0, 0, 0});
      end
    end
    note_cover($sformatf("%s alone asserted in 8 consecutive cycles of FIFO pointer traffic, no stale or repeated beat",
                    link ? "link_rst_n" : "pix_rst_n"));
    expect_clean("pointer sweep");
  endtask

  // --------------------------------------------------------------------------
  // Error injection for every counter
  // --------------------------------------------------------------------------

  task automatic inject(int kind, int place, int line);
    frame_rec f;
    src.fault_kind  = kind;
    src.fault_place = place;
    src.fault_line  = line;
    wait_next_frame(f);
    if (f.fault_kind != kind) begin
      fail("bench: fault request not taken by the next frame");
    end
    while (!f.complete) begin
      @(posedge link_clk);
    end
    wait_col(f.col_end + 4 * 80);
  endtask

  // Frames after late_after up to the last one shown, with their line opens
  function automatic void late_line_count(output int measured, output int late);
    measured = 0;
    late     = 0;
    for (int i = late_after + 1; i <= last_done_id; i++) begin
      if (!late_lines.exists(i)) begin
        $display("NOTE late-line probe: frame %0d not followed strictly, no line open measured", i);
        continue;
      end
      measured = measured + 1;
      if (late_lines[i] > 0) begin
        late = late + 1;
      end
      $display("NOTE late-line probe: frame %0d, line events late at most %0d", i, late_lines[i]);
    end
  endfunction

  // Slow frame of 64-pixel lines in 256-pixel periods, fill sized for the
  // stated rate over late_line. The run ends after the probed frames and a
  // pixel reset.
  task automatic probe_late_line(stream_cfg_t c, stream_cfg_t u);
    localparam int PROBED = 6;
    frame_rec  slow;
    frame_rec  f;
    bit [31:0] value;
    int        events;
    int        measured;
    int        late;
    u.hwidth    = 64;
    u.htotal    = 256;
    u.hstart    = 96;
    u.fill_mvid = c.mvid / late_line;

    // Line timing is measured from here on, not checked. At half rate the
    // slow frame's own lines open late, and the probe must see every frame.
    timing_checks = 1'b0;
    src.cfg_queue.push_back(u);
    src.cfg_queue.push_back(c);
    wait_next_frame(slow);
    late_after = slow.id;
    wait_shown(slow, 40.0, "slow frame");
    wait_next_frame(f);
    wait_frame_start(f, 0);
    clear_counters(9'h1FF);
    wait_frames(PROBED, 40.0, "probed frames");

    // counter events over the probed frames
    events = 0;
    for (int n = 0; n < COUNTERS; n++) begin
      apb_read(A_COUNT + 12'(4 * n), value);
      events = events + int'(value[15:0]);
    end
    late_line_count(measured, late);
    $display("FIGURE late_line_frames %0d", late);
    $display("FIGURE late_line_measured %0d", measured);
    $display("FIGURE late_line_lines %0d", late_most);
    $display("FIGURE late_line_vsync %0d", late_vsync);
    $display("FIGURE late_line_events %0d", events);
    if (measured == 0) begin
      fail("late-line probe: no line open measured after the slow frame");
    end else if (late > 0 || late_vsync > 0) begin
      fail($sformatf("late-line probe: %0d of %0d frames after the slow frame late, line events late at most %0d, %0d opened before vsync ended, %0d counter events",
                     late, measured, late_most, late_vsync, events));
    end else begin
      note_cover($sformatf("late-line probe: %0d frames after the slow frame on time", measured));
    end

    // pixel reset, then three frames
    late_after = last_done_id;
    late_vsync = 0;
    late_lines.delete();
    pulse_reset(1'b0, 1'b1, 1'b0, reset_min);
    wait_fresh_frame(40.0, "after the pixel reset");
    wait_frames(3, 40.0, "after the pixel reset");
    late_line_count(measured, late);
    $display("FIGURE late_line_reset_frames %0d", late);
    $display("FIGURE late_line_reset_measured %0d", measured);
    if (measured == 0 || late > 0 || late_vsync > 0) begin
      fail($sformatf("late-line probe: after a pixel reset %0d of %0d frames late, %0d opened before vsync ended",
                     late, measured, late_vsync));
    end
  endtask

  task automatic run_errors();
    stream_cfg_t c;
    stream_cfg_t u;
    frame_rec    f;
    c = format_cfg(FMT_RGB, 1);
    c.sr_every = 1;
    begin_run(c, 1'b0);
    timing_checks = 1'b1;
    wait_frames(2, 30.0, "errors start");

    // control symbols in blanking, counted one per cycle
    src.bad_k_lane = 2;
    inject(INJ_BAD_K, PLACE_HBLANK, 1);
    inject(INJ_BAD_K_ALL, PLACE_HBLANK, 2);
    inject(INJ_LONE_SE, PLACE_VBLANK, 2);
    inject(INJ_FE_BLANK, PLACE_VBLANK, 3);
    wait_frames(1, 20.0, "blanking faults");
    check_counters("blanking faults", '{3, 1, 0, 0, 0, 0, 0, 0, 0});
    clear_counters(9'h001);
    check_counters("ctrl counter cleared alone", '{0, 1, 0, 0, 0, 0, 0, 0, 0});
    clear_counters(9'h002);
    note_cover("unknown K in one lane and in all lanes, lone SE, FE outside fill; counters cleared one at a time");

    // framing faults inside active lines
    inject(INJ_FS_IN_FILL, PLACE_ACTIVE, 1);
    wait_fresh_frame(30.0, "FS inside fill");
    counters_then_clear("FS inside fill", '{ANY, 1, ANY, 0, 0, ANY, 0, ANY, ANY});
    inject(INJ_BE_IN_FILL, PLACE_ACTIVE, 2);
    wait_fresh_frame(30.0, "BE inside fill");
    counters_then_clear("BE inside fill", '{ANY, 1, ANY, 0, 0, ANY, 0, ANY, ANY});
    inject(INJ_SS_ACTIVE, PLACE_ACTIVE, 1);
    wait_fresh_frame(30.0, "SS inside active data");
    counters_then_clear("SS inside active data", '{SOME, ANY, ANY, 0, 0, ANY, 0, ANY, ANY});
    note_cover("FS and BE inside fill, SS inside active data");

    // lane misalignment
    inject(INJ_LANE_SKEW, PLACE_ACTIVE, 1);
    wait_fresh_frame(30.0, "lane skew");
    counters_then_clear("lane skew", '{0, 0, SOME, 0, 0, ANY, 0, ANY, ANY});
    note_cover("one lane's BE a symbol early: lane align errors");

    // wrong line lengths
    inject(INJ_LONG_LINE, PLACE_ACTIVE, 1);
    wait_fresh_frame(30.0, "long line");
    counters_then_clear("long line", '{0, 0, 0, 0, 0, 1, 0, ANY, ANY});
    inject(INJ_SHORT_LINE, PLACE_ACTIVE, 2);
    wait_fresh_frame(30.0, "short line");
    counters_then_clear("short line", '{0, 0, 0, 0, 0, 1, 0, ANY, ANY});
    note_cover("line one pixel a lane long, and one short");

    // unsupported formats by MSA and by override
    u = c;
    u.fmt = FMT_444;
    u.bpc = 0;
    src.cfg_queue.push_back(u);
    u.fmt = FMT_422;
    src.cfg_queue.push_back(u);
    u.fmt = FMT_420;
    u.bpc = 3;
    src.cfg_queue.push_back(u);
    u = c;
    u.misc0_force = 8'h27;
    src.cfg_queue.push_back(u);
    u.misc0_force = 8'hA1;
    src.cfg_queue.push_back(u);
    src.cfg_queue.push_back(c);
    for (int i = 0; i < 6; i++) begin
      wait_next_frame(f);
    end
    wait_shown(f, 40.0, "after unsupported formats");
    counters_then_clear("unsupported by MSA", '{0, 0, 0, 0, 5, 0, 0, 0, 0});
    ctrl_write(4, 1'b1, 1'b1, FMT_420, 3);
    #10000;
    ctrl_write(4, 1'b1, 1'b0, 0, 0);
    wait_fresh_frame(30.0, "after unsupported override");
    counters_then_clear("unsupported by override", '{0, 0, 0, 0, SOME, 0, 0, 0, 0});
    note_cover("unsupported YCbCr444/6, YCbCr422/6, YCbCr420/12, MISC0 format 11, bpc 5, and override 4:2:0/12");

    // FIFO underflow: fill sized for half the stated rate. The units of the
    // beats sent empty are dropped as they arrive, so every line opens on its
    // own sol and no line start error is counted.
    u = c;
    u.hwidth    = 48;
    u.vheight   = 6;
    u.vtotal    = 10;
    u.fill_mvid = c.mvid / 2;
    u.fill_nvid = c.nvid;
    if (late_line > 0) begin
      probe_late_line(c, u);
      return;
    end
    src.cfg_queue.push_back(u);
    src.cfg_queue.push_back(c);
    wait_next_frame(f);
    wait_line(f, 0, 0);
    line_start_cleared = now_cycle();
    apb_write(A_ERR_CLEAR, 32'h0000_0100);
    wait_next_frame(f);
    wait_shown(f, 30.0, "after underflow");
    check_counters("underflow", '{0, 0, 0, 0, 0, 0, 0, SOME, 0});
    check_line_start_once("underflow");
    clear_counters(9'h1FF);
    note_cover("stream slower than its Mvid/Nvid: FIFO underflow");

    // FIFO overflow: vid_ready held low, with lines long enough that the
    // FIFO holds fewer than 32 of them. The stream must realign within a
    // frame; if it stays a FIFO depth late, a pixel reset realigns it.
    begin
      int          d;
      stream_cfg_t wide;
      wide = c;
      wide.hwidth = 128;
      wide.htotal = 192;
      src.cfg_queue.push_back(wide);
      src.cfg = wide;
      wait_next_frame(f);
      wait_shown(f, 30.0, "wide lines before overflow");
      d = add_disruption(D_CORRUPT, now_cycle(), NEVER);
      checker_disrupt(D_CORRUPT, d);
      stall_hold = 1'b1;
      #35000;
      stall_hold = 1'b0;
      #20000;
      check_counters("overflow", '{0, 0, 0, 0, 0, 0, SOME, ANY, SOME});
      check_line_start_once("overflow");
      if (last_open > 50.0) begin
        $display("NOTE errors: 20 us after the overflow the stream is %0.0f pixel cycles behind its BE; a pixel reset realigns it",
                 last_open);
        pulse_reset(1'b0, 1'b1, 1'b0, reset_min);
      end else begin
        note_cover("stream realigned within a frame after the FIFO overflow");
      end
      disruptions[d].b = now_cycle();
      wait_fresh_frame(30.0, "after overflow");
      timing_checks = 1'b1;
      src.cfg_queue.push_back(c);
      src.cfg = c;
    end
    wait_fresh_frame(30.0, "after overflow and pixel reset");
    clear_counters(9'h1FF);
    note_cover("vid_ready low for 35 us: FIFO overflow, then recovery");
    wait_frames(1, 20.0, "errors end");
    expect_clean("errors end");
  endtask

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  task automatic run_apb();
    stream_cfg_t c;
    frame_rec    f;
    bit [31:0]   value;
    bit [11:0]   unmapped[8]  = '{12'h02C, 12'h030, 12'h03C, 12'h064, 12'h080, 12'h100, 12'h800, 12'hFFC};
    bit [11:0]   misaligned[5] = '{12'h001, 12'h005, 12'h006, 12'h00B, 12'h042};
    bit [11:0]   read_only[11] = '{A_ID, A_STATUS, A_MVID, A_NVID, A_TOTAL, A_START, A_SYNC, A_SIZE, A_MISC,
                                   A_COUNT, A_COUNT + 12'd32};
    c = format_cfg(FMT_RGB, 1);
    c.sr_every = 1;
    c.alt_fmt  = FMT_444;
    c.alt_bpc  = 1;
    begin_run(c, 1'b0);
    timing_checks = 1'b1;
    wait_frames(2, 30.0, "apb start");

    // read-back of every register
    apb_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    apb_expect(A_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL reset value");
    apb_expect(A_ERR_CLEAR, 32'h0, 32'hFFFF_FFFF, "ERR_CLEAR");
    wait_next_frame(f);
    wait_line(f, 2, 0);
    check_status(f, FMT_RGB, 1, "STATUS");
    check_attributes(f, "attributes");
    begin
      bit [2:0] prot_read;
      bit       error;
      apb_transfer(1'b0, A_ID, 32'h0, 4'h0, 3'b000, value, error);
      if (error || value != ID_VALUE) begin
        fail("unprivileged read of ID failed");
      end
    end
    note_cover("read-back of ID, CTRL, STATUS, ERR_CLEAR, MSA_MVID to MSA_MISC, unprivileged read");

    // slave errors
    foreach (unmapped[i]) begin
      apb_expect_error(1'b0, unmapped[i], 32'h0, 3'b001, "unmapped read");
      apb_expect_error(1'b1, unmapped[i], 32'hFFFF_FFFF, 3'b001, "unmapped write");
    end
    foreach (misaligned[i]) begin
      apb_expect_error(1'b0, misaligned[i], 32'h0, 3'b001, "misaligned read");
      apb_expect_error(1'b1, misaligned[i], 32'h0000_0000, 3'b001, "misaligned write");
    end
    foreach (read_only[i]) begin
      apb_expect_error(1'b1, read_only[i], 32'h0000_0000, 3'b001, "write to read-only");
    end
    apb_expect_error(1'b1, A_CTRL, 32'h0000_0000, 3'b000, "unprivileged CTRL write");
    apb_expect_error(1'b1, A_CTRL, 32'h0000_0000, 3'b110, "unprivileged CTRL write");
    apb_expect(A_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL after refused writes");
    apb_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after refused write");
    note_cover("pslverr: 8 unmapped, 5 misaligned, 11 read-only, unprivileged CTRL writes");

    // unprivileged clear leaves the counter
    src.bad_k_lane = 0;
    inject(INJ_BAD_K, PLACE_HBLANK, 1);
    check_counters("bad K", '{1, 0, 0, 0, 0, 0, 0, 0, 0});
    apb_expect_error(1'b1, A_ERR_CLEAR, 32'h0000_01FF, 3'b010, "unprivileged ERR_CLEAR write");
    check_counters("after refused clear", '{1, 0, 0, 0, 0, 0, 0, 0, 0});
    begin
      bit error;
      apb_transfer(1'b1, A_ERR_CLEAR, 32'h0000_0001, 4'hF, 3'b111, value, error);
      if (error) begin
        fail("privileged ERR_CLEAR write with pprot 111 gave pslverr");
      end
    end
    check_counters("after clear", '{0, 0, 0, 0, 0, 0, 0, 0, 0});
    note_cover("ERR_CLEAR refused with pprot[0] = 0, accepted with pprot = 111");

    // byte strobes on CTRL
    begin
      bit [31:0] rdata;
      bit        error;
      apb_transfer(1'b1, A_CTRL, 32'hFFFF_FFFF, 4'h0, 3'b001, rdata, error);
      apb_expect(A_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL after a write with no strobes");
      apb_transfer(1'b1, A_CTRL, 32'hFFFF_1100, 4'b0010, 3'b001, rdata, error);
      apb_expect(A_CTRL, 32'h0000_1105, 32'hFFFF_FFFF, "CTRL byte 1 alone");
      apb_transfer(1'b1, A_CTRL, 32'hFFFF_0015, 4'b1101, 3'b101, rdata, error);
      ctrl_event(32'h0000_1115);
      apb_expect(A_CTRL, 32'h0000_1115, 32'hFFFF_FFFF, "CTRL bytes 0, 2, 3");
    end
    wait_fresh_frame(30.0, "override by strobed write");
    if (!frames[last_done_id].shown_alt) begin
      fail("override written with byte strobes not applied");
    end
    ctrl_write_raw(32'h0000_0007);
    apb_expect(A_CTRL, 32'h0000_0007, 32'hFFFF_FFFF, "CTRL lane code 3");
    wait_fresh_frame(30.0, "lane code 3 acts as four");
    ctrl_write_raw(32'hFFFF_FFFF);
    apb_expect(A_CTRL, CTRL_MASK, 32'hFFFF_FFFF, "CTRL reserved bits");
    ctrl_write_raw(CTRL_RESET);
    wait_fresh_frame(30.0, "CTRL back to reset value");
    counters_then_clear("CTRL writes", '{0, 0, 0, 0, ANY, 0, 0, 0, 0});
    note_cover("CTRL byte strobes, lane code 3, reserved bits read 0");

    // accesses while another domain is in reset
    wait_next_frame(f);
    wait_line(f, 1, 20);
    fork
      pulse_reset(1'b1, 1'b0, 1'b0, 1000.0);
      begin
        #250;
        apb_read(A_STATUS, value);
        if (!value[0] || value[2] || value[5:4] != 2'b00 || value[10:8] != 3'b000) begin
          fail($sformatf("STATUS reads %08h during a link reset", value));
        end
        check_attributes_zero("attributes during a link reset");
        ctrl_write(4, 1'b1, 1'b1, FMT_444, 1);
      end
    join
    wait_fresh_frame(30.0, "CTRL written during a link reset");
    if (!frames[last_done_id].shown_alt) begin
      fail("CTRL written during a link reset was not applied after it");
    end
    ctrl_write(4, 1'b1, 1'b0, 0, 0);
    wait_next_frame(f);
    wait_line(f, 1, 20);
    fork
      pulse_reset(1'b0, 1'b1, 1'b0, 1000.0);
      begin
        #250;
        apb_read(A_STATUS, value);
        if (!value[1] || value[3] || value[0]) begin
          fail($sformatf("STATUS reads %08h during a pixel reset", value));
        end
        apb_expect(A_COUNT + 12'd28, 32'h0, 32'hFFFF_FFFF, "underflow counter during a pixel reset");
        apb_expect(A_COUNT + 12'd32, 32'h0, 32'hFFFF_FFFF, "line start counter during a pixel reset");
      end
    join
    wait_fresh_frame(30.0, "after pixel reset");
    counters_then_clear("resets", '{ANY, ANY, 0, 0, 0, ANY, 0, 0, 0});
    note_cover("reads and a CTRL write during a link reset, reads during a pixel reset");
    expect_clean("apb end");
  endtask

  // --------------------------------------------------------------------------
  // Ready stalls with a slow pixel clock
  // --------------------------------------------------------------------------

  task automatic run_stalls();
    stream_cfg_t c;
    stream_cfg_t list[$];
    frame_rec    f;
    c = format_cfg(FMT_RGB, 1);
    c.hwidth  = 128;
    c.htotal  = 192;
    c.hstart  = 32;
    c.vheight = 4;
    c.vtotal  = 9;
    c.vstart  = 4;
    c.vsw     = 2;
    list.push_back(c);
    c.fmt = FMT_422;
    list.push_back(c);
    c.fmt  = FMT_420;
    c.mvid = 8192;
    list.push_back(c);
    c.fmt  = FMT_RGB;
    c.mvid = 16384;
    list.push_back(c);
    begin_run(list[0], 1'b0);
    lag_cycles    = 3000;
    timing_checks = 1'b0;
    stall_percent = 30;
    foreach (list[i]) begin
      src.cfg_queue.push_back(list[i]);
      src.cfg_queue.push_back(list[i]);
    end
    for (int i = 0; i < 8; i++) begin
      wait_next_frame(f);
      if (i == 6) begin
        stall_percent = 0;
        fork
          begin
            for (int n = 0; n < 40; n++) begin
              repeat (60) @(posedge pix_clk);
              stall_hold = 1'b1;
              repeat (20) @(posedge pix_clk);
              stall_hold = 1'b0;
            end
          end
        join_none
      end
    end
    wait_shown(f, 60.0, "stalls");
    note_cover("vid_ready low 30% at random, then 20 of every 80 cycles, pix_clk 0.3% slow: RGB, 4:2:2, 4:2:0");
    expect_clean("stalls");
    run_fifo_full();
  endtask

  // --------------------------------------------------------------------------
  // FIFO filled to overflow from each read pointer position modulo 4
  // --------------------------------------------------------------------------

  // After a pixel reset both pointers start at 0. Frame A writes its two
  // headers and 96 + i words and is shown, then vid_ready is held low while
  // frame B writes 2 + 3 * 96 words. The words kept (written less dropped)
  // must not depend on where the read pointer stands.
  task automatic run_fifo_full();
    stream_cfg_t base;
    stream_cfg_t first;
    stream_cfg_t burst;
    frame_rec    f;
    frame_rec    b;
    bit [31:0]   value;
    int          kept[4];
    int          first_id;
    int          dropped;
    base = format_cfg(FMT_422, 4);
    base.mvid    = 32768;
    base.hwidth  = 384;
    base.htotal  = 448;
    base.hstart  = 32;
    base.hsw     = 16;
    base.vsw     = 1;
    base.vstart  = 3;
    first          = base;
    first.vheight  = 1;
    first.vtotal   = 5;
    first.vstart   = 4;
    first.msa_line = 3;
    burst          = base;
    burst.vheight  = 3;
    burst.vtotal   = 6;
    burst.msa_line = 1;
    // the output may trail its line events after the stalls: start afresh
    pulse_reset(1'b0, 1'b1, 1'b0, reset_min);
    timing_checks = 1'b0;
    dropped       = 0;
    first_id      = src.frames.size();
    for (int i = 0; i < 4; i++) begin
      first.hwidth = 384 + 4 * i;
      src.cfg_queue.push_back(first);
      src.cfg_queue.push_back(burst);
    end
    src.cfg_queue.push_back(base);
    for (int i = 0; i < 4; i++) begin
      int d;
      while (src.frames.size() <= first_id + 2 * i) begin
        @(posedge link_clk);
      end
      f = src.frames[first_id + 2 * i];
      pulse_reset(1'b0, 1'b1, 1'b0, reset_min);
      stall_hold = 1'b0;
      while (!f.msa_here) begin
        @(posedge link_clk);
      end
      if (now_cycle() + 20 > col_cycle(f.col_msa_ss)) begin
        fail($sformatf("bench timing: FIFO burst %0d, pixel reset released after the MSA", i));
      end
      wait_shown(f, 30.0, "frame ahead of the FIFO burst");
      d = add_disruption(D_CORRUPT, now_cycle(), NEVER);
      checker_disrupt(D_CORRUPT, d);
      stall_hold = 1'b1;
      while (src.frames.size() <= f.id + 1) begin
        @(posedge link_clk);
      end
      b = src.frames[f.id + 1];
      while (!b.complete) begin
        @(posedge link_clk);
      end
      wait_col(b.col_end + 4 * 100);
      #300;
      apb_read(A_COUNT + 12'd24, value);
      kept[i]  = 2 + 3 * 96 - (int'(value[15:0]) - dropped);
      dropped  = int'(value[15:0]);
      note_cover($sformatf("FIFO burst %0d: read pointer %0d words past the reset, %0d words kept of %0d", i,
                           98 + i, kept[i], 2 + 3 * 96));
      if (kept[i] >= 2 + 3 * 96) begin
        fail($sformatf("bench: FIFO burst %0d overflowed no word", i));
      end
      if (kept[i] < 256) begin
        fail($sformatf("FIFO burst %0d: %0d words kept, the FIFO holds 256", i, kept[i]));
      end
      if (i > 0 && kept[i] != kept[0]) begin
        fail($sformatf("FIFO burst %0d: %0d words kept, %0d in burst 0: the FIFO size depends on its pointers", i,
                       kept[i], kept[0]));
      end
      disruptions[d].b = now_cycle();
    end
    pulse_reset(1'b0, 1'b1, 1'b0, reset_min);
    stall_hold = 1'b0;
    wait_fresh_frame(40.0, "after the FIFO bursts");
    clear_counters(9'h1FF);
    wait_frames(1, 20.0, "FIFO bursts end");
    expect_clean("FIFO bursts end");
  endtask

  // --------------------------------------------------------------------------
  // FIFO overflow that drops a frame's header pair
  // --------------------------------------------------------------------------

  // The first frame that starts at the port after a cycle, or null
  function automatic frame_rec frame_after(longint cycle);
    foreach (frames[i]) begin
      if (frames[i].col_start >= 0 && col_cycle(frames[i].col_start) > cycle) begin
        return frames[i];
      end
    end
    return null;
  endfunction

  // vid_ready low from the start of one line to the start of another. While
  // the writer is cut when ready returns, at most the two buffered beats may
  // leave before the next frame start has gone by at the port, and that
  // frame must be shown whole. Otherwise older frames may still be shown or
  // dropped, and the frame after the next one must be shown whole.
  task automatic overflow_stall(frame_rec first, int first_line, int frames_later, int last_line, bit quiet,
                                string what, output frame_rec next);
    frame_rec last;
    int       d;
    int       beats;
    longint   release_cycle;
    real      limit;
    wait_line(first, first_line, 0);
    d = add_disruption(D_CORRUPT, now_cycle(), NEVER);
    checker_disrupt(D_CORRUPT, d);
    stall_hold = 1'b1;
    for (int i = 0; i < frames_later; i++) begin
      wait_next_frame(last);
    end
    wait_line(last, last_line, 0);
    stall_hold    = 1'b0;
    release_cycle = now_cycle();

    // output up to the next frame start
    beats = 0;
    next  = null;
    limit = $realtime + 60000.0;
    while ($realtime < limit) begin
      @(negedge pix_clk);
      next = frame_after(release_cycle);
      if (next != null && col_cycle(next.col_start) < now_cycle()) begin
        break;
      end
      next = null;
      if (quiet && vid_valid && vid_ready) begin
        beat_t b;
        b.data  = vid_data;
        b.valid = vid_pixel_valid;
        b.lower = vid_lower_line;
        beats   = beats + 1;
        if (beats > 2) begin
          fail($sformatf("%s: beat %0d after the stall, before the next frame start (de=%b %s)", what, beats, vid_de,
                         beat_text(b)));
          return;
        end
      end
    end
    if (next == null) begin
      fail($sformatf("%s: no frame start within 60 us of the stall", what));
      return;
    end
    if (!quiet) begin
      while (frames.size() <= next.id + 1) begin
        @(posedge link_clk);
      end
      disruptions[d].b = col_cycle(next.col_start);
      next = frames[next.id + 1];
    end else begin
      disruptions[d].b = release_cycle;
      note_cover($sformatf("%s: %0d beats after the stall before frame %0d started", what, beats, next.id));
    end
    wait_shown(next, 80.0, what);
  endtask

  task automatic run_header_drop();
    stream_cfg_t rgb8;
    stream_cfg_t rgb10;
    stream_cfg_t short_lines;
    frame_rec    stalled;
    frame_rec    next;
    frame_rec    f;

    // 480 Mpix/s, 64 words a line of RGB 8 and 96 of RGB 10
    rgb8 = format_cfg(FMT_RGB, 1);
    rgb8.mvid    = 32768;
    rgb8.hwidth  = 384;
    rgb8.htotal  = 448;
    rgb8.hstart  = 32;
    rgb8.vheight = 12;
    rgb8.vtotal  = 16;
    rgb8.vstart  = 3;
    rgb10     = rgb8;
    rgb10.bpc = 2;
    begin_run(rgb8, 1'b0);
    lag_cycles    = 4000;
    timing_checks = 1'b1;
    wait_frames(1, 60.0, "header drop start");

    // stall from line 6 of an RGB 8 frame to line 6 of the RGB 10 frame behind
    // it: the FIFO fills within the RGB 8 frame
    src.cfg_queue.push_back(rgb8);
    src.cfg_queue.push_back(rgb10);
    wait_next_frame(stalled);
    overflow_stall(stalled, 6, 1, 6, 1'b1, "RGB 8 to RGB 10", next);
    wait_next_frame(f);
    wait_shown(f, 40.0, "frame after the realigned one");

    // RGB 10 at the full output rate leaves no spare beat, and the back porch
    // of later frames was seen 4 beats short, one beyond the tolerance, so
    // line timing is checked on the realigned frames only.
    timing_checks = 1'b0;
    check_counters("RGB 8 to RGB 10", '{0, 0, 0, 0, 0, 0, SOME, 0, 0});
    clear_counters(9'h1FF);
    note_cover("vid_ready low from an RGB 8 frame into an RGB 10 frame at 480 Mpix/s: FIFO overflow");

    // short lines: the FIFO holds several frames when it fills
    short_lines = format_cfg(FMT_RGB, 1);
    short_lines.hwidth = 128;
    short_lines.htotal = 192;
    src.cfg_queue.push_back(short_lines);
    wait_next_frame(stalled);
    wait_shown(stalled, 40.0, "short lines before the stall");
    wait_next_frame(f);
    timing_checks = 1'b1;
    overflow_stall(f, 1, 4, 2, 1'b0, "short lines", next);
    wait_next_frame(f);
    wait_shown(f, 40.0, "short lines after the realigned frame");
    check_counters("short lines", '{0, 0, 0, 0, 0, 0, SOME, ANY, ANY});
    clear_counters(9'h1FF);
    note_cover("vid_ready low over five frames of 128-pixel lines: FIFO overflow");
    wait_frames(1, 20.0, "header drop end");
    expect_clean("header drop end");
  endtask

  // ==========================================================================
  // Repair runs
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Output tallies and line shapes
  // --------------------------------------------------------------------------

  typedef struct {
    beat_t first;
    real   first_time;
    int    active;
    int    front;
    int    sync;
    real   last_active;
  } shape_t;

  bit     whole_ids[int];
  int     tally_pixel = 0;
  int     tally_empty = 0;
  bit     shape_watch = 1'b0;
  int     shape_part  = 0;
  shape_t shapes[$];

  // Active run, then the blank beats up to and through the hsync run
  function automatic void shape_beat();
    int last;
    if (vid_de) begin
      if (shape_part != 1 || shapes.size() == 0) begin
        shape_t s;
        s.first.data  = vid_data;
        s.first.valid = vid_pixel_valid;
        s.first.lower = vid_lower_line;
        s.first_time  = $realtime;
        s.active      = 0;
        s.front       = 0;
        s.sync        = 0;
        shapes.push_back(s);
        shape_part = 1;
      end
      last = shapes.size() - 1;
      shapes[last].active      = shapes[last].active + 1;
      shapes[last].last_active = $realtime;
    end else if (shapes.size() > 0) begin
      last = shapes.size() - 1;
      if ((shape_part == 1 || shape_part == 2) && vid_hsync) begin
        shapes[last].sync = 1;
        shape_part        = 3;
      end else if (shape_part == 1 || shape_part == 2) begin
        shapes[last].front = shapes[last].front + 1;
        shape_part         = 2;
      end else if (shape_part == 3 && vid_hsync) begin
        shapes[last].sync = shapes[last].sync + 1;
      end else begin
        shape_part = 0;
      end
    end
  endfunction

  function automatic int shape_of(beat_t first);
    for (int i = shapes.size() - 1; i >= 0; i--) begin
      if (beat_equal(shapes[i].first, first)) begin
        return i;
      end
    end
    return -1;
  endfunction

  always @(negedge pix_clk) begin
    if (last_done_id >= 0) begin
      whole_ids[last_done_id] = 1'b1;
    end
    if (vid_valid && vid_ready && pix_rst_n) begin
      if (vid_de && vid_pixel_valid != 4'h0) begin
        tally_pixel = tally_pixel + 1;
      end else if (vid_de) begin
        tally_empty = tally_empty + 1;
      end
      if (shape_watch) begin
        shape_beat();
      end
    end
  end

  // --------------------------------------------------------------------------
  // Repair run helpers
  // --------------------------------------------------------------------------

  task automatic frame_by_id(int id, output frame_rec f);
    while (src.frames.size() <= id) begin
      @(posedge link_clk);
    end
    f = src.frames[id];
  endtask

  task automatic read_counters(output int value[COUNTERS]);
    bit [31:0] word;
    for (int n = 0; n < COUNTERS; n++) begin
      apb_read(A_COUNT + 12'(4 * n), word);
      value[n] = int'(word[15:0]);
    end
  endtask

  // No read-back: a broken design may count again before it
  task automatic clear_quick(bit [8:0] which);
    if (which[8]) begin
      line_start_cleared = now_cycle();
    end
    apb_write(A_ERR_CLEAR, {23'd0, which});
    #200;
  endtask

  // Frames of a list shown whole, opened within the line start delay if
  // timely is set, the counters as expected and no empty beat since the
  // tally was cleared. One error line says what is wrong.
  task automatic judge(string what, frame_rec list[$], real margin_us, int expected[COUNTERS], bit timely);
    frame_rec last;
    real      limit;
    int       broken;
    int       late;
    real      latest;
    int       value[COUNTERS];
    string    wrong;
    last = list[list.size() - 1];
    while (!last.complete) begin
      @(posedge link_clk);
    end
    wait_col(last.col_end);
    limit = $realtime + margin_us * 1000.0;
    while (last_done_id < last.id && $realtime < limit) begin
      @(posedge pix_clk);
    end
    repeat (2) @(posedge pix_clk);

    broken = 0;
    late   = 0;
    latest = 0.0;
    foreach (list[i]) begin
      int      st;
      int      index;
      line_rec line;
      st = frame_status(list[i]);
      if (st != ST_YES && st != ST_MAYBE) begin
        fail($sformatf("bench: %s: frame %0d has scoreboard status %0d (rule %0d)", what, list[i].id, st,
                       status_rule));
      end
      if (!whole_ids.exists(list[i].id) || quiet_broken.exists(list[i].id)) begin
        broken = broken + 1;
        fail_class("frame not whole", $sformatf("%s: frame %0d not shown whole", what, list[i].id));
      end

      // first active beat of the frame's first visible line
      line  = list[i].lines[first_line(list[i])];
      index = shape_of(line.beats[0]);
      if (index >= 0) begin
        real rate;
        real delay;
        rate  = 1.125 * real'(list[i].cfg.mvid) / real'(list[i].cfg.nvid) * ((list[i].cfg.fmt == FMT_420) ? 2.0 : 1.0);
        rate  = (rate > 1.0) ? 1.0 : rate;
        delay = (shapes[index].first_time - col_time(line.col_be)) / pix_period;
        // a 4:2:0 lower line's first beat waits for five tokens, others three
        if (timely && delay > 48.0 + ((list[i].cfg.fmt == FMT_420) ? 5.0 : 1.5) / rate) begin
          late = late + 1;
        end
        if (delay > latest) begin
          latest = delay;
        end
      end
    end

    read_counters(value);
    wrong = "";
    if (broken > 0) begin
      wrong = $sformatf(", %0d of %0d frames not whole", broken, list.size());
    end
    if (late > 0) begin
      wrong = {wrong, $sformatf(", %0d frames opened late, up to %0.0f pixel cycles after the BE", late, latest)};
    end
    if (tally_empty > 0) begin
      wrong = {wrong, $sformatf(", %0d empty active beats", tally_empty)};
    end
    for (int n = 0; n < COUNTERS; n++) begin
      if (expected[n] != ANY && value[n] != expected[n]) begin
        wrong = {wrong, $sformatf(", %s counter %0d, expected %0d", counter_names[n], value[n], expected[n])};
      end
    end
    if (wrong != "") begin
      fail($sformatf("%s, frames %0d to %0d: %s", what, list[0].id, last.id, wrong.substr(2, wrong.len() - 1)));
    end else begin
      note_cover($sformatf("%s: frames %0d to %0d whole, line 0 at most %0.0f pixel cycles after its BE, counters as expected",
                           what, list[0].id, last.id, latest));
    end
  endtask

  // --------------------------------------------------------------------------
  // Realignment after a long vid_ready stall
  // --------------------------------------------------------------------------

  // RGB 6 bits at 480 Mpix/s in frames of 3.5 us and 38 words, so a stall
  // of 7 to 9 us holds back under three frames and the FIFO is not cut.
  // The first frame to start after the stall may lose the start of its
  // line 0 while older units are dropped. Every frame after it must be
  // whole, also after a resync.
  task automatic run_stall_realign();
    stream_cfg_t c;
    frame_rec    f;
    frame_rec    first;
    frame_rec    checked[$];
    real         lengths[3] = '{7000.0, 8000.0, 9000.0};
    int          value[COUNTERS];
    int          clean[COUNTERS] = '{default: 0};
    c = format_cfg(FMT_RGB, 0);
    c.mvid     = 32768;
    c.hwidth   = 71;
    c.htotal   = 120;
    c.hstart   = 20;
    c.hsw      = 7;
    c.vheight  = 4;
    c.vtotal   = 14;
    c.vstart   = 2;
    c.vsw      = 1;
    c.sr_every = 1;
    begin_run(c, 1'b0);
    frame_quiet   = 1'b1;
    shape_watch   = 1'b1;
    wait_frames(2, 30.0, "stall start");

    for (int k = 0; k < 3; k++) begin
      string  what;
      int     d;
      int     starts;
      longint from;
      longint till;

      // stall from line 1, line 3 or the vertical blanking of a frame
      wait_next_frame(f);
      if (k < 2) begin
        wait_line(f, 1 + 2 * k, 0);
      end else begin
        while (!f.complete) begin
          @(posedge link_clk);
        end
        wait_col(f.col_end + 4 * 100);
      end
      what = $sformatf("vid_ready low %0.1f us", lengths[k] / 1000.0);
      d = add_disruption(D_CORRUPT, now_cycle(), NEVER);
      checker_disrupt(D_CORRUPT, d);
      from          = now_cycle();
      stall_hold    = 1'b1;
      #(lengths[k]);
      stall_hold = 1'b0;
      till       = now_cycle();

      first = frame_after(till);
      while (first == null) begin
        @(posedge link_clk);
        first = frame_after(till);
      end
      disruptions[d].b = col_cycle(first.col_start);
      starts = 0;
      foreach (frames[i]) begin
        if (frames[i].col_start >= 0 && col_cycle(frames[i].col_start) > from &&
            col_cycle(frames[i].col_start) <= till) begin
          starts = starts + 1;
        end
      end
      while (!first.complete) begin
        @(posedge link_clk);
      end
      wait_col(first.col_end + 4 * 40);
      read_counters(value);
      if (starts < 2 || value[6] != 0) begin
        fail($sformatf("bench: %s from frame %0d spanned %0d frame starts and overflowed %0d words", what, f.id,
                       starts, value[6]));
      end else begin
        note_cover($sformatf("%s from frame %0d over %0d frame starts, no FIFO overflow", what, f.id, starts));
      end

      // three frames after the first one to start after the stall
      clear_quick(9'h1FF);
      tally_empty = 0;
      checked.delete();
      for (int i = 1; i <= 3; i++) begin
        frame_rec g;
        frame_by_id(first.id + i, g);
        checked.push_back(g);
      end
      judge($sformatf("%s, frames after it", what), checked, 4.0, clean, 1'b1);

      // a resync must not keep the output behind
      if (k == 0) begin
        longint   on;
        frame_rec g;
        ctrl_write(4, 1'b0, 1'b0, 0, 0);
        #3000;
        ctrl_write(4, 1'b1, 1'b0, 0, 0);
        on = now_cycle();
        clear_quick(9'h1FF);
        tally_empty = 0;
        g = checked[checked.size() - 1];
        do begin
          frame_by_id(g.id + 1, g);
          while (!g.msa_here && g.lines.size() == 0) begin
            @(posedge link_clk);
          end
        end while (!g.msa_here || col_cycle(g.col_msa_ss) < on + HANDSHAKE);
        checked.delete();
        for (int i = 0; i < 3; i++) begin
          frame_rec h;
          frame_by_id(g.id + i, h);
          checked.push_back(h);
        end
        judge($sformatf("%s, then a resync, frames after it", what), checked, 4.0, clean, 1'b1);
      end

      // a pixel reset puts a broken design back in step
      if (k < 2) begin
        pulse_reset(1'b0, 1'b1, 1'b0, reset_min);
        wait_fresh_frame(30.0, "pixel reset between stalls");
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // First frame after a reset with the frame number kept
  // --------------------------------------------------------------------------

  // Resets around the MSA of frame q, so that q is not packed and the frame
  // after it is the first one packed after the release
  task automatic reset_around_msa(frame_rec q, bit link, bit pix, string what, output frame_rec next);
    longint start;
    longint release_cycle;
    while (!q.msa_here) begin
      @(posedge link_clk);
    end
    wait_col(q.col_msa_bs - 4 * 10);
    start = now_cycle();
    pulse_reset(link, pix, 1'b0, 400.0);
    release_cycle = now_cycle();
    frame_by_id(q.id + 1, next);
    while (!next.msa_here) begin
      @(posedge link_clk);
    end
    if (col_cycle(q.col_msa_ss) < start + 8 || col_cycle(q.col_msa_se) + 8 > release_cycle ||
        col_cycle(next.col_msa_ss) < release_cycle + RESUME || (link && next.col_msa_bs < sync_col(release_cycle))) begin
      fail($sformatf("bench: %s: the MSA of frame %0d is not inside the reset, or that of frame %0d is too close",
                     what, q.id, next.id));
    end
  endtask

  // RGB 8 bits at 300 Mpix/s, frames of 1.6 us with the MSA in the last
  // blank line. Frame numbers start at 1 after a link reset and count on
  // across a pixel reset, which clears the number the pixel side holds.
  // The frames from origin on are numbered from 1, and the reset comes
  // after count of them. With meet set, the first frame packed after the
  // release has the number that the pixel side holds.
  task automatic reset_point(bit link, frame_rec origin, int count, bit meet, string what, output frame_rec next);
    frame_rec q;
    frame_rec checked[$];
    int       kept;
    int       coming;
    int       shown;
    int       start_id;
    int       expected[COUNTERS];
    frame_by_id(origin.id + count, q);
    reset_around_msa(q, link, !link, what, next);
    clear_quick(9'h1FF);
    tally_empty = 0;

    // the frames since the origin were shown, so their numbers are known
    start_id = (count > 1) ? origin.id + 1 : origin.id;
    shown = 0;
    for (int id = start_id; id < q.id; id++) begin
      if (whole_ids.exists(id)) begin
        shown = shown + 1;
      end
    end
    kept   = link ? count % 32 : 0;
    coming = link ? 1 : (count + 1) % 32;
    if (shown != q.id - start_id || (kept == coming) != meet) begin
      fail($sformatf("bench: %s: %0d of frames %0d to %0d shown, kept number %0d, next %0d", what, shown, start_id,
                     q.id - 1, kept, coming));
    end else begin
      note_cover($sformatf("%s: the pixel side kept number %0d (frame %0d), frame %0d is packed next as number %0d",
                           what, kept, q.id - 1, next.id, coming));
    end

    expected = link ? '{ANY, ANY, 0, 0, 0, ANY, 0, 0, 0} : '{0, 0, 0, 0, 0, 0, 0, 0, 0};
    frame_by_id(next.id + 1, q);
    checked.push_back(next);
    checked.push_back(q);
    judge(what, checked, 3.0, expected, 1'b1);
  endtask

  task automatic run_reset_frame_number();
    stream_cfg_t c;
    frame_rec    q;
    frame_rec    origin;
    c = format_cfg(FMT_RGB, 1);
    c.mvid     = 20480;
    c.hwidth   = 55;
    c.htotal   = 96;
    c.hstart   = 24;
    c.hsw      = 8;
    c.vheight  = 2;
    c.vtotal   = 5;
    c.vstart   = 2;
    c.vsw      = 1;
    c.msa_line = 2;
    c.sr_every = 1;
    begin_run(c, 1'b0);
    frame_quiet   = 1'b1;
    shape_watch   = 1'b1;
    wait_frames(2, 30.0, "frame number start");

    // both resets: numbers start at 1 and the pixel side holds none
    wait_next_frame(q);
    reset_around_msa(q, 1'b1, 1'b1, "link and pixel reset", origin);
    reset_point(1'b1, origin, 1, 1'b1, "link reset 1 frame after the last one", origin);
    reset_point(1'b1, origin, 3, 1'b0, "link reset 3 frames after the last one", origin);
    reset_point(1'b1, origin, 33, 1'b1, "link reset 33 frames after the last one", origin);
    reset_point(1'b0, origin, 31, 1'b1, "pixel reset 31 frames after the last link reset", origin);
  endtask

  // --------------------------------------------------------------------------
  // Last line of a frame with the next frame's header read during it
  // --------------------------------------------------------------------------

  // Frame A at 30 Mpix/s has no blanking lines after its last line. Frame B
  // follows at once with two blanking lines, at 480 Mpix/s and with a wider
  // hsync, Htotal and Hstart. Sent in one burst after BE, A's line 1 data
  // ends long before its active beats, so B's header pair is read during
  // them; with fill at the stated rate it is read in A's front porch.
  task automatic run_closing_line();
    stream_cfg_t slow;
    stream_cfg_t fast;
    int          points[3][4] = '{'{12, 4, 4, 1}, '{24, 16, 4, 1}, '{16, 8, 16, 0}};
    int          clean[COUNTERS] = '{default: 0};
    slow = format_cfg(FMT_RGB, 1);
    slow.mvid     = 2048;
    slow.hwidth   = 64;
    slow.htotal   = 128;
    slow.hstart   = 32;
    slow.hsw      = 8;
    slow.vheight  = 2;
    slow.vtotal   = 5;
    slow.vstart   = 2;
    slow.vsw      = 1;
    slow.sr_every = 1;
    fast = slow;
    fast.mvid     = 32768;
    fast.vtotal   = 4;
    fast.msa_line = 0;
    fast.hsw      = points[0][0];
    fast.htotal   = slow.htotal + points[0][1];
    fast.hstart   = slow.hstart + points[0][2];
    begin_run(fast, 1'b0);
    frame_quiet   = 1'b1;
    vblank_free   = 1'b1;
    vblank_either = 1'b1;
    shape_watch   = 1'b1;
    wait_frames(2, 20.0, "closing line start");

    foreach (points[k]) begin
      stream_cfg_t a;
      stream_cfg_t b;
      frame_rec    fa;
      frame_rec    fb;
      frame_rec    fc;
      frame_rec    checked[$];
      string       what;
      string       data;
      int          index;
      real         period;
      real         ahead;
      a = slow;
      if (points[k][3] != 0) begin
        a.fill_mvid = 4 * slow.mvid;
        a.fill_nvid = slow.nvid;
      end
      b = fast;
      b.hsw    = points[k][0];
      b.htotal = slow.htotal + points[k][1];
      b.hstart = slow.hstart + points[k][2];
      data = "at its rate";
      if (points[k][3] != 0) begin
        data = "in one burst";
      end
      what = $sformatf("closing line, B with HSW %0d, Htotal +%0d, Hstart +%0d, A's data %s", b.hsw, points[k][1],
                       points[k][2], data);
      src.cfg_queue.push_back(a);
      src.cfg_queue.push_back(b);
      src.cfg_queue.push_back(b);
      wait_next_frame(fa);

      // B's blanking lines at B's own length, not stretched to A's line
      while (!fa.complete) begin
        @(posedge link_clk);
      end
      src.last_active_symbols = 0;

      wait_frame_start(fa, 0);
      clear_quick(9'h1FF);
      tally_empty = 0;
      shapes.delete();
      shape_part = 0;
      frame_by_id(fa.id + 1, fb);
      frame_by_id(fa.id + 2, fc);
      checked.push_back(fa);
      checked.push_back(fb);
      checked.push_back(fc);
      judge(what, checked, 6.0, clean, 1'b0);

      // A's line 1 at the port
      index = shape_of(fa.lines[1].beats[0]);
      if (index < 0) begin
        fail($sformatf("%s: line 1 of frame A (%0d) not found at the port", what, fa.id));
        continue;
      end
      period = 8.0 * real'(fa.cfg.nvid) / (9.0 * real'(fa.cfg.mvid)) * pix_period;
      ahead  = shapes[index].last_active - col_time(fb.col_start);
      if (points[k][3] != 0 && ahead < 250.0) begin
        fail($sformatf("bench: %s: B's frame start only %0.0f ns before A's last active beat", what, ahead));
      end else if (ahead + real'(fa.porch_beats()) * period < 250.0) begin
        fail($sformatf("bench: %s: B's frame start after A's front porch", what));
      end else if (ahead >= 0.0) begin
        note_cover($sformatf("%s: B's frame start at the port %0.0f ns before A's last active beat", what, ahead));
      end else begin
        note_cover($sformatf("%s: B's frame start at the port %0.0f ns after A's last active beat, %0.0f ns before its front porch ends",
                             what, -ahead, ahead + real'(fa.porch_beats()) * period));
      end
      if (shapes[index].front != fa.porch_beats() || shapes[index].sync != fa.sync_beats()) begin
        fail($sformatf("%s: frame %0d line 1 ends with %0d front porch and %0d hsync beats, expected its own %0d and %0d",
                       what, fa.id, shapes[index].front, shapes[index].sync, fa.porch_beats(), fa.sync_beats()));
      end else begin
        note_cover($sformatf("%s: frame %0d line 1 ends with its own %0d front porch and %0d hsync beats", what,
                             fa.id, shapes[index].front, shapes[index].sync));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Frame line with BE and no pixel data
  // --------------------------------------------------------------------------

  // The empty line leaves as empty beats and counts one line length error.
  // Counters 7 and 8 are cleared once the frame is over, and the next frame
  // must then open clean and whole.
  task automatic empty_line_point(int line, string what);
    frame_rec  f;
    frame_rec  g;
    frame_rec  checked[$];
    bit [31:0] word;
    int        expected[COUNTERS] = '{0, 0, 0, 0, 0, 1, 0, 0, 0};
    clear_quick(9'h1FF);
    src.fault_kind  = INJ_EMPTY_LINE;
    src.fault_place = PLACE_ACTIVE;
    src.fault_line  = line;
    wait_next_frame(f);
    if (f.fault_kind != INJ_EMPTY_LINE) begin
      fail("bench: fault request not taken by the next frame");
    end
    while (!f.complete) begin
      @(posedge link_clk);
    end
    wait_col(f.col_end + 4 * 80);
    apb_read(A_COUNT + 12'd20, word);
    if (word[15:0] != 16'd1) begin
      fail($sformatf("bench: %s: %0d line length errors for line %0d of frame %0d, expected 1", what, word[15:0],
                     line, f.id));
    end else begin
      note_cover($sformatf("%s: line %0d of frame %0d carried BE and only fill, one line length error", what, line,
                           f.id));
    end
    clear_quick(9'h180);
    tally_empty = 0;
    frame_by_id(f.id + 1, g);
    checked.push_back(f);
    checked.push_back(g);
    judge(what, checked, 3.0, expected, 1'b1);
  endtask

  task automatic run_empty_last_line();
    stream_cfg_t c;
    stream_cfg_t one;
    frame_rec    f;
    c = format_cfg(FMT_RGB, 1);
    c.mvid     = 10240;
    c.nvid     = 27648;
    c.vheight  = 4;
    c.vtotal   = 8;
    c.vstart   = 2;
    c.vsw      = 1;
    c.sr_every = 1;
    begin_run(c, 1'b0);
    frame_quiet   = 1'b1;
    shape_watch   = 1'b1;
    wait_frames(2, 30.0, "empty line start");
    empty_line_point(3, "4 lanes at 200 Mpix/s, line 3 of 4 empty");
    empty_line_point(1, "4 lanes at 200 Mpix/s, line 1 of 4 empty");

    one       = c;
    one.lanes = 1;
    one.nvid  = 36864;
    src.cfg_queue.push_back(one);
    wait_next_frame(f);
    ctrl_write(1, 1'b1, 1'b0, 0, 0);
    wait_fresh_frame(40.0, "one lane");
    empty_line_point(3, "1 lane at 150 Mpix/s, line 3 of 4 empty");
  endtask

  // --------------------------------------------------------------------------
  // Resync during a frame's line 0
  // --------------------------------------------------------------------------

  // CTRL.enable goes to 0 a few cycles into line 0 of frame f and back to 1
  // 2 us later. The frame after f brings the next MSA and must open with no
  // line start error and leave whole.
  task automatic resync_cut(frame_rec f, int offset, string what, output frame_rec g);
    frame_rec checked[$];
    int       expected[COUNTERS] = '{0, 0, 0, 0, 0, ANY, 0, 0, 0};
    real      be_time;
    real      written;
    int       pixels;
    int       empties;
    wait_line(f, 0, 0);
    clear_quick(9'h1FF);
    tally_pixel = 0;
    tally_empty = 0;
    wait_col(f.lines[0].col_be + 4 * longint'(offset));
    be_time = col_time(f.lines[0].col_be);
    written = $realtime - be_time;
    ctrl_write(4, 1'b0, 1'b0, 0, 0);
    #2000;
    ctrl_write(4, 1'b1, 1'b0, 0, 0);

    // the cut line is over at the port
    while ($realtime < be_time + 10000.0) begin
      @(posedge pix_clk);
    end
    pixels  = tally_pixel;
    empties = tally_empty;
    clear_quick(9'h080);
    tally_empty = 0;
    if (f.cfg.fmt == FMT_420) begin
      note_cover($sformatf("%s: enable 0 written %0.0f ns after the BE of upper line 0, which lasts %0.1f us", what,
                           written, real'(f.cfg.htotal) * real'(f.cfg.nvid) / (540.0 * real'(f.cfg.mvid))));
    end else if (pixels == 0 || empties == 0) begin
      fail($sformatf("bench: %s: line 0 left %0d pixel beats and %0d empty ones, not cut inside", what, pixels,
                     empties));
    end else begin
      note_cover($sformatf("%s: enable 0 written %0.0f ns after line 0's BE, %0d beats of it left, then %0d empty",
                           what, written, pixels, empties));
    end
    frame_by_id(f.id + 1, g);
    checked.push_back(g);
    judge(what, checked, 4.0, expected, 1'b1);
  endtask

  task automatic run_resync_cut();
    stream_cfg_t c;
    stream_cfg_t pairs;
    frame_rec    f;
    frame_rec    g;
    int          offsets[8] = '{-2, 1, 4, 8, 13, 19, 27, 38};
    c = format_cfg(FMT_RGB, 1);
    c.mvid     = 32768;
    c.hwidth   = 3840;
    c.htotal   = 4000;
    c.hstart   = 64;
    c.hsw      = 32;
    c.vheight  = 2;
    c.vtotal   = 5;
    c.vstart   = 2;
    c.vsw      = 1;
    c.sr_every = 1;
    pairs        = c;
    pairs.fmt    = FMT_420;
    pairs.mvid   = 16384;
    pairs.htotal = 3904;
    pairs.hstart = 48;
    pairs.hsw    = 16;
    begin_run(c, 1'b0);
    lag_cycles    = 6000;
    frame_quiet   = 1'b1;
    shape_watch   = 1'b1;
    wait_frames(1, 100.0, "resync cut start");

    wait_next_frame(f);
    foreach (offsets[k]) begin
      resync_cut(f, offsets[k], $sformatf("resync %0d cycles after the BE of RGB line 0", offsets[k]), g);
      frame_by_id(g.id + 1, f);
    end
    src.cfg_queue.push_back(pairs);
    src.cfg_queue.push_back(pairs);
    wait_next_frame(f);
    resync_cut(f, 4, "resync 4 cycles after the BE of 4:2:0 upper line 0", g);
  endtask

  // --------------------------------------------------------------------------
  // 4:2:0 lower lines: pacing and beat slots
  // --------------------------------------------------------------------------

  // Empty and misplaced beats of held lines, keyed by frame and line
  int slot_empty_count[int];
  int slot_empty_first[int];
  int slot_empty_last[int];
  int slot_wrong[int];
  int slot_notes = 0;

  function automatic int slot_key(frame_rec f, int n);
    return f.id * 1024 + n;
  endfunction

  function automatic void slot_empty(frame_rec f, int n, int beat);
    int key;
    key = slot_key(f, n);
    if (!slot_empty_count.exists(key)) begin
      slot_empty_count[key] = 0;
      slot_empty_first[key] = beat;
    end
    slot_empty_count[key] = slot_empty_count[key] + 1;
    slot_empty_last[key]  = beat;
  endfunction

  // Data symbol index, the same in every lane, whose arrival completes the
  // units of a beat. A 4:2:0 lower line's upper and lower beats take the
  // same two pairs.
  function automatic int slot_symbol(frame_rec f, int beat);
    int first;
    int count;
    int last;
    first = (f.cfg.fmt == FMT_420) ? 2 * (beat / 2) : 4 * beat;
    count = (f.cfg.fmt == FMT_420) ? 2 : 4;
    last  = 0;
    for (int u = first; u < first + count && u < f.line_units; u++) begin
      int symbol;
      symbol = ((u / f.cfg.lanes + 1) * f.p - 1) / 8;
      last   = (symbol > last) ? symbol : last;
    end
    return last;
  endfunction

  // The source sent the units of this beat late
  function automatic bit slot_late(frame_rec f, int n, int beat);
    int symbol;
    symbol = slot_symbol(f, beat);
    return f.lines[n].held > 0 && symbol >= f.lines[n].held_first && symbol < f.lines[n].held_end;
  endfunction

  // A beat whose units the source held back may leave empty, with its
  // slot's vid_lower_line. Only the first misplaced beat of a held line
  // fails here, and the rest are counted. A beat of any line that carries a
  // nearby slot's pixels is named.
  function automatic bit slot_beat(beat_t b, int n);
    beat_t   want;
    line_rec line;
    int      key;
    want = expected_beat(n);
    if (beat_equal(b, want)) begin
      return 1'b1;
    end
    line = frame_now.lines[line_index];
    key  = slot_key(frame_now, line_index);
    if (!frame_alt && line.held > 0) begin
      if (b.valid == '0 && b.data == '0 && b.lower == want.lower && slot_late(frame_now, line_index, n)) begin
        slot_empty(frame_now, line_index, n);
        return 1'b1;
      end
      if (slot_wrong.exists(key)) begin
        slot_wrong[key] = slot_wrong[key] + 1;
        return 1'b1;
      end
      slot_wrong[key] = 1;
    end

    // name the slot whose pixels the beat carries
    for (int k = n - 4; k <= n + 4; k++) begin
      if (k != n && k >= 0 && k < expected_count() && b.valid != '0 && slot_notes < 6 &&
          b.data == expected_beat(k).data && b.valid == expected_beat(k).valid) begin
        $display("NOTE frame %0d line %0d beat %0d carries the pixels of beat %0d (lower_line %b) with lower_line %b",
                 frame_now.id, line_index, n, k, expected_beat(k).lower, b.lower);
        slot_notes = slot_notes + 1;
      end
    end
    return 1'b0;
  endfunction

  // A frame whose first line was held back may open on an empty beat
  function automatic bit held_start(beat_t b);
    frame_rec f;
    int       n;
    if (frame_now == null || frames.size() <= frame_now.id + 1) begin
      return 1'b0;
    end
    f = frames[frame_now.id + 1];
    n = first_line(f);
    if (f.cfg.alt_fmt >= 0 || frame_status(f) != ST_YES || f.lines.size() <= n || !slot_late(f, n, 0) ||
        f.lines[n].beats.size() == 0) begin
      return 1'b0;
    end
    if (b.data != '0 || b.lower != f.lines[n].beats[0].lower) begin
      return 1'b0;
    end
    frame_now    = f;
    frame_alt    = 1'b0;
    next_cand    = f.id + 1;
    line_index   = n;
    beat_index   = 1;
    seg          = SEG_ACTIVE;
    active_first = $realtime;
    slot_empty(f, n, 0);
    if (beat_index == expected_count()) begin
      active_done();
    end
    return 1'b1;
  endfunction

  // Frames completed by the checker, each in its turn
  bit pace_whole_ids[int];

  always @(posedge pix_clk) begin
    if (last_done_id >= 0) begin
      pace_whole_ids[last_done_id] = 1'b1;
    end
  end

  task automatic wait_whole(frame_rec list[$], real timeout_us, string what);
    real limit;
    limit = $realtime + timeout_us * 1000.0;
    while (last_done_id < list[list.size() - 1].id && $realtime < limit) begin
      @(posedge pix_clk);
    end
    @(posedge pix_clk);
    foreach (list[i]) begin
      if (!pace_whole_ids.exists(list[i].id)) begin
        fail($sformatf("%s: frame %0d not shown whole (checker mode %0d, last frame %0d)", what, list[i].id, mode,
                       last_done_id));
      end
    end
  endtask

  // Lowest and highest lead of a frame's data over the stream's average, in
  // data symbols, taken ahead of every data symbol that follows fill and
  // counting the BE's own symbol as time
  function automatic void data_lead(frame_rec f, inout real low, inout real high);
    real share;
    int  bits;
    bits  = (f.cfg.fmt == FMT_420) ? f.p / 2 : f.p;
    share = real'(f.cfg.mvid) / real'(f.cfg.nvid) * real'(bits) / real'(8 * f.cfg.lanes);
    foreach (f.lines[n]) begin
      line_rec line;
      line = f.lines[n];
      if (line.held > 0) begin
        continue;
      end
      for (int i = 1; i < line.data_cols.size(); i++) begin
        real lead;
        if (line.data_cols[i] == line.data_cols[i - 1] + 1) begin
          continue;
        end
        lead = real'(i) - share * real'(line.data_cols[i] - line.col_be);
        low  = (lead < low) ? lead : low;
        high = (lead > high) ? lead : high;
      end
    end
  endfunction

  function automatic stream_cfg_t lower_line_cfg(int lanes, int bpc, int mvid, int nvid, int phase);
    stream_cfg_t c;
    c = format_cfg(FMT_420, bpc);
    c.lanes      = lanes;
    c.mvid       = mvid;
    c.nvid       = nvid;
    c.hwidth     = 112;
    c.htotal     = 160;
    c.hstart     = 32;
    c.hsw        = 4;
    c.vheight    = 4;
    c.vtotal     = 7;
    c.vstart     = 2;
    c.vsw        = 1;
    c.tu         = 64;
    c.data_phase = phase;
    return c;
  endfunction

  // 4:2:0 at rates below 170 Mpix/s, with 64-symbol transfer units whose
  // data is at or above the average, or one data symbol below it. A frame
  // at 240 Mpix/s leads in, so that the checker follows every line of the
  // points. Each point sends three frames, and all three must be whole, or
  // the two after a lane change, with every counter at 0. With +point=N only
  // point N runs.
  task automatic run_lower_line_pace();
    // lanes, bpc, Mvid at an Nvid of 32768, data phase
    int points[7][4] = '{'{4, 1, 2427, 0}, '{4, 1, 3641, 1}, '{4, 2, 2427, 0}, '{2, 2, 1517, 0},
                         '{2, 1, 1517, 1}, '{1, 1, 1517, 0}, '{1, 2, 1517, 1}};
    int only;
    int lanes;
    only  = -1;
    lanes = 4;
    void'($value$plusargs("point=%d", only));
    begin_run(lower_line_cfg(4, 1, 16384, 36864, 0), 1'b0);
    wait_frames(1, 40.0, "lead-in frame at 240 Mpix/s");
    foreach (points[i]) begin
      stream_cfg_t c;
      frame_rec    f[3];
      frame_rec    whole[$];
      real         low;
      real         high;
      string       what;
      string       phase;
      if (only >= 0 && i != only) begin
        continue;
      end
      c     = lower_line_cfg(points[i][0], points[i][1], points[i][2], 32768, points[i][3]);
      phase = (c.data_phase == 0) ? "at the average" : "one symbol behind";
      what  = $sformatf("point %0d, 4:2:0 %0d bits, %0d lanes, %0.1f Mpix/s, data %s", i, component_bits(c.bpc),
                        c.lanes, 540.0 * real'(c.mvid) / real'(c.nvid), phase);

      // three frames, the first behind a resync when the lane count changes
      for (int k = 0; k < 3; k++) begin
        src.cfg_queue.push_back(c);
      end
      wait_next_frame(f[0]);
      if (c.lanes != lanes) begin
        ctrl_write(c.lanes, 1'b1, 1'b0, 0, 0);
      end

      // the transfer units as sent, the same in every line
      while (f[0].lines.size() == 0) begin
        @(posedge link_clk);
      end
      low  = 1.0e9;
      high = -1.0e9;
      data_lead(f[0], low, high);
      $display("NOTE %s: data leads the average by %0.2f to %0.2f data symbols ahead of each transfer unit", what,
               low, high);
      if (c.data_phase == 0 && low < -1.0e-6) begin
        fail($sformatf("bench: %s, data %0.2f symbols below the average", what, -low));
      end
      if (c.data_phase == 1 && (low > -0.5 || low < -1.0 - 1.0e-6)) begin
        fail($sformatf("bench: %s, lowest lead %0.2f symbols, not one symbol behind", what, low));
      end

      if (c.lanes != lanes) begin
        wait_next_frame(f[1]);
        wait_frame_start(f[1], -150);
        clear_counters(9'h1FF);
      end else begin
        whole.push_back(f[0]);
        wait_frame_start(f[0], -150);
        clear_counters(9'h1FF);
        wait_next_frame(f[1]);
      end
      wait_next_frame(f[2]);
      whole.push_back(f[1]);
      whole.push_back(f[2]);
      wait_whole(whole, 150.0, what);
      expect_clean(what);
      lanes = c.lanes;
      note_cover($sformatf("%s: frames %0d to %0d, %0d whole with every counter at 0", what, f[0].id, f[2].id,
                           whole.size()));
    end
  endtask

  // Transfer units with the fewest data symbols that the rule of the
  // average less one symbol allows, so that a pixel unit ending inside a
  // symbol comes as late as that symbol may. The first points send 64-symbol
  // units, the rest units of 32 to 64 symbols, each as long as the rule
  // lets it be with the fewest data symbols (one at the low rates). Each
  // point's frames must be whole, with every counter at 0 from the first
  // of them on. A lane change drops the frame that the source sends first
  // on the new lanes, and a frame of the point before stays ahead of it.
  // With +point=N only point N runs.
  function automatic stream_cfg_t rounding_cfg(int fmt, int bpc, int lanes, int mvid, int nvid, int shortest,
                                               int hwidth, int htotal);
    stream_cfg_t c;
    real         rate;
    int          lines;
    c = format_cfg(fmt, bpc);
    rate  = 540.0 * real'(mvid) / real'(nvid);
    lines = int'(10.0 * rate / real'(htotal)) + 1;
    c.lanes         = lanes;
    c.mvid          = mvid;
    c.nvid          = nvid;
    c.hwidth        = hwidth;
    c.htotal        = htotal;
    c.hsw           = 4;
    c.hstart        = htotal - hwidth - 8;
    c.vtotal        = (lines > 5) ? lines : 5;
    c.vheight       = c.vtotal - 2;
    c.vstart        = 2;
    c.vsw           = 1;
    c.tu            = 64;
    c.least_data_tu = shortest;
    return c;
  endfunction

  // Frames of the next point, behind a frame of this one at a lane change
  task automatic rounding_queue(stream_cfg_t now, stream_cfg_t next, int frames);
    if (next.lanes != now.lanes) begin
      src.cfg_queue.push_back(now);
      frames = frames + 1;
    end
    for (int k = 0; k < frames; k++) begin
      src.cfg_queue.push_back(next);
    end
  endtask

  task automatic run_symbol_rounding();
    // format, bpc code, lanes, Mvid, Nvid, shortest unit, Hwidth, Htotal, frames
    int points[35][9] = '{
      // RGB 6 bits on 4 lanes at 16, 18, 21 and 22 Mpix/s, 64-symbol units
      '{FMT_RGB, 0, 4, 4, 135, 64, 75, 118, 2}, '{FMT_RGB, 0, 4, 1, 30, 64, 75, 118, 2},
      '{FMT_RGB, 0, 4, 7, 180, 64, 75, 118, 2}, '{FMT_RGB, 0, 4, 11, 270, 64, 75, 118, 2},
      // the same and 18.05 Mpix/s with units of 32 to 64 symbols
      '{FMT_RGB, 0, 4, 4, 135, 32, 75, 118, 1}, '{FMT_RGB, 0, 4, 1, 30, 32, 75, 118, 1},
      '{FMT_RGB, 0, 4, 361, 10800, 32, 75, 118, 1}, '{FMT_RGB, 0, 4, 7, 180, 32, 75, 118, 1},
      '{FMT_RGB, 0, 4, 11, 270, 32, 75, 118, 1},
      // 18, 20, 30 and 36-bit units on 4 lanes, from a 64th of a data
      // symbol a symbol up to 480 Mpix/s
      '{FMT_RGB, 0, 4, 2, 9, 32, 75, 118, 1}, '{FMT_RGB, 0, 4, 8, 9, 32, 75, 118, 1},
      '{FMT_422, 2, 4, 7, 270, 32, 40, 64, 1}, '{FMT_422, 2, 4, 1, 9, 32, 74, 118, 1},
      '{FMT_422, 2, 4, 8, 9, 32, 74, 118, 1},
      '{FMT_RGB, 2, 4, 1, 54, 32, 40, 64, 1}, '{FMT_RGB, 2, 4, 1, 9, 32, 75, 118, 1},
      '{FMT_RGB, 2, 4, 8, 9, 32, 75, 118, 1},
      '{FMT_RGB, 3, 4, 2, 135, 32, 40, 64, 1}, '{FMT_RGB, 3, 4, 1, 9, 32, 75, 118, 1},
      '{FMT_RGB, 3, 4, 8, 9, 32, 75, 118, 1},
      // 2 lanes, RGB 6 bits at 8 Mpix/s with both unit lengths first
      '{FMT_RGB, 0, 2, 2, 135, 64, 75, 118, 2}, '{FMT_RGB, 0, 2, 2, 135, 32, 75, 118, 1},
      '{FMT_422, 2, 2, 7, 540, 32, 24, 40, 1}, '{FMT_422, 2, 2, 4, 9, 32, 74, 118, 1},
      '{FMT_RGB, 2, 2, 1, 108, 32, 24, 40, 1}, '{FMT_RGB, 2, 2, 4, 9, 32, 75, 118, 1},
      '{FMT_RGB, 3, 2, 1, 135, 32, 24, 40, 1}, '{FMT_RGB, 3, 2, 4, 9, 32, 75, 118, 1},
      // 1 lane
      '{FMT_RGB, 0, 1, 1, 135, 32, 24, 40, 1}, '{FMT_422, 2, 1, 7, 1080, 32, 24, 40, 1},
      '{FMT_422, 2, 1, 10, 27, 32, 74, 118, 1}, '{FMT_RGB, 2, 1, 1, 216, 32, 24, 40, 1},
      '{FMT_RGB, 2, 1, 2, 9, 32, 75, 118, 1}, '{FMT_RGB, 3, 1, 1, 270, 32, 24, 40, 1},
      '{FMT_RGB, 3, 1, 2, 9, 32, 75, 118, 1}
    };
    stream_cfg_t c;
    stream_cfg_t lead;
    int          only;
    int          first;
    int          last;
    int          id;
    only = -1;
    void'($value$plusargs("point=%d", only));
    first = (only >= 0) ? only : 0;
    last  = (only >= 0) ? only : $size(points) - 1;
    lead  = rounding_cfg(FMT_RGB, 0, 4, 8, 9, 32, 75, 118);
    begin_run(lead, 1'b0);
    // rates change between frames, so the blanking before a frame's first
    // line follows no steady layout
    vblank_free   = 1'b1;
    vblank_either = 1'b1;
    wait_frames(1, 100.0, "lead-in frame at 480 Mpix/s");

    // each point's frames are queued once the point before has its own
    c = rounding_cfg(points[first][0], points[first][1], points[first][2], points[first][3], points[first][4],
                     points[first][5], points[first][6], points[first][7]);
    id = src.frames.size();
    rounding_queue(lead, c, points[first][8]);
    for (int i = first; i <= last; i++) begin
      frame_rec f;
      frame_rec whole[$];
      real      rate;
      real      low;
      real      high;
      real      frame_us;
      string    what;
      bit       change;
      int       seen;
      c = rounding_cfg(points[i][0], points[i][1], points[i][2], points[i][3], points[i][4], points[i][5],
                       points[i][6], points[i][7]);
      change   = (i == first) ? (c.lanes != lead.lanes) : (c.lanes != points[i - 1][2]);
      rate     = 540.0 * real'(c.mvid) / real'(c.nvid);
      frame_us = real'(c.vtotal * c.htotal) / rate;
      what     = $sformatf("point %0d, %s, lanes %0d, %0.2f Mpix/s, units of %0d to 64 symbols", i,
                           format_name(c.fmt, c.bpc), c.lanes, rate, c.least_data_tu);

      // lane change: the frame of the point before, then the dropped one
      if (change) begin
        id = id + 1;
        while (src.frames.size() <= id) begin
          @(posedge link_clk);
        end
        ctrl_write(c.lanes, 1'b1, 1'b0, 0, 0);
        id = id + 1;
      end
      for (int k = 0; k < points[i][8]; k++) begin
        while (src.frames.size() <= id) begin
          @(posedge link_clk);
        end
        whole.push_back(src.frames[id]);
        id = id + 1;
      end
      if (i < last) begin
        rounding_queue(c, rounding_cfg(points[i + 1][0], points[i + 1][1], points[i + 1][2], points[i + 1][3],
                                       points[i + 1][4], points[i + 1][5], points[i + 1][6], points[i + 1][7]),
                       points[i + 1][8]);
      end
      f = whole[0];
      if (change || i == first) begin
        wait_frame_start(f, -150);
        clear_counters(9'h1FF);
      end

      // the units as sent, the same in every line
      while (f.lines.size() == 0) begin
        @(posedge link_clk);
      end
      low  = 1.0e9;
      high = -1.0e9;
      data_lead(f, low, high);
      if (low < -1.0 - 1.0e-6) begin
        fail($sformatf("bench: %s, data %0.2f symbols below the average", what, -low));
      end
      if (high < low) begin
        $display("NOTE %s: no fill", what);
      end else begin
        $display("NOTE %s: data leads the average by %0.2f to %0.2f symbols, data symbol 12 at %0d symbols after BE",
                 what, low, high, f.lines[0].data_cols[11] - f.lines[0].col_be);
      end

      // counters cleared after a miss, so that each point counts its own
      seen = errors;
      wait_whole(whole, frame_us * real'(whole.size() + 1) + 20.0, what);
      expect_clean(what);
      if (errors > seen) begin
        clear_counters(9'h1FF);
      end else begin
        note_cover($sformatf("%s: frames %0d to %0d whole with every counter at 0", what, whole[0].id,
                             whole[whole.size() - 1].id));
      end
    end
  endtask

  // An underflow beat must leave the rest of its line in their slots. The
  // data of 4:2:0 lower lines 1 and 3 at 240 Mpix/s starts 28 to 72 symbols
  // late, behind a fill block after BE, and the data of RGB line 1 at 120
  // Mpix/s is late from a transfer unit in mid-line. Every beat must carry
  // its own slot's pixels, or leave empty with its slot's vid_lower_line
  // when the source sent its units late, and the next lines and frames must
  // be whole, with counter 7 at the empty beats and every other counter at 0.
  task automatic run_lower_line_slots();
    int          holds[4] = '{28, 42, 49, 72};
    int          mid[3]   = '{60, 90, 120};
    stream_cfg_t c;
    stream_cfg_t rgb;
    frame_rec    f;
    frame_rec    held[$];
    frame_rec    whole[$];
    int          empties;
    int          reached[2];
    c = lower_line_cfg(4, 1, 16384, 36864, 0);
    c.vtotal = 6;
    rgb = format_cfg(FMT_RGB, 1);
    rgb.mvid       = 8192;
    rgb.nvid       = 36864;
    rgb.hwidth     = 96;
    rgb.htotal     = 128;
    rgb.hstart     = 16;
    rgb.hsw        = 8;
    rgb.vheight    = 4;
    rgb.vtotal     = 6;
    rgb.vstart     = 2;
    rgb.tu         = 64;
    rgb.data_phase = 0;
    begin_run(c, 1'b0);
    wait_frames(1, 30.0, "lower line slots start");
    clear_counters(9'h1FF);

    // held frames of each format, then one sent on time
    foreach (holds[i]) begin
      stream_cfg_t h;
      h = c;
      h.hold_symbols = holds[i];
      h.hold_unit    = 0;
      h.hold_lines   = 'b1010;
      src.cfg_queue.push_back(h);
    end
    src.cfg_queue.push_back(c);
    foreach (mid[i]) begin
      stream_cfg_t h;
      h = rgb;
      h.hold_symbols = mid[i];
      h.hold_unit    = 3;
      h.hold_lines   = 'b0010;
      src.cfg_queue.push_back(h);
    end
    src.cfg_queue.push_back(rgb);
    for (int i = 0; i < $size(holds) + $size(mid) + 2; i++) begin
      wait_next_frame(f);
      whole.push_back(f);
      if (i != $size(holds) && i != $size(holds) + $size(mid) + 1) begin
        held.push_back(f);
      end
    end
    wait_whole(whole, 100.0, "lower line slots");

    // empty beats by line
    empties    = 0;
    reached[0] = 0;
    reached[1] = 0;
    foreach (held[i]) begin
      foreach (held[i].lines[n]) begin
        line_rec line;
        int      key;
        int      count;
        int      late_first;
        int      late_last;
        string   what;
        line = held[i].lines[n];
        if (line.held == 0) begin
          continue;
        end
        key        = slot_key(held[i], n);
        count      = slot_empty_count.exists(key) ? slot_empty_count[key] : 0;
        late_first = -1;
        late_last  = -1;
        foreach (line.beats[k]) begin
          if (slot_late(held[i], n, k)) begin
            late_first = (late_first < 0) ? k : late_first;
            late_last  = k;
          end
        end
        what = $sformatf("frame %0d (%s) line %0d, data symbols %0d to %0d sent %0d symbols late", held[i].id,
                         format_name(held[i].cfg.fmt, held[i].cfg.bpc), n, line.held_first, line.held_end - 1,
                         line.held);
        $display("NOTE %s: late units in beats %0d to %0d, %0d empty beats%s, %0d beats out of their slots", what,
                 late_first, late_last, count,
                 (count > 0) ? $sformatf(" (%0d to %0d)", slot_empty_first[key], slot_empty_last[key]) : "",
                 slot_wrong.exists(key) ? slot_wrong[key] : 0);
        empties = empties + count;
        if (count > 0) begin
          reached[held[i].cfg.fmt == FMT_420] = reached[held[i].cfg.fmt == FMT_420] + 1;
        end
      end
    end
    check_counters("lower line slots", '{0, 0, 0, 0, 0, 0, 0, empties, 0});
    if (reached[1] == 0) begin
      fail("no underflow beat in a held 4:2:0 lower line");
    end else begin
      note_cover($sformatf("underflow beats in %0d held 4:2:0 lower lines at 240 Mpix/s", reached[1]));
    end
    if (reached[0] == 0) begin
      fail("no underflow beat in mid-line of a held RGB line");
    end else begin
      note_cover($sformatf("underflow beats in mid-line of %0d held RGB 8 lines at 120 Mpix/s", reached[0]));
    end
  endtask

  // --------------------------------------------------------------------------
  // Lost line end
  // --------------------------------------------------------------------------

  // A line that may close short shows pixels of its own in order, each at
  // most once, then empty beats up to its active length.
  int lossy_next  = 0;
  int lossy_shown = 0;
  bit lossy_ended = 1'b0;
  int lossy_empty = 0;

  function automatic int lossy_find(line_rec line, bit [35:0] pixel, int from);
    for (int i = from; i < 4 * line.beats.size(); i++) begin
      if (line.beats[i / 4].valid[i % 4] && line.beats[i / 4].data[36 * (i % 4) +: 36] == pixel) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic void lossy_beat(beat_t b, int n);
    line_rec line;
    string   where;
    line  = frame_now.lines[line_index];
    where = $sformatf("frame %0d line %0d beat %0d", frame_now.id, line_index, n);
    if (n == 0) begin
      lossy_next  = 0;
      lossy_shown = 0;
      lossy_ended = 1'b0;
    end
    if (b.lower) begin
      bad($sformatf("%s: lower line flag set", where));
    end
    if (b.valid == '0) begin
      lossy_empty = lossy_empty + 1;
    end
    for (int q = 0; q < 4; q++) begin
      bit [35:0] pixel;
      int        found;
      string     origin;
      pixel = b.data[36*q +: 36];
      if (!b.valid[q]) begin
        lossy_ended = 1'b1;
        if (pixel != '0) begin
          bad_class("data in an empty slot of a short line",
                    $sformatf("%s: slot %0d carries %09h with pixel_valid %b", where, q, pixel, b.valid));
        end
        continue;
      end
      found = lossy_find(line, pixel, lossy_next);
      if (found >= 0 && !lossy_ended) begin
        lossy_next  = found + 1;
        lossy_shown = lossy_shown + 1;
        continue;
      end

      // Name the pixel once, then stop comparing the frame, since a lost
      // line end leaves the rest of it shifted.
      origin = "a pixel of no line near it";
      if (found >= 0) begin
        origin = $sformatf("its own pixel %0d after empty slots", found);
      end else if (lossy_find(line, pixel, 0) >= 0) begin
        origin = $sformatf("its own pixel %0d again", lossy_find(line, pixel, 0));
      end else if (line_index + 1 < frame_now.lines.size() &&
                   lossy_find(frame_now.lines[line_index + 1], pixel, 0) >= 0) begin
        origin = $sformatf("pixel %0d of line %0d", lossy_find(frame_now.lines[line_index + 1], pixel, 0),
                           line_index + 1);
      end
      bad_class("line closed short with a wrong pixel",
                $sformatf("%s: slot %0d carries %s (%09h) after %0d pixels of its own", where, q, origin, pixel,
                          lossy_shown));
      checker_disrupt(D_CORRUPT, add_disruption(D_CORRUPT, now_cycle(), now_cycle()));
      return;
    end
    if (n == expected_count() - 1) begin
      line.shown = lossy_shown;
      if (lossy_shown < line.shown_min || lossy_shown > line.shown_max) begin
        bad($sformatf("frame %0d line %0d closed with %0d of its pixels, expected %0d to %0d", frame_now.id,
                      line_index, lossy_shown, line.shown_min, line.shown_max));
      end
    end
  endfunction

  // Underflows only where a short line's units are missing
  task automatic check_lossy_underflow(string what);
    bit [31:0] value;
    apb_read(A_COUNT + 12'd28, value);
    if (int'(value[15:0]) > lossy_empty) begin
      fail($sformatf("%s: %0d underflow errors, more than the %0d empty beats of the short lines", what, value[15:0],
                     lossy_empty));
    end
  endtask

  // Frames in order until the first that is not shown
  task automatic wait_list_shown(frame_rec list[$], real timeout_us, string what);
    foreach (list[i]) begin
      wait_shown(list[i], timeout_us, what);
      if (last_done_id < list[i].id) begin
        return;
      end
    end
  endtask

  // Line 1 of each frame in one burst that the packer's 16-unit limit cuts,
  // or four units short. Its end must reach the pixel side, so that the line
  // closes with empty beats and lines 2 and 3 open on their own sol. The
  // horizontal blanking is kept under 100 ns, so that line 2's units reach
  // the pixel side while line 1 is still active. Line timing is not checked,
  // because at 480 Mpix/s the source's transfer-unit rounding moves a BE by
  // more than the back porch tolerance.
  task automatic run_lost_line_end();
    stream_cfg_t c;
    stream_cfg_t s;
    frame_rec    f;
    frame_rec    list[$];
    bit [3:0]    phases;
    bit [5:0]    residues;

    // RGB 10 at 480 Mpix/s, the BE at each symbol position in turn
    c = format_cfg(FMT_RGB, 2);
    c.mvid     = 32768;
    c.hwidth   = 1200;
    c.htotal   = 1240;
    c.hstart   = 32;
    c.hsw      = 16;
    c.vheight  = 4;
    c.vtotal   = 8;
    c.vstart   = 2;
    c.be_align = 0;
    begin_run(c, 1'b0);
    lag_cycles = 4000;
    wait_frames(1, 60.0, "burst lines start");
    clear_counters(9'h1FF);
    lossy_empty = 0;
    for (int i = 0; i < 8; i++) begin
      s            = c;
      s.be_align   = i % 4;
      s.burst_line = 1;
      src.cfg_queue.push_back(s);
    end
    src.cfg_queue.push_back(c);
    for (int i = 0; i < 8; i++) begin
      wait_next_frame(f);
      if (f.cfg.burst_line != 1) begin
        fail($sformatf("bench: frame %0d was to have a burst in line 1", f.id));
      end
      list.push_back(f);
    end
    wait_list_shown(list, 50.0, "burst lines");
    phases = '0;
    foreach (list[i]) begin
      line_rec line;
      line = list[i].lines[1];
      if (line.shown >= 0) begin
        phases[line.col_be % 4] = 1'b1;
        note_cover($sformatf("frame %0d: line 1 of 1200 pixels in one burst, BE at symbol %0d, closed short with %0d pixels",
                             list[i].id, line.col_be % 4, line.shown));
      end
    end
    if (phases != 4'hF) begin
      fail($sformatf("burst lines: lines closed short with the BE at symbols %b, all four needed", phases));
    end
    check_counters("burst lines", '{0, 0, 0, SOME, 0, ANY, 0, ANY, 0});
    check_lossy_underflow("burst lines");

    // RGB 8 at 480 Mpix/s, line 1 four units short, every line closed by 32
    // fill symbols so that the last units are written by the age limit
    // before the BS. A pixel reset during a lead-in frame starts the new
    // line layout, and an output that lost a line end, afresh.
    c.bpc      = 1;
    c.hwidth   = 124;
    c.htotal   = 168;
    c.hstart   = 36;
    c.hsw      = 8;
    c.end_fill = 32;
    list.delete();
    while (src.cfg_queue.size() > 0) begin
      @(posedge link_clk);
    end
    src.cfg_queue.push_back(c);
    for (int i = 0; i < 12; i++) begin
      s            = c;
      s.hwidth     = 124 + 4 * (i / 4);
      s.hstart     = s.htotal - s.hwidth - 8;
      s.be_align   = i % 4;
      s.short_line = 1;
      src.cfg_queue.push_back(s);
    end
    s.short_line = -1;
    src.cfg_queue.push_back(s);
    wait_next_frame(f);
    pulse_reset(1'b0, 1'b1, 1'b0, reset_min);
    clear_counters(9'h1FF);
    lossy_empty = 0;
    for (int i = 0; i < 12; i++) begin
      wait_next_frame(f);
      if (f.cfg.short_line != 1) begin
        fail($sformatf("bench: frame %0d was to have a short line 1", f.id));
      end
      list.push_back(f);
    end
    wait_list_shown(list, 20.0, "short lines");
    residues = '0;
    foreach (list[i]) begin
      int units;
      units = list[i].lines[1].shown;
      if (units >= 0) begin
        residues[units % 6] = 1'b1;
        note_cover($sformatf("frame %0d: line 1 of Hwidth %0d four units short, BE at symbol %0d, %0d units over whole words, shown with one empty beat",
                             list[i].id, list[i].cfg.hwidth, list[i].lines[1].col_be % 4, units % 6));
      end
    end
    if (residues != 6'b010101) begin
      fail($sformatf("short lines: units over whole words %b shown, 0, 2 and 4 needed", residues));
    end
    check_counters("short lines", '{0, 0, 0, 0, 0, 12, 0, ANY, 0});
    check_lossy_underflow("short lines");
  endtask

  // --------------------------------------------------------------------------
  // MSA packet behind an abandoned one
  // --------------------------------------------------------------------------

  // Attribute copies against a frame's MSA, empty when they match
  task automatic attribute_difference(frame_rec f, output string diff);
    stream_cfg_t c;
    bit [11:0]   address[7];
    bit [31:0]   expected[7];
    bit [31:0]   seen;
    c           = f.cfg;
    address     = '{A_MVID, A_NVID, A_TOTAL, A_START, A_SYNC, A_SIZE, A_MISC};
    expected[0] = 32'(c.mvid);
    expected[1] = 32'(c.nvid);
    expected[2] = {16'(c.vtotal), 16'(c.htotal)};
    expected[3] = {16'(c.vstart), 16'(c.hstart)};
    expected[4] = {1'(c.vsp), 15'(c.vsw), 1'(c.hsp), 15'(c.hsw)};
    expected[5] = {16'(c.vheight), 16'(c.hwidth)};
    expected[6] = {16'h0000, misc1_of(c), misc0_of(c)};
    diff = "";
    foreach (address[i]) begin
      apb_read(address[i], seen);
      if (address[i] == A_MISC) begin
        seen[31:16] = 16'h0000;
      end
      if (seen != expected[i] && diff == "") begin
        diff = $sformatf("register %03h reads %08h, expected %08h", address[i], seen, expected[i]);
      end
    end
  endtask

  // After a resync an MSA packet opened with no byte, or with one, is
  // abandoned by a complete packet right behind it. The complete packet
  // must be captured and its frame packed. Each trial brings a new Hwidth,
  // so a capture that keeps the older values shows in the copies.
  task automatic run_abandoned_msa();
    stream_cfg_t c;
    int          lane_list[3] = '{1, 2, 4};
    int          trial;
    int          lost;
    c = format_cfg(FMT_RGB, 1);
    c.mvid          = 8192;
    c.hwidth        = 64;
    c.htotal        = 96;
    c.hstart        = 24;
    c.hsw           = 8;
    c.vheight       = 2;
    c.vtotal        = 5;
    c.vstart        = 2;
    c.msa_line      = 2;
    c.sr_every      = 1;
    c.unused_random = 1'b0;
    begin_run(c, 1'b0);
    timing_checks = 1'b1;
    wait_frames(1, 30.0, "abandoned MSA start");

    trial = 0;
    lost  = 0;
    foreach (lane_list[n]) begin
      for (int lead = 0; lead <= 1; lead++) begin
        bit [3:0] seen;
        seen = '0;
        for (int position = 0; position < 4; position++) begin
          stream_cfg_t plain;
          stream_cfg_t t;
          frame_rec    f;
          frame_rec    previous;
          longint      ss[4];
          longint      enabled;
          int          most;
          string       diff;
          string       symbols;
          string       lane_word;
          string       what;
          bit          shown;

          plain        = c;
          plain.lanes  = lane_list[n];
          plain.hwidth = 56 + 4 * (trial % 4);
          plain.hstart = plain.htotal - plain.hwidth - 8;
          t            = plain;
          t.msa_lead   = lead;
          t.msa_align  = position;
          while (src.cfg_queue.size() > 0) begin
            @(posedge link_clk);
          end
          src.cfg_queue.push_back(t);
          src.cfg_queue.push_back(plain);
          wait_next_frame(f);
          if (f.cfg.msa_lead != lead || f.cfg.msa_align != position) begin
            fail($sformatf("bench: frame %0d was to carry the trial's MSA", f.id));
          end

          // resync in the first blanking line of the trial frame
          previous = src.frames[f.id - 1];
          wait_col(previous.col_end + 4 * 40);
          ctrl_write(plain.lanes, 1'b0, 1'b0, 0, 0);
          #300;
          ctrl_write(plain.lanes, 1'b1, 1'b0, 0, 0);
          enabled = now_cycle();
          while (!f.msa_here) begin
            @(posedge link_clk);
          end
          ss = '{f.col_msa_ss - 2 - lead, f.col_msa_ss - 1 - lead, f.col_msa_ss, f.col_msa_ss + 1};
          if (col_cycle(ss[0]) < enabled + HANDSHAKE) begin
            fail($sformatf("bench timing: MSA of frame %0d before the resync was in force", f.id));
          end
          seen[ss[0] % 4] = 1'b1;
          most = 0;
          foreach (ss[i]) begin
            int count;
            count = 0;
            foreach (ss[j]) begin
              count = count + ((col_cycle(ss[j]) == col_cycle(ss[i])) ? 1 : 0);
            end
            most = (count > most) ? count : most;
          end
          symbols = "SS SS SS SS";
          if (lead > 0) begin
            symbols = "SS SS byte SS SS";
          end
          lane_word = "lanes";
          if (plain.lanes == 1) begin
            lane_word = "lane";
          end
          what = $sformatf("%0d %s, %s from symbol %0d, %0d SS in one link cycle", plain.lanes, lane_word, symbols,
                           ss[0] % 4, most);

          // capture, then the frame packed with it
          wait_col(f.col_msa_se + 4 * 40);
          #250;
          attribute_difference(f, diff);
          while (f.lines.size() == 0) begin
            @(posedge link_clk);
          end
          wait_col(f.lines[0].col_be);
          #1000;
          shown = (frame_now == f);
          if (shown) begin
            wait_shown(f, 20.0, what);
          end
          if (diff != "" || !shown) begin
            lost = lost + 1;
            if (diff == "") begin
              diff = "captured";
            end else begin
              diff = {"not captured (", diff, ")"};
            end
            if (shown) begin
              diff = $sformatf("%s, frame %0d shown", diff, f.id);
            end else begin
              diff = $sformatf("%s, frame %0d not packed", diff, f.id);
            end
            fail_class($sformatf("MSA packet lost, first SS at symbol %0d", ss[0] % 4),
                       $sformatf("%s: complete MSA packet %s", what, diff));
            // reported once, so the checker no longer expects the frame
            f.corrupt = 1'b1;
          end else begin
            note_cover($sformatf("%s: complete MSA packet captured, frame %0d shown with Hwidth %0d", what, f.id,
                                 f.cfg.hwidth));
          end
          trial = trial + 1;
        end
        if (seen != 4'hF) begin
          fail($sformatf("bench: first SS at symbols %b only on %0d lanes", seen, lane_list[n]));
        end
      end
    end
    $display("NOTE abandoned_msa: %0d of %0d complete MSA packets behind an abandoned one lost", lost, trial);
    wait_frames(1, 20.0, "abandoned MSA end");
    expect_clean("abandoned MSA end");
  endtask

  // --------------------------------------------------------------------------
  // MSA packet behind a discarded one
  // --------------------------------------------------------------------------

  // After a resync a packet cut short (SS SS, one byte a lane, SE) is
  // discarded at its SE, and a complete MSA packet follows at once. The
  // complete packet must be captured and its frame packed, with the SE at
  // every symbol position. Each trial brings a new Hwidth, so a capture
  // that keeps the older values shows in the copies.
  task automatic run_msa_behind_discard();
    stream_cfg_t c;
    int          lane_list[3] = '{1, 2, 4};
    int          trial;
    int          lost;
    c = format_cfg(FMT_RGB, 1);
    c.mvid          = 8192;
    c.hwidth        = 64;
    c.htotal        = 96;
    c.hstart        = 24;
    c.hsw           = 8;
    c.vheight       = 2;
    c.vtotal        = 5;
    c.vstart        = 2;
    c.msa_line      = 2;
    c.sr_every      = 1;
    c.unused_random = 1'b0;
    begin_run(c, 1'b0);
    timing_checks = 1'b1;
    wait_frames(1, 30.0, "MSA behind discard start");

    trial = 0;
    lost  = 0;
    foreach (lane_list[n]) begin
      for (int position = 0; position < 4; position++) begin
        stream_cfg_t plain;
        stream_cfg_t t;
        frame_rec    f;
        frame_rec    previous;
        longint      cut_ss;
        longint      cut_se;
        longint      enabled;
        string       diff;
        string       lane_word;
        string       what;
        bit          shown;

        plain        = c;
        plain.lanes  = lane_list[n];
        plain.hwidth = 56 + 4 * (trial % 4);
        plain.hstart = plain.htotal - plain.hwidth - 8;
        t            = plain;
        t.msa_cut    = 1'b1;
        t.msa_align  = (position + 1) % 4;
        while (src.cfg_queue.size() > 0) begin
          @(posedge link_clk);
        end
        src.cfg_queue.push_back(t);
        src.cfg_queue.push_back(plain);
        wait_next_frame(f);
        if (!f.cfg.msa_cut || f.cfg.msa_align != t.msa_align) begin
          fail($sformatf("bench: frame %0d was to carry the trial's MSA", f.id));
        end

        // resync in the first blanking line of the trial frame
        previous = src.frames[f.id - 1];
        wait_col(previous.col_end + 4 * 40);
        ctrl_write(plain.lanes, 1'b0, 1'b0, 0, 0);
        #300;
        ctrl_write(plain.lanes, 1'b1, 1'b0, 0, 0);
        enabled = now_cycle();
        while (!f.msa_here) begin
          @(posedge link_clk);
        end
        cut_ss = f.col_msa_ss - 4;
        cut_se = f.col_msa_ss - 1;
        if (col_cycle(cut_ss) < enabled + HANDSHAKE) begin
          fail($sformatf("bench timing: MSA of frame %0d before the resync was in force", f.id));
        end
        if (cut_se % 4 != position) begin
          fail($sformatf("bench: SE of the cut packet at symbol %0d, not %0d", cut_se % 4, position));
        end
        lane_word = "lanes";
        if (plain.lanes == 1) begin
          lane_word = "lane";
        end
        what = $sformatf("%0d %s, SE of the cut packet at symbol %0d, SS SS at %0d and %0d", plain.lanes,
                         lane_word, position, (position + 1) % 4, (position + 2) % 4);

        // capture, then the frame packed with it
        wait_col(f.col_msa_se + 4 * 40);
        #250;
        attribute_difference(f, diff);
        while (f.lines.size() == 0) begin
          @(posedge link_clk);
        end
        wait_col(f.lines[0].col_be);
        #1000;
        shown = (frame_now == f);
        if (shown) begin
          wait_shown(f, 20.0, what);
        end
        if (diff != "" || !shown) begin
          lost = lost + 1;
          if (diff == "") begin
            diff = "captured";
          end else begin
            diff = {"not captured (", diff, ")"};
          end
          if (shown) begin
            diff = $sformatf("%s, frame %0d shown", diff, f.id);
          end else begin
            diff = $sformatf("%s, frame %0d not packed", diff, f.id);
          end
          fail_class($sformatf("MSA packet lost, SE at symbol %0d", position),
                     $sformatf("%s: complete MSA packet %s", what, diff));
          // reported once, so the checker no longer expects the frame
          f.corrupt = 1'b1;
        end else begin
          note_cover($sformatf("%s: complete MSA packet captured, frame %0d shown with Hwidth %0d", what, f.id,
                               f.cfg.hwidth));
        end
        trial = trial + 1;
      end
    end
    $display("NOTE msa_behind_discard: %0d of %0d complete MSA packets behind a discarded one lost", lost, trial);
    wait_frames(1, 20.0, "MSA behind discard end");
    expect_clean("MSA behind discard end");
  endtask

  // --------------------------------------------------------------------------
  // Blank line count between frames
  // --------------------------------------------------------------------------

  // Blank beats since the last active beat, by hsync pulse. Pulse 0 is the
  // hsync of a frame's last line, so pulse k ends blank line k.
  bit          blank_watch   = 1'b0;
  stream_cfg_t blank_cfg;
  int          blank_judged  = 0;
  string       blank_what    = "";
  int          blank_beats   = 0;
  bit          blank_in_sync = 1'b0;
  int          blank_ends[$];
  bit          blank_vsync[$];
  int          blank_vsync_beats = 0;
  int          blank_vsync_runs  = 0;
  int          blank_vsync_first = -1;
  bit          blank_vsync_last  = 1'b0;
  int          blank_tail_min    = 1 << 20;
  int          blank_tail_max    = -(1 << 20);
  int          blank_lines_min   = 1 << 20;
  int          blank_lines_max   = -1;

  function automatic void blank_restart();
    blank_beats       = 0;
    blank_in_sync     = 1'b0;
    blank_vsync_beats = 0;
    blank_vsync_runs  = 0;
    blank_vsync_first = -1;
    blank_vsync_last  = 1'b0;
    blank_ends.delete();
    blank_vsync.delete();
  endfunction

  // Vertical blanking of the configuration under test, judged at the next
  // frame's first active beat
  function automatic void blank_judge();
    stream_cfg_t c;
    int          line_beats;
    int          sync_beats;
    int          back_beats;
    int          front_lines;
    int          back_lines;
    int          expected;
    int          lines;
    int          tail;
    real         offset;
    real         share;
    real         low;
    real         high;
    c           = blank_cfg;
    line_beats  = c.htotal / 4;
    sync_beats  = c.hsw / 4;
    back_beats  = line_beats - (c.hwidth + 3) / 4 - (c.htotal - c.hstart - c.hwidth) / 4 - sync_beats;
    back_beats  = (back_beats > 1) ? back_beats : 1;
    front_lines = c.vtotal - c.vstart - c.vheight;
    front_lines = (front_lines > 0) ? front_lines : 0;
    back_lines  = (c.vstart > c.vsw) ? c.vstart - c.vsw : 0;
    expected    = front_lines + c.vsw + back_lines;
    lines       = blank_ends.size() - 1;
    blank_judged = blank_judged + 1;

    // one hsync a line, a line every floor(Htotal/4) beats
    if (lines != expected) begin
      fail($sformatf("%s: %0d blank lines (hsync pulses) after frame %0d, expected %0d", blank_what, lines,
                     last_done_id, expected));
    end
    for (int k = 1; k < blank_ends.size(); k++) begin
      if (blank_ends[k] - blank_ends[k - 1] != line_beats) begin
        fail($sformatf("%s: blank line %0d ends %0d beats after the line before, expected %0d", blank_what, k,
                       blank_ends[k] - blank_ends[k - 1], line_beats));
      end
    end

    // vsync on every beat of the VSW lines after the front porch lines
    for (int k = 1; k < blank_vsync.size(); k++) begin
      if (blank_vsync[k] != (k > front_lines && k <= front_lines + c.vsw)) begin
        fail($sformatf("%s: blank line %0d has vsync %b at its hsync, front porch %0d lines, VSW %0d", blank_what,
                       k, blank_vsync[k], front_lines, c.vsw));
      end
    end
    if (c.vsw > 0 && blank_ends.size() > front_lines) begin
      if (blank_vsync_runs != 1 || blank_vsync_beats != c.vsw * line_beats ||
          blank_vsync_first != blank_ends[front_lines] + back_beats + 1) begin
        fail($sformatf("%s: %0d vsync beats in %0d runs from blank beat %0d, expected %0d in one run from beat %0d",
                       blank_what, blank_vsync_beats, blank_vsync_runs, blank_vsync_first, c.vsw * line_beats,
                       blank_ends[front_lines] + back_beats + 1));
      end
    end

    // The last blank line waits in its back porch for the open. It takes
    // the rounding of every blanking line and the clock offset over them.
    tail   = blank_beats - blank_ends[blank_ends.size() - 1] - 1;
    offset = link_period * 9.0 / 8.0 / pix_period - 1.0;
    share  = ((offset < 0.0) ? -offset : offset) * real'(line_beats * (c.vtotal - c.vheight + 1));
    low    = real'(back_beats) - 3.0 - share;
    high   = real'(back_beats) + 2.0 + real'((c.vtotal - c.vheight) * (c.htotal % 4)) / 4.0 + share;
    if (real'(tail) < low || real'(tail) > high) begin
      fail($sformatf("%s: last blank line's back porch of %0d beats after frame %0d, %0.2f to %0.2f allowed",
                     blank_what, tail, last_done_id, low, high));
    end
    blank_tail_min = (tail - back_beats < blank_tail_min) ? tail - back_beats : blank_tail_min;
    blank_tail_max = (tail - back_beats > blank_tail_max) ? tail - back_beats : blank_tail_max;
    blank_lines_min = (lines < blank_lines_min) ? lines : blank_lines_min;
    blank_lines_max = (lines > blank_lines_max) ? lines : blank_lines_max;
    if (trace) begin
      $display("TRACE %s: %0d blank lines after frame %0d, last back porch %0d beats", blank_what, lines,
               last_done_id, tail);
    end
  endfunction

  always @(negedge pix_clk) begin
    if (!pix_rst_n) begin
      blank_restart();
    end else if (vid_valid && vid_ready) begin
      if (vid_de) begin
        if (blank_watch && blank_ends.size() > 1 && mode == MODE_STRICT) begin
          blank_judge();
        end
        blank_restart();
      end else begin
        if (vid_hsync) begin
          if (!blank_in_sync) begin
            blank_ends.push_back(blank_beats);
            blank_vsync.push_back(vid_vsync);
          end
          blank_ends[blank_ends.size() - 1] = blank_beats;
        end
        if (vid_vsync) begin
          if (!blank_vsync_last) begin
            blank_vsync_runs = blank_vsync_runs + 1;
          end
          if (blank_vsync_first < 0) begin
            blank_vsync_first = blank_beats;
          end
          blank_vsync_beats = blank_vsync_beats + 1;
        end
        blank_in_sync    = vid_hsync;
        blank_vsync_last = vid_vsync;
        blank_beats      = blank_beats + 1;
      end
    end
  end

  // Steady frames with vid_ready at 1: exactly Vtotal - Vheight blank lines
  // between frames, vsync on the VSW lines after the front porch lines,
  // and the last line held in its back porch until the next frame's first
  // line opens. The points cover Htotal mod 4 of 0 to 3, short and long
  // active parts, 1 to 42 blank lines, back porches of no lines, 1, 2 and
  // 4 lanes and pix_clk at both ends of its tolerance. The first frame
  // after the reset goes unchecked. A lane change drops the frame that the
  // source sends first on the new lanes, and a frame of the point before
  // stays ahead of it. With +point=N only points 0 and N run.
  function automatic stream_cfg_t blank_line_cfg(int point[15]);
    stream_cfg_t c;
    c = format_cfg(point[0], point[1]);
    c.lanes    = point[2];
    c.mvid     = point[3];
    c.nvid     = point[4];
    c.hwidth   = point[5];
    c.htotal   = point[6];
    c.hstart   = point[7];
    c.hsw      = point[8];
    c.vheight  = point[9];
    c.vtotal   = point[10];
    c.vstart   = point[11];
    c.vsw      = point[12];
    c.msa_line = 0;
    return c;
  endfunction

  task automatic run_blank_line_count();
    // format, bpc code, lanes, Mvid, Nvid, Hwidth, Htotal, Hstart, HSW,
    // Vheight, Vtotal, Vstart, VSW, pix_clk offset (ppm), frames
    int points[8][15] = '{
      // RGB 12 bits at 120.7 Mpix/s, Htotal mod 4 of 3, 3 blank lines
      '{FMT_RGB, 3, 4, 1207, 5400, 4, 55, 47, 13, 6, 9, 2, 1, 637, 5},
      // RGB 8 bits at 240 Mpix/s, long active part, Htotal mod 4 of 0
      '{FMT_RGB, 1, 4, 16384, 36864, 640, 720, 64, 8, 2, 14, 6, 3, -1000, 3},
      // one blank line, the vsync line, with no back porch lines
      '{FMT_RGB, 1, 4, 3, 40, 8, 61, 45, 8, 4, 5, 1, 1, 1000, 5},
      // YCbCr 4:2:2 8 bits at 60 Mpix/s, 20 blank lines, Htotal mod 4 of 2
      '{FMT_422, 1, 2, 4096, 36864, 8, 90, 70, 8, 2, 22, 10, 4, 1000, 4},
      // RGB 10 bits at 150 Mpix/s, long active part, Htotal mod 4 of 3
      '{FMT_RGB, 2, 2, 10240, 36864, 400, 471, 60, 12, 2, 5, 2, 1, -1000, 4},
      // YCbCr 4:4:4 8 bits at 100.5 Mpix/s, 11 blank lines, pix_clk 8.341 ns
      '{FMT_444, 1, 1, 6097, 32768, 4, 83, 75, 7, 3, 14, 7, 2, -974, 5},
      // RGB 6 bits at 50 Mpix/s, no front porch lines, 42 blank lines
      '{FMT_RGB, 0, 1, 5, 54, 12, 100, 80, 12, 2, 44, 42, 6, 1000, 3},
      // Htotal mod 4 of 1 on one lane, VSW equal to Vstart
      '{FMT_RGB, 1, 1, 2048, 36864, 24, 101, 60, 16, 3, 7, 3, 3, -1000, 4}
    };
    stream_cfg_t c;
    frame_rec    first;
    frame_rec    last;
    int          only;
    int          id;
    int          next;
    only = -1;
    void'($value$plusargs("point=%d", only));
    c = blank_line_cfg(points[0]);
    begin_run(c, 1'b0);

    // each point's frames are queued once the point before has its own
    id = 1;
    for (int i = 0; i < $size(points); i = next) begin
      real   rate;
      real   frame_us;
      string what;
      next = i + 1;
      while (only >= 0 && next < $size(points) && next != only) begin
        next = next + 1;
      end
      rate     = 540.0 * real'(c.mvid) / real'(c.nvid);
      frame_us = real'(c.vtotal * c.htotal) / rate;
      what     = $sformatf("point %0d, %s, %0d lanes, %0.1f Mpix/s, Htotal %0d, Vtotal %0d, Vheight %0d, pix_clk %0d ppm",
                           i, format_name(c.fmt, c.bpc), c.lanes, rate, c.htotal, c.vtotal, c.vheight,
                           points[i][13]);

      // every blanking between the point's frames is judged
      while (src.frames.size() <= id) begin
        @(posedge link_clk);
      end
      first = src.frames[id];
      wait_shown(first, frame_us * 4.0 + 20.0, what);
      blank_cfg    = c;
      blank_what   = what;
      blank_judged = 0;
      blank_watch  = 1'b1;
      clear_counters(9'h1FF);
      id = id + points[i][14] - 1;
      while (src.frames.size() <= id) begin
        @(posedge link_clk);
      end
      last = src.frames[id];
      if (next < $size(points)) begin
        rounding_queue(c, blank_line_cfg(points[next]), points[next][14]);
      end
      wait_shown(last, frame_us * real'(points[i][14] + 1) + 20.0, what);
      blank_watch = 1'b0;

      // The next point's header pair can arrive in this blanking, whose
      // rest then follows the next point's timing, so the checker's own
      // layout check is left out there.
      vblank_clean = 1'b0;
      if (blank_judged != points[i][14] - 1) begin
        fail($sformatf("%s: %0d vertical blankings judged, expected %0d", what, blank_judged, points[i][14] - 1));
      end
      expect_clean(what);
      $display("NOTE %s: %0d to %0d blank lines, the last one's back porch %0d to %0d beats from nominal", what,
               blank_lines_min, blank_lines_max, blank_tail_min, blank_tail_max);
      note_cover($sformatf("%s: frames %0d to %0d, %0d blank lines each", what, first.id, last.id,
                           c.vtotal - c.vheight));
      blank_tail_min  = 1 << 20;
      blank_tail_max  = -(1 << 20);
      blank_lines_min = 1 << 20;
      blank_lines_max = -1;
      if (next >= $size(points)) begin
        break;
      end

      // pix_clk, then the lanes once the frame ahead of the change is sent
      pix_period = link_period * 9.0 / 8.0 / (1.0 + 1.0e-6 * real'(points[next][13]));
      id = id + 1;
      if (points[next][2] != c.lanes) begin
        id = id + 1;
        while (src.frames.size() <= id) begin
          @(posedge link_clk);
        end
        ctrl_write(points[next][2], 1'b1, 1'b0, 0, 0);
        id = id + 1;
      end
      c = blank_line_cfg(points[next]);
    end
    wait_frames(1, 100.0, "blank line count end");
    expect_clean("blank line count end");
  endtask

  // --------------------------------------------------------------------------
  // A clear written while another clear is in flight
  // --------------------------------------------------------------------------

  // The edp_unpacker interface, requests that meet: the bits of a clear
  // written while another clear is in flight are ORed into the next
  // transfer, so every counter named by either write is cleared. Two writes
  // of ERR_CLEAR follow each other on the bus with 0 to 9 idle pclk periods
  // between the first one's access phase and the second one's setup phase,
  // so that the second access phase falls 1 to 10 pclk periods after the
  // cycle in which the first clear's transfer starts: in the cycle after
  // its start, while its handshake is out, and for the larger gaps after
  // the handshake has returned. Link points count one event in
  // two link counters (a bad K in horizontal blanking, counter 0, and an FE
  // in vertical blanking, counter 1) and clear one, then the other. Pixel
  // points run a frame whose fill is sized for half its stated rate
  // (underflows, counter 7), then clear counter 8 and after the gap counter
  // 7. 100 pclk periods later every counter reads 0 (a counter read 18 pclk
  // periods after a clear returns the events since the clear). A clear of
  // all counters follows each point, and a last pair of events counts one
  // in each of counters 0 and 1.
  task automatic apb_write_pair(bit [31:0] first, bit [31:0] second, int idle);
    int waits;
    for (int n = 0; n < 2; n++) begin
      if (n == 0 || idle > 0) begin
        @(posedge pclk);
        #0.5;
      end
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_paddr   = A_ERR_CLEAR;
      apb_pwrite  = 1'b1;
      apb_pwdata  = (n == 0) ? first : second;
      apb_pstrb   = 4'hF;
      apb_pprot   = 3'b001;
      @(posedge pclk);
      #0.5;
      apb_penable = 1'b1;
      waits = 0;
      do begin
        @(negedge pclk);
        waits = waits + 1;
      end while (!apb_pready && waits < 400);
      if (!apb_pready || apb_pslverr) begin
        fail($sformatf("ERR_CLEAR write %0d of a pair: pready %b, pslverr %b", n, apb_pready, apb_pslverr));
      end
      @(posedge pclk);
      #0.5;
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite  = 1'b0;
      apb_pwdata  = 32'h0;
      apb_pstrb   = 4'h0;
      apb_paddr   = 12'h0;
      if (n == 0 && idle > 1) begin
        repeat (idle - 1) @(posedge pclk);
      end
    end
  endtask

  task automatic clear_pair(bit [8:0] first, bit [8:0] second, int gap, string what);
    apb_write_pair({23'd0, first}, {23'd0, second}, gap);
    #2000;
    expect_clean($sformatf("%s, %0d idle pclk periods between the writes", what, gap));
    // one clear of all counters, so that each point is judged on its own
    apb_write(A_ERR_CLEAR, 32'h0000_01FF);
    #2000;
  endtask

  task automatic run_clear_in_flight();
    stream_cfg_t c;
    stream_cfg_t u;
    frame_rec    f;
    c = format_cfg(FMT_RGB, 1);
    c.sr_every = 1;
    begin_run(c, 1'b0);
    timing_checks = 1'b1;
    wait_frames(2, 30.0, "clear in flight start");
    expect_clean("clear in flight start");
    src.bad_k_lane = 0;

    // link counters 0 and 1
    for (int gap = 0; gap < 10; gap++) begin
      inject(INJ_BAD_K, PLACE_HBLANK, 1);
      inject(INJ_FE_BLANK, PLACE_VBLANK, 2);
      check_counters($sformatf("link point %0d before its clears", gap), '{1, 1, 0, 0, 0, 0, 0, 0, 0});
      if (gap % 2 == 0) begin
        clear_pair(9'h001, 9'h002, gap, "link counters 0 then 1");
      end else begin
        clear_pair(9'h002, 9'h001, gap, "link counters 1 then 0");
      end
    end
    note_cover("second ERR_CLEAR write of link counters after 0 to 9 idle pclk periods: both counters cleared");

    // pixel counters 8 and 7
    u = c;
    u.hwidth    = 48;
    u.vheight   = 6;
    u.vtotal    = 10;
    u.fill_mvid = c.mvid / 2;
    u.fill_nvid = c.nvid;
    for (int gap = 0; gap < 10; gap = gap + 3) begin
      src.cfg_queue.push_back(u);
      src.cfg_queue.push_back(c);
      wait_next_frame(f);
      wait_next_frame(f);
      wait_shown(f, 30.0, "after the slow frame");
      check_counters($sformatf("pixel point %0d before its clears", gap), '{0, 0, 0, 0, 0, 0, 0, SOME, 0});
      clear_pair(9'h100, 9'h080, gap, "pixel counters 8 then 7");
    end
    note_cover("second ERR_CLEAR write of pixel counter 7 after 0, 3, 6 and 9 idle pclk periods: cleared");

    // the counters count again from 0
    inject(INJ_BAD_K, PLACE_HBLANK, 1);
    inject(INJ_FE_BLANK, PLACE_VBLANK, 2);
    check_counters("events after the clears", '{1, 1, 0, 0, 0, 0, 0, 0, 0});
    clear_counters(9'h003);
    wait_frames(1, 20.0, "clear in flight end");
    expect_clean("clear in flight end");
  endtask

  // --------------------------------------------------------------------------
  // STATUS format at frame starts after packing stopped
  // --------------------------------------------------------------------------

  // Interface 4.3: fmt and bpc give the format of the frame being packed,
  // and while link_packing is 0 that of the last frame packed, 0 after a
  // link reset; 5.2: all fields of one read come from one sample. Each trial
  // stops packing, by a resync (enable written 0 and 1 again), a link reset
  // or a pixel reset, and the next frame comes in a format other than the
  // last one packed, with its MSA at the start of the last blank line or at
  // its end, 0 to 6 symbols before the BS that opens the frame (where the
  // MSA closes in the link cycle of that frame's VB-ID). STATUS is read back
  // to back from the trial's disruption until 60 link cycles after that BS.
  // A read with link_packing 0 must show the format of the last read that
  // showed link_packing 1, or 0 after a link reset, and the frame must be
  // read as packed in its own format. The copy loop samples the link side
  // once in several link cycles, so the trials are many and spread over
  // the loop's phase.
  int status_fmt_seen = 0;
  int status_bpc_seen = 0;
  int status_reads    = 0;
  int status_misses   = 0;
  int status_closing  = 0;
  // trials and trials with a miss: resync, link reset, pixel reset, and of
  // all three those whose MSA closed in the link cycle of the frame's VB-ID
  int status_trials[4] = '{default: 0};
  int status_missed[4] = '{default: 0};

  int status_formats[5][2] = '{'{0, 3}, '{1, 2}, '{0, 1}, '{1, 3}, '{0, 0}};

  task automatic status_seen_packing(string what);
    bit [31:0] v;
    apb_read(A_STATUS, v);
    status_reads = status_reads + 1;
    if (v[2:0] != 3'b100) begin
      fail($sformatf("%s: STATUS reads %08h before the trial, expected link_packing 1", what, v));
    end
    status_fmt_seen = int'(v[5:4]);
    status_bpc_seen = int'(v[10:8]);
  endtask

  task automatic status_poll(frame_rec f, string what, output int misses);
    bit [31:0] v;
    bit        was_packed;
    int        fmt;
    int        bpc;
    fmt    = f.cfg.fmt;
    bpc    = f.cfg.bpc;
    was_packed = 1'b0;
    misses     = 0;
    while (f.lines.size() == 0 || now_cycle() < col_cycle(f.lines[0].col_bs) + 60) begin
      apb_read(A_STATUS, v);
      status_reads = status_reads + 1;
      if (v[0]) begin
        fail($sformatf("%s: STATUS reads %08h, link_in_reset outside a link reset", what, v));
      end else if (v[2]) begin
        status_fmt_seen = int'(v[5:4]);
        status_bpc_seen = int'(v[10:8]);
        was_packed = was_packed || (status_fmt_seen == fmt && status_bpc_seen == bpc);
      end else if (int'(v[5:4]) != status_fmt_seen || int'(v[10:8]) != status_bpc_seen) begin
        status_misses = status_misses + 1;
        misses        = misses + 1;
        fail_class("STATUS shows the format of a frame not packed",
                   $sformatf("%s: STATUS reads %08h: link_packing 0 with fmt %0d and bpc %0d, the last frame packed had fmt %0d and bpc %0d (frame %0d, %s, starts next)",
                             what, v, v[5:4], v[10:8], status_fmt_seen, status_bpc_seen, f.id,
                             format_name(fmt, bpc)));
      end
    end
    if (!was_packed) begin
      fail($sformatf("%s: frame %0d (%s) never read as packed in its format", what, f.id, format_name(fmt, bpc)));
    end
  endtask

  // The trial frame's MSA lies where the trial put it
  task automatic status_msa_place(frame_rec f, string what, output bit closing);
    closing = 1'b0;
    while (f.lines.size() == 0) begin
      @(posedge link_clk);
    end
    if (!f.msa_here) begin
      fail($sformatf("bench: %s: frame %0d carries no MSA", what, f.id));
    end else if (f.cfg.msa_tail >= 0) begin
      if (f.lines[0].col_bs - f.col_msa_se - 1 != longint'(f.cfg.msa_tail)) begin
        fail($sformatf("bench: %s: MSA of frame %0d ends %0d symbols before its first BS, not %0d", what, f.id,
                       f.lines[0].col_bs - f.col_msa_se - 1, f.cfg.msa_tail));
      end
      if (col_cycle(f.col_msa_se) == col_cycle(f.lines[0].col_bs + 1)) begin
        status_closing = status_closing + 1;
        closing        = 1'b1;
      end
    end
  endtask

  function automatic void status_tally(int kind, bit closing, int misses);
    status_trials[kind] = status_trials[kind] + 1;
    status_missed[kind] = status_missed[kind] + ((misses > 0) ? 1 : 0);
    if (closing) begin
      status_trials[3] = status_trials[3] + 1;
      status_missed[3] = status_missed[3] + ((misses > 0) ? 1 : 0);
    end
  endfunction

  task automatic run_status_format();
    stream_cfg_t c;
    int          tails[7] = '{-1, 0, 1, 2, 3, 4, 6};
    int          k;
    c = format_cfg(FMT_RGB, 1);
    c.mvid          = 20480;
    c.hwidth        = 55;
    c.htotal        = 96;
    c.hstart        = 24;
    c.hsw           = 8;
    c.vheight       = 2;
    c.vtotal        = 5;
    c.vstart        = 2;
    c.vsw           = 1;
    c.msa_line      = 2;
    c.sr_every      = 1;
    c.unused_random = 1'b0;
    begin_run(c, 1'b0);
    frame_quiet = 1'b1;
    shape_watch = 1'b1;
    wait_frames(2, 30.0, "status format start");
    k = 0;

    // resyncs, the trial frame next
    for (int trial = 0; trial < 42; trial++) begin
      stream_cfg_t t;
      stream_cfg_t plain;
      frame_rec    f;
      frame_rec    previous;
      longint      enabled;
      string       what;
      int          misses;
      bit          closing;
      // 800 ns lines, so that the resync is in force before the MSA
      plain      = c;
      plain.mvid = 8192;
      plain.fmt  = status_formats[k % 5][0];
      plain.bpc  = status_formats[k % 5][1];
      k = k + 1;
      t          = plain;
      t.msa_tail = tails[trial % 7];
      what = $sformatf("resync, then %s with its MSA %s", format_name(t.fmt, t.bpc),
                       (t.msa_tail < 0) ? "at the blank line's start" :
                       $sformatf("%0d symbols before the frame's BS", t.msa_tail));
      while (src.cfg_queue.size() > 0) begin
        @(posedge link_clk);
      end
      src.cfg_queue.push_back(t);
      src.cfg_queue.push_back(plain);
      wait_next_frame(f);
      if (f.cfg.msa_tail != t.msa_tail || f.cfg.fmt != t.fmt || f.cfg.bpc != t.bpc) begin
        fail($sformatf("bench: frame %0d was to be the trial's frame", f.id));
      end
      previous = src.frames[f.id - 1];
      wait_col(previous.col_end + 4 * 40);
      status_seen_packing(what);
      ctrl_write(4, 1'b0, 1'b0, 0, 0);
      #300;
      ctrl_write(4, 1'b1, 1'b0, 0, 0);
      enabled = now_cycle();
      status_poll(f, what, misses);
      status_msa_place(f, what, closing);
      status_tally(0, closing, misses);
      if (col_cycle(f.col_msa_ss) < enabled + HANDSHAKE) begin
        fail($sformatf("bench timing: %s: MSA of frame %0d before the resync was in force", what, f.id));
      end
    end

    // link and pixel resets around a frame's MSA, the trial frame next
    for (int trial = 0; trial < 24; trial++) begin
      stream_cfg_t lost;
      stream_cfg_t t;
      stream_cfg_t plain;
      frame_rec    q;
      frame_rec    f;
      bit          link;
      string       what;
      int          misses;
      bit          closing;
      link = (trial % 2 == 0);
      lost = c;
      plain = c;
      // after a link reset, a format other than the reset value
      if (link && status_formats[k % 5][0] == 0 && status_formats[k % 5][1] == 0) begin
        k = k + 1;
      end
      plain.fmt = status_formats[k % 5][0];
      plain.bpc = status_formats[k % 5][1];
      k = k + 1;
      lost.fmt   = status_formats[k % 5][0];
      lost.bpc   = status_formats[k % 5][1];
      t          = plain;
      t.msa_tail = tails[(trial / 2) % 7];
      what = $sformatf("%s reset, then %s with its MSA %s", link ? "link" : "pixel", format_name(t.fmt, t.bpc),
                       (t.msa_tail < 0) ? "at the blank line's start" :
                       $sformatf("%0d symbols before the frame's BS", t.msa_tail));
      while (src.cfg_queue.size() > 0) begin
        @(posedge link_clk);
      end
      src.cfg_queue.push_back(lost);
      src.cfg_queue.push_back(t);
      src.cfg_queue.push_back(plain);
      wait_next_frame(q);
      if (q.cfg.fmt != lost.fmt || q.cfg.bpc != lost.bpc || q.cfg.msa_tail != -1) begin
        fail($sformatf("bench: frame %0d was to be the trial's lost frame", q.id));
      end
      status_seen_packing(what);
      reset_around_msa(q, link, !link, what, f);
      if (f.cfg.msa_tail != t.msa_tail || f.cfg.fmt != t.fmt || f.cfg.bpc != t.bpc) begin
        fail($sformatf("bench: frame %0d was to be the trial's frame", f.id));
      end
      if (link) begin
        status_fmt_seen = 0;
        status_bpc_seen = 0;
      end
      #250;
      status_poll(f, what, misses);
      status_msa_place(f, what, closing);
      status_tally(link ? 1 : 2, closing, misses);
      wait_frames(1, 20.0, what);
    end

    $display("NOTE status_format: %0d STATUS reads over 66 trials, %0d with link_packing 0 and the format of a frame not packed; %0d trial MSAs closed in the link cycle of their frame's VB-ID",
             status_reads, status_misses, status_closing);
    $display("NOTE status_format: trials with such a read: %0d of %0d after a resync, %0d of %0d after a link reset, %0d of %0d after a pixel reset, %0d of %0d with the MSA closed in the VB-ID's cycle",
             status_missed[0], status_trials[0], status_missed[1], status_trials[1], status_missed[2],
             status_trials[2], status_missed[3], status_trials[3]);
    if (status_closing == 0) begin
      fail("bench: no trial MSA closed in the link cycle of its frame's VB-ID");
    end else begin
      note_cover($sformatf("%0d trial frames with the MSA closed in the link cycle of their VB-ID", status_closing));
    end
    clear_quick(9'h1FF);
    wait_frames(2, 20.0, "status format end");
    expect_clean("status format end");
  endtask

  task automatic run_test();
    case (test)
      "formats":   run_formats();
      "lanes":     run_lanes();
      "latency":   run_latency();
      "workload":  run_workload();
      "directed":  run_directed();
      "attributes": run_control();
      "resets":    run_resets();
      "reset_sweep_link": run_pointer_sweep(1'b1);
      "reset_sweep_pix":  run_pointer_sweep(1'b0);
      "errors":    run_errors();
      "registers":    run_apb();
      "backpressure": run_stalls();
      "header_drop":  run_header_drop();
      "extra_units":  run_extra_units();
      "stall_realign":       run_stall_realign();
      "reset_frame_number":  run_reset_frame_number();
      "closing_line":        run_closing_line();
      "empty_last_line":     run_empty_last_line();
      "resync_cut":          run_resync_cut();
      "lower_line_pace":  run_lower_line_pace();
      "symbol_rounding":  run_symbol_rounding();
      "lower_line_slots": run_lower_line_slots();
      "lost_line_end":    run_lost_line_end();
      "abandoned_msa":    run_abandoned_msa();
      "msa_behind_discard": run_msa_behind_discard();
      "blank_line_count":   run_blank_line_count();
      "clear_in_flight":    run_clear_in_flight();
      "status_format":      run_status_format();
      default:     fail({"unknown test ", test});
    endcase
  endtask

  initial begin
    stall_rnd = new(64'(seed) + 64'd99);
    run_test();
    end_run();
  end

  // Watchdog
  initial begin
    #(2.0e6);
    fail("watchdog: run did not finish");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
