// ----------------------------------------------------------------------------
// dp_source_pkg.sv  DisplayPort source model and expected video beats
// ----------------------------------------------------------------------------

package dp_source_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Symbols and formats
  // ==========================================================================

  localparam bit [7:0] SYM_BS  = 8'hBC;
  localparam bit [7:0] SYM_BE  = 8'hFB;
  localparam bit [7:0] SYM_SR  = 8'h1C;
  localparam bit [7:0] SYM_SS  = 8'h5C;
  localparam bit [7:0] SYM_SE  = 8'hFD;
  localparam bit [7:0] SYM_FS  = 8'hFE;
  localparam bit [7:0] SYM_FE  = 8'hF7;
  localparam bit [7:0] SYM_BAD = 8'h3C;

  localparam int FMT_RGB = 0;
  localparam int FMT_444 = 1;
  localparam int FMT_422 = 2;
  localparam int FMT_420 = 3;

  // Injected faults, one line each
  localparam int INJ_NONE        = 0;
  localparam int INJ_BAD_K       = 1;
  localparam int INJ_BAD_K_ALL   = 2;
  localparam int INJ_LONE_SE     = 3;
  localparam int INJ_FE_BLANK    = 4;
  localparam int INJ_FS_IN_FILL  = 5;
  localparam int INJ_BE_IN_FILL  = 6;
  localparam int INJ_LANE_SKEW   = 7;
  localparam int INJ_LONG_LINE   = 8;
  localparam int INJ_SHORT_LINE  = 9;
  localparam int INJ_SS_ACTIVE   = 10;
  localparam int INJ_BAD_MSA     = 11;
  localparam int INJ_EXTRA_UNITS = 12;
  localparam int INJ_EMPTY_LINE  = 13;

  localparam int PLACE_ACTIVE = 0;
  localparam int PLACE_HBLANK = 1;
  localparam int PLACE_VBLANK = 2;

  function automatic bit fault_corrupts(int kind);
    return kind >= INJ_FS_IN_FILL && kind <= INJ_SS_ACTIVE;
  endfunction

  function automatic int component_bits(int bpc);
    case (bpc)
      0:       return 6;
      1:       return 8;
      2:       return 10;
      3:       return 12;
      default: return 16;
    endcase
  endfunction

  function automatic int unit_bits(int fmt, int bpc);
    if (fmt == FMT_422) begin
      return 2 * component_bits(bpc);
    end
    return 3 * component_bits(bpc);
  endfunction

  function automatic bit format_supported(int fmt, int bpc);
    if (bpc > 4) begin
      return 1'b0;
    end
    if (fmt != FMT_RGB && bpc == 0) begin
      return 1'b0;
    end
    if (fmt == FMT_420 && bpc > 2) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string format_name(int fmt, int bpc);
    string names[4] = '{"RGB", "YCbCr444", "YCbCr422", "YCbCr420"};
    return $sformatf("%s/%0d", names[fmt & 3], component_bits(bpc));
  endfunction

  // MSB alignment of one component to 12 bits
  function automatic bit [11:0] place(bit [15:0] value, int bits);
    case (bits)
      6:       return {value[5:0], 6'd0};
      8:       return {value[7:0], 4'd0};
      10:      return {value[9:0], 2'd0};
      12:      return value[11:0];
      default: return value[15:4];
    endcase
  endfunction

  function automatic bit [15:0] field(bit [47:0] unit, int low, int bits);
    bit [47:0] mask;
    mask = (48'd1 << bits) - 48'd1;
    return 16'((unit >> low) & mask);
  endfunction

  // ==========================================================================
  // Small deterministic generator
  // ==========================================================================

  class prng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 64'd0) begin
        state = 64'd1;
      end
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function bit [47:0] wide();
      bit [47:0] value;
      value = {next(), 16'd0};
      value[15:0] = next()[15:0];
      return value;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // ==========================================================================
  // Records
  // ==========================================================================

  typedef struct {
    bit [3:0]  k;
    bit [31:0] d;
    int        lanes;
    bit        unused_random;
  } column_t;

  typedef struct {
    bit [143:0] data;
    bit [3:0]   valid;
    bit         lower;
  } beat_t;

  typedef struct {
    bit [47:0] value;
    longint    col_last;
  } unit_t;

  typedef struct {
    int lanes;
    int fmt;
    int bpc;
    int hwidth;
    int vheight;
    int htotal;
    int hstart;
    int hsw;
    int hsp;
    int vtotal;
    int vstart;
    int vsw;
    int vsp;
    int mvid;
    int nvid;
    int tu;
    int least_data_tu;
    bit fill_none;
    int fill_mvid;
    int fill_nvid;
    int msa_line;
    bit send_msa;
    int other_packets;
    bit unused_random;
    int end_mode;
    bit align_be;
    bit rotate_bs;
    int sr_every;
    int misc0_force;
    int misc1_force;
    int alt_fmt;
    int alt_bpc;
    int msa_pattern;
    int msa_align;
    bit msa_gaps;
    bit record_units;

    // transfer-unit phase and held data
    int data_phase;
    int hold_symbols;
    int hold_unit;
    int hold_lines;
    int burst_line;
    int short_line;
    int end_fill;
    int msa_lead;
    bit msa_cut;
    int msa_tail;
    int be_align;
  } stream_cfg_t;

  function automatic stream_cfg_t default_cfg();
    stream_cfg_t c;
    c.lanes         = 4;
    c.fmt           = FMT_RGB;
    c.bpc           = 1;
    c.hwidth        = 64;
    c.vheight       = 4;
    c.htotal        = 128;
    c.hstart        = 32;
    c.hsw           = 16;
    c.hsp           = 0;
    c.vtotal        = 8;
    c.vstart        = 2;
    c.vsw           = 1;
    c.vsp           = 0;
    c.mvid          = 16384;
    c.nvid          = 36864;
    c.tu            = 64;
    c.least_data_tu = 0;
    c.fill_none     = 1'b0;
    c.fill_mvid     = 0;
    c.fill_nvid     = 0;
    c.msa_line      = 0;
    c.send_msa      = 1'b1;
    c.other_packets = 0;
    c.unused_random = 1'b1;
    c.end_mode      = -1;
    c.align_be      = 1'b0;
    c.rotate_bs     = 1'b0;
    c.sr_every      = 512;
    c.misc0_force   = -1;
    c.misc1_force   = -1;
    c.alt_fmt       = -1;
    c.alt_bpc       = 0;
    c.msa_pattern   = -1;
    c.msa_align     = -1;
    c.msa_gaps      = 1'b0;
    c.record_units  = 1'b0;
    c.data_phase    = -1;
    c.hold_symbols  = 0;
    c.hold_unit     = 0;
    c.hold_lines    = 0;
    c.burst_line    = -1;
    c.short_line    = -1;
    c.end_fill      = -1;
    c.msa_lead      = -1;
    c.msa_cut       = 1'b0;
    c.msa_tail      = -1;
    c.be_align      = -1;
    return c;
  endfunction

  function automatic bit [7:0] misc0_of(stream_cfg_t c);
    bit [1:0] code;
    if (c.misc0_force >= 0) begin
      return 8'(c.misc0_force);
    end
    case (c.fmt)
      FMT_RGB: code = 2'b00;
      FMT_444: code = 2'b10;
      FMT_422: code = 2'b01;
      default: code = 2'(c.hwidth >> 2);
    endcase
    return {3'(c.bpc), 2'b00, code, 1'b1};
  endfunction

  function automatic bit [7:0] misc1_of(stream_cfg_t c);
    if (c.misc1_force >= 0) begin
      return 8'(c.misc1_force);
    end
    return (c.fmt == FMT_420) ? 8'h40 : 8'h00;
  endfunction

  // MSA byte i of a test pattern: 24 distinct values, and two patterns
  // differ in every byte
  function automatic bit [7:0] pattern_byte(int pattern, int i);
    return 8'(pattern + 37 * i);
  endfunction

  // Format as the MSA states it
  function automatic bit frame_supported(stream_cfg_t c);
    bit [7:0] misc0;
    bit [7:0] misc1;
    int       fmt;
    misc0 = misc0_of(c);
    misc1 = misc1_of(c);
    if (misc1[6]) begin
      fmt = FMT_420;
    end else begin
      case (misc0[2:1])
        2'b00:   fmt = FMT_RGB;
        2'b01:   fmt = FMT_422;
        2'b10:   fmt = FMT_444;
        default: return 1'b0;
      endcase
    end
    return format_supported(fmt, int'(misc0[7:5]));
  endfunction

  class line_rec;
    int     number;
    bit     active;
    longint col_bs;
    longint col_be;
    longint col_first;
    longint col_last;
    int     pixels;
    beat_t  beats[$];
    beat_t  alt_beats[$];
    unit_t  units[$];
    int     held;
    int     held_first;
    int     held_end;
    longint data_cols[$];
    bit     lossy;
    int     shown_min;
    int     shown_max;
    int     shown;
  endclass

  class frame_rec;
    int          id;
    stream_cfg_t cfg;
    int          p;
    int          line_units;
    bit          unsupported;
    bit          corrupt;
    longint      col_msa_ss;
    longint      col_msa_se;
    longint      col_msa_bs;
    longint      col_start;
    longint      col_end;
    line_rec     lines[$];
    bit          complete;
    bit          msa_here;
    bit          shown_alt;
    int          fault_kind;
    int          fault_place;
    int          fault_line;

    function int active_beats();
      return (cfg.hwidth + 3) / 4;
    endfunction

    function int porch_beats();
      int pixels;
      pixels = cfg.htotal - cfg.hstart - cfg.hwidth;
      return (pixels > 0) ? pixels / 4 : 0;
    endfunction

    function int sync_beats();
      return cfg.hsw / 4;
    endfunction

    function int line_beats();
      return cfg.htotal / 4;
    endfunction

    function int back_beats();
      int rest;
      rest = line_beats() - active_beats() - porch_beats() - sync_beats();
      return (rest > 1) ? rest : 1;
    endfunction

    function int vback_lines();
      return cfg.vstart - cfg.vsw;
    endfunction

    function bit same_layout(frame_rec other);
      return other.cfg.htotal == cfg.htotal && other.cfg.hstart == cfg.hstart && other.cfg.hwidth == cfg.hwidth &&
             other.cfg.hsw == cfg.hsw;
    endfunction

    function int vfront_lines();
      return cfg.vtotal - cfg.vstart - cfg.vheight;
    endfunction
  endclass

  // ==========================================================================
  // Expected beats from lane bytes
  // ==========================================================================

  // Cut each lane's bytes into units of p bits and restore pixel order
  function automatic void cut_units(ref bit [7:0] lane_bytes[4][$], input int lanes, input int p,
                                    input int per_lane, ref bit [47:0] units[$]);
    bit [47:0] lane_units[4][$];
    for (int l = 0; l < lanes; l++) begin
      bit [63:0] acc;
      int        bits;
      int        index;
      acc   = 64'd0;
      bits  = 0;
      index = 0;
      for (int m = 0; m < per_lane; m++) begin
        while (bits < p) begin
          acc   = (acc << 8) | 64'(lane_bytes[l][index]);
          index = index + 1;
          bits  = bits + 8;
        end
        lane_units[l].push_back(48'((acc >> (bits - p)) & ((64'd1 << p) - 64'd1)));
        bits = bits - p;
        acc  = acc & ((64'd1 << bits) - 64'd1);
      end
    end
    units.delete();
    for (int i = 0; i < per_lane * lanes; i++) begin
      units.push_back(lane_units[i % lanes][i / lanes]);
    end
  endfunction

  function automatic bit [35:0] pixel_of(int fmt, int bits, bit [47:0] unit);
    bit [15:0] first;
    bit [15:0] second;
    bit [15:0] third;
    first  = field(unit, 2 * bits, bits);
    second = field(unit, bits, bits);
    third  = field(unit, 0, bits);
    if (fmt == FMT_RGB) begin
      return {place(first, bits), place(second, bits), place(third, bits)};
    end
    return {place(third, bits), place(second, bits), place(first, bits)};
  endfunction

  function automatic void pack_beats(ref bit [35:0] pixels[$], input bit lower, ref beat_t beats[$],
                                     input int from, input int count);
    for (int b = 0; b < (count + 3) / 4; b++) begin
      beat_t beat;
      beat.data  = '0;
      beat.valid = '0;
      beat.lower = lower;
      for (int q = 0; q < 4; q++) begin
        if (4 * b + q < count) begin
          beat.data[36*q +: 36] = pixels[from + 4*b + q];
          beat.valid[q]         = 1'b1;
        end
      end
      beats.push_back(beat);
    end
  endfunction

  // Beats of one line; for 4:2:0 the lower line gets the joined beats and
  // upper holds the units of the line above it.
  function automatic void expected_beats(int fmt, int bpc, int hwidth, ref bit [47:0] units[$],
                                     ref bit [47:0] upper[$], ref beat_t beats[$]);
    int        bits;
    bit [35:0] pixels[$];
    bits = component_bits(bpc);
    beats.delete();
    case (fmt)
      FMT_RGB, FMT_444: begin
        for (int i = 0; i < hwidth; i++) begin
          pixels.push_back(pixel_of(fmt, bits, units[i]));
        end
        pack_beats(pixels, 1'b0, beats, 0, hwidth);
      end
      FMT_422: begin
        for (int i = 0; i < hwidth; i++) begin
          int        even;
          bit [11:0] cb;
          bit [11:0] cr;
          bit [11:0] y;
          even = i & ~1;
          cb   = place(field(units[even], bits, bits), bits);
          cr   = place(field(units[even + 1], bits, bits), bits);
          y    = place(field(units[i], 0, bits), bits);
          pixels.push_back({cr, y, cb});
        end
        pack_beats(pixels, 1'b0, beats, 0, hwidth);
      end
      default: begin
        bit [35:0] top[$];
        bit [35:0] bottom[$];
        beat_t     top_beats[$];
        beat_t     bottom_beats[$];
        for (int j = 0; j < hwidth / 2; j++) begin
          bit [11:0] cb;
          bit [11:0] cr;
          cb = place(field(upper[j], 0, bits), bits);
          cr = place(field(units[j], 0, bits), bits);
          top.push_back({cr, place(field(upper[j], 2 * bits, bits), bits), cb});
          top.push_back({cr, place(field(upper[j], bits, bits), bits), cb});
          bottom.push_back({cr, place(field(units[j], 2 * bits, bits), bits), cb});
          bottom.push_back({cr, place(field(units[j], bits, bits), bits), cb});
        end
        pack_beats(top, 1'b0, top_beats, 0, hwidth);
        pack_beats(bottom, 1'b1, bottom_beats, 0, hwidth);
        foreach (top_beats[b]) begin
          beats.push_back(top_beats[b]);
          beats.push_back(bottom_beats[b]);
        end
      end
    endcase
  endfunction

  // ==========================================================================
  // Scrambler
  // ==========================================================================

  function automatic bit [7:0] scramble_key(ref bit [15:0] lfsr);
    bit [7:0] key;
    for (int i = 0; i < 8; i++) begin
      key[i] = lfsr[15];
      lfsr   = {lfsr[14:0], 1'b0} ^ (lfsr[15] ? 16'h0039 : 16'h0000);
    end
    return key;
  endfunction

  // ==========================================================================
  // Source
  // ==========================================================================

  class dp_source;
    stream_cfg_t cfg;
    stream_cfg_t cfg_queue[$];
    prng         rnd;
    column_t     cols[$];
    longint      col_count;
    frame_rec    frames[$];
    frame_rec    current;
    int          part;
    int          index;
    int          bs_count;
    longint      line_acc;
    longint      tu_acc;
    int          carry;
    bit [15:0]   lfsr[4];
    longint      last_msa_ss;
    longint      last_msa_se;
    longint      last_msa_bs;
    bit [47:0]   upper_units[$];
    bit [47:0]   upper_alt[$];
    int          budget_errors;

    // fault requested by a scenario, taken by the next frame
    int          fault_kind;
    int          fault_place;
    int          fault_line;
    int          bad_k_lane;
    int          lookahead;
    bit          force_sr;
    longint      sr_cols[$];
    longint      line_bs;

    function new(bit [63:0] seed);
      cfg           = default_cfg();
      rnd           = new(seed);
      col_count     = 0;
      current       = null;
      part          = 0;
      index         = 0;
      bs_count      = 0;
      line_acc      = 0;
      tu_acc        = 0;
      carry         = 0;
      last_msa_ss   = -1;
      last_msa_se   = -1;
      last_msa_bs   = -1;
      budget_errors = 0;
      fault_kind    = INJ_NONE;
      fault_place   = PLACE_ACTIVE;
      fault_line    = 0;
      bad_k_lane    = 0;
      lookahead     = 640;
      force_sr      = 1'b0;
      line_bs       = -1;
      for (int l = 0; l < 4; l++) begin
        lfsr[l] = 16'hFFFF;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Column emission
    // ------------------------------------------------------------------------

    function void emit(bit [3:0] k, bit [31:0] d);
      column_t c;
      c.k             = k;
      c.d             = d;
      c.lanes         = current.cfg.lanes;
      c.unused_random = current.cfg.unused_random;
      cols.push_back(c);
      col_count = col_count + 1;
    endfunction

    function void emit_ctrl(bit [7:0] code);
      emit(4'hF, {4{code}});
    endfunction

    function void emit_same(bit [7:0] value);
      emit(4'h0, {4{value}});
    endfunction

    function void emit_dummy();
      emit(4'h0, rnd.next());
    endfunction

    // ------------------------------------------------------------------------
    // Frame and line sequencing
    // ------------------------------------------------------------------------

    function void start_frame();
      frame_rec f;
      if (cfg_queue.size() > 0) begin
        cfg = cfg_queue.pop_front();
      end
      f             = new();
      f.id          = frames.size();
      f.cfg         = cfg;
      f.p           = unit_bits(cfg.fmt, cfg.bpc);
      f.line_units  = (cfg.fmt == FMT_420) ? cfg.hwidth / 2 : cfg.hwidth;
      f.unsupported = !frame_supported(cfg);
      f.corrupt     = 1'b0;
      f.col_msa_ss  = last_msa_ss;
      f.col_msa_se  = last_msa_se;
      f.col_msa_bs  = last_msa_bs;
      f.col_start   = -1;
      f.col_end     = -1;
      f.complete    = 1'b0;
      f.msa_here    = 1'b0;
      f.shown_alt   = 1'b0;
      f.fault_kind  = fault_kind;
      f.fault_place = fault_place;
      f.fault_line  = fault_line;
      fault_kind    = INJ_NONE;
      if (fault_corrupts(f.fault_kind)) begin
        f.corrupt = 1'b1;
      end
      // data behind the stated rate underflows, data ahead of it is legal
      if (cfg.fill_mvid > 0 && longint'(cfg.fill_mvid) * cfg.nvid < longint'(cfg.mvid) * cfg.fill_nvid) begin
        f.corrupt = 1'b1;
      end
      frames.push_back(f);
      current = f;
      part    = 0;
      index   = 0;
    endfunction

    function void gen_line();
      if (current == null || (part == 1 && index == current.cfg.vheight)) begin
        start_frame();
      end
      if (part == 0) begin
        gen_blank_line();
        index = index + 1;
        if (index >= current.cfg.vtotal - current.cfg.vheight) begin
          part  = 1;
          index = 0;
        end
      end else begin
        gen_active_line();
        index = index + 1;
        if (index == current.cfg.vheight) begin
          current.complete = 1'b1;
        end
      end
    endfunction

    function int line_symbols();
      longint n;
      line_acc = line_acc + longint'(current.cfg.htotal) * longint'(current.cfg.nvid);
      n        = line_acc / longint'(current.cfg.mvid);
      line_acc = line_acc - n * longint'(current.cfg.mvid);
      return int'(n) + (current.cfg.rotate_bs ? 1 : 0);
    endfunction

    function bit [7:0] msa_byte(int i);
      stream_cfg_t c;
      bit [7:0]    misc0;
      bit [7:0]    misc1;
      c     = current.cfg;
      misc0 = misc0_of(c);
      misc1 = misc1_of(c);
      if (c.msa_pattern >= 0) begin
        return pattern_byte(c.msa_pattern, i);
      end
      case (i)
        0:       return 8'(c.mvid >> 16);
        1:       return 8'(c.mvid >> 8);
        2:       return 8'(c.mvid);
        3:       return 8'(c.htotal >> 8);
        4:       return 8'(c.htotal);
        5:       return 8'(c.vtotal >> 8);
        6:       return 8'(c.vtotal);
        7:       return {1'(c.hsp), 7'(c.hsw >> 8)};
        8:       return 8'(c.hsw);
        9:       return 8'(c.hstart >> 8);
        10:      return 8'(c.hstart);
        11:      return 8'(c.vstart >> 8);
        12:      return 8'(c.vstart);
        13:      return {1'(c.vsp), 7'(c.vsw >> 8)};
        14:      return 8'(c.vsw);
        15:      return 8'(c.hwidth >> 8);
        16:      return 8'(c.hwidth);
        17:      return 8'(c.vheight >> 8);
        18:      return 8'(c.vheight);
        19:      return 8'(c.nvid >> 16);
        20:      return 8'(c.nvid >> 8);
        21:      return 8'(c.nvid);
        22:      return misc0;
        default: return misc1;
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Blanking
    // ------------------------------------------------------------------------

    function longint emit_blank_start(bit vblank);
      longint col;
      bit     sr;
      // a sink leaving reset is in step again from the next SR
      sr = force_sr || (bs_count % current.cfg.sr_every) == 0;
      force_sr = 1'b0;
      bs_count = bs_count + 1;
      col = col_count;
      line_bs = col;
      if (sr) begin
        sr_cols.push_back(col);
      end
      emit_ctrl(sr ? SYM_SR : SYM_BS);
      emit_same(8'h10 | 8'(vblank));
      emit_same(8'(current.cfg.mvid));
      emit_same(8'h5A);
      return col;
    endfunction

    function void emit_msa();
      int lanes;
      lanes = current.cfg.lanes;
      last_msa_ss = col_count;
      emit_ctrl(SYM_SS);
      emit_ctrl(SYM_SS);
      for (int i = 0; i < 24 / lanes; i++) begin
        bit [31:0] d;
        d = rnd.next();
        for (int l = 0; l < lanes; l++) begin
          d[8*l +: 8] = msa_byte(i * lanes + l);
        end
        emit(4'h0, d);
        if (current.cfg.msa_gaps) begin
          for (int g = 0; g < 3; g++) begin
            emit_ctrl(SYM_BAD);
          end
        end
      end
      emit_ctrl(SYM_SE);
      last_msa_se = col_count - 1;
      last_msa_bs        = line_bs;
      current.col_msa_ss = last_msa_ss;
      current.col_msa_se = last_msa_se;
      current.col_msa_bs = last_msa_bs;
      current.msa_here   = 1'b1;
    endfunction

    // A packet whose lane shares are one byte short, with garbage values
    function void emit_bad_msa();
      emit_ctrl(SYM_SS);
      emit_ctrl(SYM_SS);
      for (int i = 0; i < 24 / current.cfg.lanes - 1; i++) begin
        emit_dummy();
      end
      emit_ctrl(SYM_SE);
    endfunction

    function void emit_other_packet();
      int n;
      n = rnd.range(1, 6);
      emit_ctrl(SYM_SS);
      for (int i = 0; i < n; i++) begin
        emit_dummy();
      end
      emit_ctrl(SYM_SE);
    endfunction

    function int blank_fault_symbols(int kind);
      case (kind)
        INJ_BAD_K, INJ_BAD_K_ALL, INJ_LONE_SE, INJ_FE_BLANK: return 2;
        INJ_BAD_MSA:                                          return 4 + 24 / current.cfg.lanes;
        default:                                              return 0;
      endcase
    endfunction

    function void emit_blank_fault(int kind);
      case (kind)
        INJ_BAD_K: begin
          bit [31:0] d;
          d = rnd.next();
          d[8*bad_k_lane +: 8] = SYM_BAD;
          emit(4'(1 << bad_k_lane), d);
          emit_dummy();
        end
        INJ_BAD_K_ALL: begin
          emit_ctrl(SYM_BAD);
          emit_dummy();
        end
        INJ_LONE_SE: begin
          emit_ctrl(SYM_SE);
          emit_dummy();
        end
        INJ_FE_BLANK: begin
          emit_ctrl(SYM_FE);
          emit_dummy();
        end
        INJ_BAD_MSA: begin
          emit_bad_msa();
        end
        default: begin
        end
      endcase
    endfunction

    // Blank lines last at least the previous frame's line, whose timing the
    // sink keeps until the next frame opens.
    int last_active_symbols = 0;

    function void gen_blank_line();
      int     symbols;
      int     used;
      longint col;
      bit     msa_here;
      int     fault;
      symbols  = line_symbols() + carry;
      carry    = 0;
      if (symbols < last_active_symbols) begin
        symbols = last_active_symbols;
      end
      msa_here = current.cfg.send_msa && (index == current.cfg.msa_line);
      fault    = (current.fault_place == PLACE_VBLANK && current.fault_line == index) ? current.fault_kind : INJ_NONE;
      col  = emit_blank_start(1'b1);
      used = 4;
      if (fault == INJ_BAD_MSA) begin
        emit_blank_fault(fault);
        used  = used + blank_fault_symbols(fault);
        fault = INJ_NONE;
      end
      if (msa_here) begin
        // MSA packet at the line's end, its SE msa_tail symbols before the
        // next line's BS
        if (current.cfg.msa_tail >= 0) begin
          int pad;
          pad = symbols - used - (3 + (current.cfg.msa_gaps ? 96 : 24) / current.cfg.lanes) - current.cfg.msa_tail;
          for (int i = 0; i < pad; i++) begin
            emit_dummy();
            used = used + 1;
          end
        end
        while (current.cfg.msa_align >= 0 && col_count % 4 != current.cfg.msa_align) begin
          emit_dummy();
          used = used + 1;
        end
        // MSA packet cut short, one byte a lane, discarded at its SE
        if (current.cfg.msa_cut) begin
          emit_ctrl(SYM_SS);
          emit_ctrl(SYM_SS);
          emit_dummy();
          emit_ctrl(SYM_SE);
          used = used + 4;
        end
        // MSA packet opened and abandoned by the next SS
        if (current.cfg.msa_lead >= 0) begin
          emit_ctrl(SYM_SS);
          emit_ctrl(SYM_SS);
          for (int i = 0; i < current.cfg.msa_lead; i++) begin
            emit_dummy();
          end
          used = used + 2 + current.cfg.msa_lead;
        end
        emit_msa();
        used = used + 3 + (current.cfg.msa_gaps ? 96 : 24) / current.cfg.lanes;
      end
      if (current.cfg.other_packets > 0 && rnd.chance(current.cfg.other_packets)) begin
        longint start_col;
        start_col = col_count;
        emit_other_packet();
        used = used + int'(col_count - start_col);
      end
      if (fault != INJ_NONE) begin
        emit_blank_fault(fault);
        used = used + blank_fault_symbols(fault);
      end
      if (used > symbols) begin
        budget_errors = budget_errors + 1;
      end
      for (int i = used; i < symbols; i++) begin
        emit_dummy();
      end
    endfunction

    // ------------------------------------------------------------------------
    // Active lines
    // ------------------------------------------------------------------------

    // Active symbols of one lane position: >= 0 data byte index, else a code
    typedef struct {
      bit       k;
      bit [7:0] code;
      int       data;
    } slot_t;

    function slot_t make_slot(bit k, bit [7:0] code, int data);
      slot_t s;
      s.k    = k;
      s.code = code;
      s.data = data;
      return s;
    endfunction

    // Transfer unit with the fewest data symbols that keep the data sent
    // since BE at or above the average less one symbol, over at least
    // least_data_tu symbols, and as long as the rule then allows up to tu.
    // The BE's own symbol counts as time, and the rate is share/den data
    // symbols a symbol.
    function void least_data_unit(int sent, int elapsed, longint share, longint den, output int valid,
                                  output int length);
      longint need;
      longint longest;
      need    = ((longint'(elapsed) + current.cfg.least_data_tu) * share + den - 1) / den - 1 - sent;
      valid   = (need > 1) ? int'(need) : 1;
      longest = (longint'(sent + valid + 1) * den) / share - elapsed;
      length  = (longest < current.cfg.tu) ? int'(longest) : current.cfg.tu;
      // a single fill symbol cannot be framed
      if (length - valid == 1) begin
        valid = length;
      end
    endfunction

    function void gen_active_line();
      stream_cfg_t c;
      line_rec     line;
      int          lanes;
      int          p;
      int          units_count;
      int          per_lane;
      bit [47:0]   units[$];
      bit [7:0]    lane_bytes[4][$];
      int          data_bytes;
      slot_t       slots[$];
      int          fault;
      int          blank_fault;
      int          symbols;
      int          blank;
      int          needed;
      int          other;
      int          used;
      longint      data_cols[$];

      c     = current.cfg;
      lanes = c.lanes;
      p     = current.p;
      line  = new();
      line.number    = index;
      line.active    = 1'b1;
      line.col_first = -1;
      line.col_last  = -1;

      fault       = (current.fault_place == PLACE_ACTIVE && current.fault_line == index) ? current.fault_kind : INJ_NONE;
      blank_fault = (current.fault_place == PLACE_HBLANK && current.fault_line == index) ? current.fault_kind : INJ_NONE;

      // units and lane bytes
      units_count = current.line_units;
      if (fault == INJ_LONG_LINE) begin
        units_count = units_count + lanes;
      end else if (fault == INJ_EXTRA_UNITS) begin
        units_count = units_count + 4;
      end else if (fault == INJ_SHORT_LINE) begin
        units_count = units_count - lanes;
      end
      if (index == c.short_line) begin
        units_count = units_count - lanes;
      end
      per_lane = (units_count + lanes - 1) / lanes;
      for (int i = 0; i < units_count; i++) begin
        units.push_back(rnd.wide() & ((48'd1 << p) - 48'd1));
      end
      for (int l = 0; l < lanes; l++) begin
        bit [63:0] acc;
        int        bits;
        int        count;
        acc   = 64'd0;
        bits  = 0;
        count = units_count / lanes + ((l < units_count % lanes) ? 1 : 0);
        for (int m = 0; m < count; m++) begin
          acc  = (acc << p) | 64'(units[m * lanes + l]);
          bits = bits + p;
          while (bits >= 8) begin
            lane_bytes[l].push_back(8'(acc >> (bits - 8)));
            bits = bits - 8;
            acc  = acc & ((64'd1 << bits) - 64'd1);
          end
        end
        if (bits > 0) begin
          bit [7:0] pad;
          pad = 8'(rnd.next()) & 8'((1 << (8 - bits)) - 1);
          lane_bytes[l].push_back(8'(acc << (8 - bits)) | pad);
        end
      end
      // short lanes are padded with zero data symbols to the others' length
      data_bytes = lane_bytes[0].size();
      for (int l = 1; l < lanes; l++) begin
        while (lane_bytes[l].size() < data_bytes) begin
          lane_bytes[l].push_back(8'h00);
        end
      end

      // transfer units: data, then FS, fill, FE
      begin
        int     remaining;
        int     next_byte;
        longint den;
        int     fill_mvid;
        int     fill_nvid;
        bit     fill_fault;
        int     unit;
        int     debt;
        bit     held;
        remaining  = data_bytes;
        next_byte  = 0;
        fill_mvid  = (c.fill_mvid > 0) ? c.fill_mvid : c.mvid;
        fill_nvid  = (c.fill_nvid > 0) ? c.fill_nvid : c.nvid;
        den        = longint'(fill_nvid) * 8 * lanes * ((c.fmt == FMT_420) ? 2 : 1);
        fill_fault = (fault == INJ_FS_IN_FILL || fault == INJ_BE_IN_FILL);
        unit       = 0;
        debt       = 0;
        held       = c.hold_symbols > 0 && index < 32 && c.hold_lines[index];

        // each line's data at the average rounded up, or one data symbol below
        // it, with the BE's own symbol counted as time
        if (c.data_phase >= 0) begin
          tu_acc = ((c.data_phase == 0) ? den - 1 : -1) + longint'(fill_mvid) * longint'(p);
        end
        while (remaining > 0) begin
          int valid;
          int count;
          int length;
          length = c.tu;
          if (c.fill_none) begin
            valid = c.tu;
          end else if (c.least_data_tu > 0) begin
            least_data_unit(next_byte, slots.size() + 1, longint'(fill_mvid) * longint'(p), den, valid, length);
          end else begin
            tu_acc = tu_acc + longint'(c.tu) * longint'(fill_mvid) * longint'(p);
            valid  = int'(tu_acc / den);
            tu_acc = tu_acc - longint'(valid) * den;
            // a single fill symbol cannot be framed, so the unit runs one data symbol ahead
            if (valid >= c.tu) begin
              valid = c.tu;
            end else if (c.tu - valid == 1) begin
              valid  = c.tu;
              tu_acc = tu_acc - den;
            end
            if (valid < 1) begin
              valid = 1;
            end
          end
          count = (valid < remaining) ? valid : remaining;

          // held data: a fill block ahead of the unit's data, made up from the
          // fill of this and the next units, whose data is late meanwhile
          if (held && unit == c.hold_unit) begin
            slots.push_back(make_slot(1'b1, SYM_FS, -1));
            for (int i = 0; i < c.hold_symbols - 2; i++) begin
              slots.push_back(make_slot(1'b0, 8'h00, -1));
            end
            slots.push_back(make_slot(1'b1, SYM_FE, -1));
            debt            = c.hold_symbols;
            line.held       = c.hold_symbols;
            line.held_first = next_byte;
          end
          for (int i = 0; i < count; i++) begin
            slots.push_back(make_slot(1'b0, 8'h00, next_byte));
            next_byte = next_byte + 1;
            if (fault == INJ_SS_ACTIVE && next_byte == data_bytes / 2) begin
              slots.push_back(make_slot(1'b1, SYM_SS, -1));
              fault = INJ_NONE;
            end
          end
          if (debt > 0) begin
            line.held_end = next_byte;
          end
          remaining = remaining - count;
          if (remaining > 0 && valid < length && length - valid - debt >= 2) begin
            int fill;
            fill = length - valid - debt;
            debt = 0;
            slots.push_back(make_slot(1'b1, SYM_FS, -1));
            for (int i = 0; i < fill - 2; i++) begin
              slots.push_back(make_slot(1'b0, 8'h00, -1));
              if (fill_fault) begin
                slots.push_back(make_slot(1'b1, (fault == INJ_FS_IN_FILL) ? SYM_FS : SYM_BE, -1));
                fill_fault = 1'b0;
              end
            end
            slots.push_back(make_slot(1'b1, SYM_FE, -1));
          end else if (remaining > 0 && valid < length) begin
            // fill used up by the hold, or one symbol that cannot be framed
            debt = (debt > length - valid) ? debt - (length - valid) : 0;
          end else if (remaining == 0 && !c.fill_none) begin
            int mode;
            int extra;
            mode  = (c.end_mode >= 0) ? c.end_mode : rnd.range(0, 2);
            extra = rnd.range(0, 6);
            if (c.end_fill >= 0) begin
              mode  = 2;
              extra = c.end_fill;
            end
            if (mode >= 1) begin
              slots.push_back(make_slot(1'b1, SYM_FS, -1));
              for (int i = 0; i < extra; i++) begin
                slots.push_back(make_slot(1'b0, 8'h00, -1));
              end
              if (mode == 2) begin
                slots.push_back(make_slot(1'b1, SYM_FE, -1));
              end
            end
          end
          unit = unit + 1;
        end
      end

      // BE and then only fill up to the next BS, as long as the line's data
      if (fault == INJ_EMPTY_LINE) begin
        int length;
        length = slots.size();
        slots.delete();
        slots.push_back(make_slot(1'b1, SYM_FS, -1));
        for (int i = 0; i < length - 2; i++) begin
          slots.push_back(make_slot(1'b0, 8'h00, -1));
        end
        slots.push_back(make_slot(1'b1, SYM_FE, -1));
        if (c.fmt == FMT_420) begin
          current.corrupt = 1'b1;
        end
      end

      // burst line: all data first, then fill up to the usual length
      if (index == c.burst_line) begin
        int total;
        int rest;
        total = slots.size();
        rest  = total - data_bytes;
        slots.delete();
        for (int i = 0; i < data_bytes; i++) begin
          slots.push_back(make_slot(1'b0, 8'h00, i));
        end
        if (rest >= 1) begin
          slots.push_back(make_slot(1'b1, SYM_FS, -1));
        end
        for (int i = 0; i < rest - 2; i++) begin
          slots.push_back(make_slot(1'b0, 8'h00, -1));
        end
        if (rest >= 2) begin
          slots.push_back(make_slot(1'b1, SYM_FE, -1));
        end
      end

      // blanking ahead of the active part
      symbols = line_symbols() + carry;
      last_active_symbols = symbols;
      blank   = symbols - slots.size();
      needed  = 5 + blank_fault_symbols(blank_fault) + ((fault == INJ_LANE_SKEW) ? 1 : 0);
      other   = 0;
      if (c.other_packets > 0 && rnd.chance(c.other_packets) && blank >= needed + 8) begin
        other = rnd.range(1, 6);
      end
      if (blank < needed) begin
        budget_errors = budget_errors + 1;
        blank = needed;
      end
      if (c.align_be || fault == INJ_LANE_SKEW || c.be_align >= 0) begin
        int target;
        int be_pos;
        target = (fault == INJ_LANE_SKEW) ? 0 : (c.be_align >= 0) ? c.be_align : 3;
        be_pos = int'((col_count + longint'(blank) - 1) % 4);
        blank  = blank + ((target - be_pos + 4) % 4);
      end
      carry = symbols - (blank + slots.size());

      line.col_bs = emit_blank_start(1'b0);
      if (index == 0) begin
        current.col_start = line.col_bs;
      end
      used = 4;
      if (blank_fault != INJ_NONE) begin
        emit_blank_fault(blank_fault);
        used = used + blank_fault_symbols(blank_fault);
      end
      if (other > 0) begin
        emit_ctrl(SYM_SS);
        for (int i = 0; i < other; i++) begin
          emit_dummy();
        end
        emit_ctrl(SYM_SE);
        used = used + other + 2;
      end
      for (int i = used; i < blank - 1; i++) begin
        emit_dummy();
      end
      line.col_be = col_count;
      emit_ctrl(SYM_BE);

      // lane skew: the last lane takes its BE one symbol early
      if (fault == INJ_LANE_SKEW && lanes > 1) begin
        int last;
        last = lanes - 1;
        cols[cols.size() - 2].k[last]        = 1'b1;
        cols[cols.size() - 2].d[8*last +: 8] = SYM_BE;
        cols[cols.size() - 1].k[last]        = 1'b0;
        cols[cols.size() - 1].d[8*last +: 8] = 8'h00;
        lane_bytes[last].push_front(8'h00);
        lane_bytes[last].push_back(8'h00);
      end

      // active part
      foreach (slots[i]) begin
        if (slots[i].k) begin
          emit_ctrl(slots[i].code);
        end else if (slots[i].data >= 0) begin
          bit [31:0] d;
          d = rnd.next();
          for (int l = 0; l < lanes; l++) begin
            d[8*l +: 8] = lane_bytes[l][slots[i].data];
          end
          if (fault == INJ_LANE_SKEW && lanes > 1) begin
            d[8*(lanes-1) +: 8] = lane_bytes[lanes-1][slots[i].data + 1];
          end
          if (line.col_first < 0) begin
            line.col_first = col_count;
          end
          line.col_last = col_count;
          data_cols.push_back(col_count);
          emit(4'h0, d);
        end else begin
          emit_dummy();
        end
      end
      if (fault == INJ_EMPTY_LINE) begin
        line.col_last = col_count - 1;
      end
      if (index == c.vheight - 1) begin
        current.col_end = line.col_last;
      end
      line.pixels    = c.hwidth;
      line.data_cols = data_cols;

      // expected beats
      if (!current.corrupt && !current.unsupported) begin
        if (c.fmt == FMT_420 && index % 2 == 0) begin
          upper_units = units;
        end else begin
          expected_beats(c.fmt, c.bpc, c.hwidth, units, upper_units, line.beats);
        end
        if (c.alt_fmt >= 0) begin
          bit [47:0] alt_units[$];
          int        alt_p;
          alt_p = unit_bits(c.alt_fmt, c.alt_bpc);
          cut_units(lane_bytes, lanes, alt_p, (data_bytes * 8) / alt_p, alt_units);
          while (alt_units.size() > current.line_units) begin
            void'(alt_units.pop_back());
          end
          if (c.alt_fmt == FMT_420 && index % 2 == 0) begin
            upper_alt = alt_units;
          end else begin
            expected_beats(c.alt_fmt, c.alt_bpc, c.hwidth, alt_units, upper_alt, line.alt_beats);
          end
        end
        if (fault == INJ_EMPTY_LINE) begin
          beat_t empty;
          empty.data  = '0;
          empty.valid = '0;
          empty.lower = 1'b0;
          line.beats.delete();
          line.alt_beats.delete();
          for (int b = 0; b < (c.hwidth + 3) / 4; b++) begin
            line.beats.push_back(empty);
            if (c.alt_fmt >= 0) begin
              line.alt_beats.push_back(empty);
            end
          end
        end
      end

      // Lines that close short. A short line shows every unit it sent, then
      // empty beats. A burst of 30-bit units on four lanes brings 128/30
      // units a cycle against one word of 4, so the packer's 16-unit limit
      // drops at most 1/16 of them. Such a line shows at least 90% of its
      // pixels in order, but never all of them.
      if (!current.corrupt && !current.unsupported && c.fmt != FMT_420 &&
          (index == c.short_line || index == c.burst_line)) begin
        line.lossy = 1'b1;
        line.shown = -1;
        if (index == c.short_line) begin
          expected_beats(c.fmt, c.bpc, units_count, units, upper_units, line.beats);
          while (line.beats.size() < (c.hwidth + 3) / 4) begin
            beat_t empty;
            empty.data  = '0;
            empty.valid = '0;
            empty.lower = 1'b0;
            line.beats.push_back(empty);
          end
          line.shown_min = units_count;
          line.shown_max = units_count;
        end else begin
          line.shown_min = units_count * 9 / 10;
          line.shown_max = units_count - 1;
        end
      end

      // unit timing for the latency testbench
      if (c.record_units && fault != INJ_EMPTY_LINE) begin
        for (int i = 0; i < units_count; i++) begin
          unit_t u;
          int    last_bit;
          last_bit   = (i / lanes + 1) * p - 1;
          u.value    = units[i];
          u.col_last = data_cols[last_bit / 8];
          line.units.push_back(u);
        end
      end

      current.lines.push_back(line);
    endfunction

    // Turn the next queued BS into an SR, so that a sink leaving reset is in
    // step again within the line; the scrambler follows at dequeue.
    function void resync_soon();
      for (int i = 0; i < cols.size(); i++) begin
        if (cols[i].k[0] && cols[i].d[7:0] == SYM_BS) begin
          longint col;
          cols[i].d = {4{SYM_SR}};
          col = col_count - longint'(cols.size()) + longint'(i);
          sr_cols.push_back(col);
          sr_cols.sort();
          return;
        end
        if (cols[i].k[0] && cols[i].d[7:0] == SYM_SR) begin
          return;
        end
      end
      force_sr = 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // One link cycle of symbols
    // ------------------------------------------------------------------------

    function void next_cycle(output bit [127:0] symbol, output bit [15:0] ctrl);
      while (cols.size() < lookahead) begin
        gen_line();
      end
      for (int s = 0; s < 4; s++) begin
        column_t c;
        bit      reset_key;
        c = cols.pop_front();
        reset_key = c.k[0] && (c.d[7:0] == SYM_SR);
        for (int l = 0; l < 4; l++) begin
          bit       k;
          bit [7:0] value;
          bit [7:0] key;
          if (l < c.lanes) begin
            k     = c.k[l];
            value = c.d[8*l +: 8];
          end else if (c.unused_random) begin
            bit [31:0] r;
            r     = rnd.next();
            k     = r[31:29] == 3'd0;
            value = r[7:0];
          end else begin
            k     = c.k[0];
            value = c.k[0] ? c.d[7:0] : 8'(rnd.next());
          end
          key = scramble_key(lfsr[l]);
          if (reset_key) begin
            lfsr[l] = 16'hFFFF;
          end
          symbol[32*l + 8*s +: 8] = k ? value : (value ^ key);
          ctrl[4*l + s]           = k;
        end
      end
    endfunction
  endclass

endpackage
