// ----------------------------------------------------------------------------
// msa_capture.sv  Main Stream Attribute capture and frame control
// ----------------------------------------------------------------------------

module msa_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         config_valid,
  input  logic         config_enable,
  input  logic [1:0]   config_lanes,
  input  logic         config_override_en,
  input  logic [1:0]   config_override_fmt,
  input  logic [2:0]   config_override_bpc,
  input  logic         peer_in_reset,
  input  logic         vbid_valid,
  input  logic [7:0]   vbid,
  input  logic         line_start,
  input  logic [127:0] msa_data,
  input  logic [11:0]  msa_count,
  input  logic [3:0]   msa_open,
  input  logic [3:0]   msa_close,
  input  logic [3:0]   msa_carry,
  output logic         frame_start,
  output logic         frame_accept,
  output logic         packing,
  output logic [143:0] header0,
  output logic [143:0] header1,
  output logic [5:0]   unit_bits,
  output logic         unit_bits_load,
  output logic [3:0]   units_per_word,
  output logic [1:0]   fmt,
  output logic [2:0]   bpc,
  output logic [1:0]   status_fmt,
  output logic [2:0]   status_bpc,
  output logic [15:0]  line_units,
  output logic [15:0]  frame_lines,
  output logic         line_event,
  output logic [4:0]   frame_number,
  output logic [2:0]   lanes,
  output logic [23:0]  msa_mvid,
  output logic [23:0]  msa_nvid,
  output logic [15:0]  msa_htotal,
  output logic [15:0]  msa_vtotal,
  output logic [15:0]  msa_hstart,
  output logic [15:0]  msa_vstart,
  output logic [15:0]  msa_hsync,
  output logic [15:0]  msa_vsync,
  output logic [15:0]  msa_hwidth,
  output logic [15:0]  msa_vheight,
  output logic [7:0]   msa_misc0,
  output logic [7:0]   msa_misc1,
  output logic [7:0]   last_vbid,
  output logic         msa_valid,
  output logic         error_unsupported
);

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic       enable;
  logic       override_en;
  logic [1:0] override_fmt;
  logic [2:0] override_bpc;
  logic [2:0] config_count;
  logic [3:0] lane_unused;
  logic       resync;
  logic       hold;
  logic       config_clk;

  assign config_count = (config_lanes == 2'd0) ? 3'd1 :
                        (config_lanes == 2'd1) ? 3'd2 : 3'd4;

  assign resync = config_valid && (config_enable != enable || config_count != lanes);
  assign hold   = resync || peer_in_reset;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_valid),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable       <= 1'b1;
      lanes        <= 3'd4;
      lane_unused  <= 4'b0000;
      override_en  <= 1'b0;
      override_fmt <= '0;
      override_bpc <= '0;
    end else begin
      enable       <= config_enable;
      lanes        <= config_count;
      for (int l = 0; l < 4; l++) begin
        lane_unused[l] <= 3'(l) >= config_count;
      end
      override_en  <= config_override_en;
      override_fmt <= config_override_fmt;
      override_bpc <= config_override_bpc;
    end
  end

  // ==========================================================================
  // Lane shares
  // ==========================================================================

  logic [4:0] share;
  logic [4:0] byte_count [4];
  logic [4:0] byte_base [4];
  logic [4:0] byte_total [4];
  logic [2:0] lane_count [4];
  logic [2:0] byte_missing [4];
  logic [3:0] missing_few;
  logic [3:0] packet_open;
  logic [3:0] lane_complete;
  logic       capture;

  assign share = (lanes == 3'd1) ? 5'd24 :
                 (lanes == 3'd2) ? 5'd12 : 5'd6;

  // Counts saturate at 31, above every share. The bytes a lane still misses
  // to its share are registered when they are 4 or fewer, so that a closing
  // packet is judged by one compare instead of through the adder. A packet
  // opened behind a close starts with the carried byte or none.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic [5:0] sum;
      lane_count[l]    = msa_count[3*l +: 3];
      byte_base[l]     = (msa_open[l] && !msa_close[l]) ? 5'd0 : byte_count[l];
      sum              = 6'(byte_base[l]) + 6'(lane_count[l]);
      byte_total[l]    = (msa_open[l] && msa_close[l]) ? 5'(msa_carry[l]) :
                         sum[5] ? 5'd31 : sum[4:0];
      lane_complete[l] = lane_unused[l] ||
                         (packet_open[l] && msa_close[l] && missing_few[l] &&
                          lane_count[l] == byte_missing[l]);
    end
  end

  assign capture = (&lane_complete) && !resync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < 4; l++) begin
        byte_count[l]   <= '0;
        byte_missing[l] <= '0;
      end
      missing_few <= '0;
      packet_open <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        logic [4:0] missing;
        missing         = share - byte_total[l];
        byte_count[l]   <= byte_total[l];
        byte_missing[l] <= missing[2:0];
        missing_few[l]  <= byte_total[l] <= share && missing <= 5'd4;
        if (resync) begin
          packet_open[l] <= 1'b0;
        end else if (msa_open[l]) begin
          packet_open[l] <= 1'b1;
        end else if (msa_close[l]) begin
          packet_open[l] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Assembly buffer
  // ==========================================================================

  // Byte i comes from lane i mod L at share position i div L. Each byte has
  // its own clock gate because up to four lanes write different bytes in one
  // cycle.
  logic [7:0]  buffer [24];
  logic [7:0]  byte_value [24];
  logic [23:0] byte_write;
  logic [3:0]  carry_held;
  logic [7:0]  carry_byte [4];

  // A carried byte is written one edge late, after the copy of the packet
  // that closed in its cycle. It is share position 0 of its lane, byte l,
  // and gives way to a newer packet's own byte there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_held <= '0;
      for (int l = 0; l < 4; l++) begin
        carry_byte[l] <= '0;
      end
    end else begin
      carry_held <= msa_carry;
      for (int l = 0; l < 4; l++) begin
        if (msa_carry[l]) begin
          carry_byte[l] <= msa_data[32*l + 31 -: 8];
        end
      end
    end
  end

  // Lane count 1 << m, byte offset o within the lane's msa_data
  always_comb begin
    for (int i = 0; i < 24; i++) begin
      byte_write[i] = 1'b0;
      byte_value[i] = '0;
      for (int m = 0; m < 3; m++) begin
        for (int o = 0; o < 4; o++) begin
          if (lanes == 3'(1 << m) && (i >> m) >= o &&
              byte_base[i % (1 << m)] == 5'((i >> m) - o) &&
              lane_count[i % (1 << m)] > 3'(o)) begin
            byte_write[i] = 1'b1;
            byte_value[i] = msa_data[32*(i % (1 << m)) + 31 - 8*o -: 8];
          end
        end
      end
    end
    for (int l = 0; l < 4; l++) begin
      if (carry_held[l] && !byte_write[l]) begin
        byte_write[l] = 1'b1;
        byte_value[l] = carry_byte[l];
      end
    end
  end

  for (genvar i = 0; i < 24; i++) begin : slot
    logic       buffer_clk;
    logic [7:0] held;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (byte_write[i]),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk or negedge rst_n) begin
      if (!rst_n) begin
        held <= '0;
      end else begin
        held <= byte_value[i];
      end
    end

    assign buffer[i] = held;
  end

  // ==========================================================================
  // Attributes
  // ==========================================================================

  // The buffer is copied one cycle after SE, when the bytes of that cycle
  // have landed. Bytes of a following packet, a carried byte included, land
  // one edge later, so the copy never sees them.
  logic         copy_pending;
  logic [191:0] attributes;
  logic         attribute_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_pending <= 1'b0;
      msa_valid    <= 1'b0;
    end else begin
      copy_pending <= capture;
      if (copy_pending) begin
        msa_valid <= 1'b1;
      end
    end
  end

  clock_gate u_attribute_gate (
    .clk         (clk),
    .enable      (copy_pending),
    .test_enable (scan_en),
    .gated_clk   (attribute_clk)
  );

  always_ff @(posedge attribute_clk or negedge rst_n) begin
    if (!rst_n) begin
      attributes <= '0;
    end else begin
      for (int i = 0; i < 24; i++) begin
        attributes[191-8*i -: 8] <= buffer[i];
      end
    end
  end

  // MSA byte 0 sits at [191:184]
  assign msa_mvid    = attributes[191:168];
  assign msa_htotal  = attributes[167:152];
  assign msa_vtotal  = attributes[151:136];
  assign msa_hsync   = attributes[135:120];
  assign msa_hstart  = attributes[119:104];
  assign msa_vstart  = attributes[103:88];
  assign msa_vsync   = attributes[87:72];
  assign msa_hwidth  = attributes[71:56];
  assign msa_vheight = attributes[55:40];
  assign msa_nvid    = attributes[39:16];
  assign msa_misc0   = attributes[15:8];
  assign msa_misc1   = attributes[7:0];

  // ==========================================================================
  // VB-ID
  // ==========================================================================

  logic vbid_clk;
  logic vertical_blank;

  clock_gate u_vbid_gate (
    .clk         (clk),
    .enable      (vbid_valid),
    .test_enable (scan_en),
    .gated_clk   (vbid_clk)
  );

  always_ff @(posedge vbid_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_vbid <= '0;
    end else begin
      last_vbid <= vbid;
    end
  end

  assign vertical_blank = last_vbid[0];

  // ==========================================================================
  // Frame format
  // ==========================================================================

  // The format is judged in the cycle of the frame's VB-ID. The gearboxes
  // copy P from unit_bits one cycle later. That is in time because VB-ID,
  // Mvid and Maud precede BE, so a line_start can reach a gearbox in the
  // next cycle only without bytes, and the first pixel byte a cycle after.
  // MISC0 and MISC1 of an MSA closed in this or the previous cycle are not
  // yet in the attributes, so they are taken from the buffer.
  logic [1:0] format_now;
  logic [2:0] depth_now;
  logic       ycbcr420_now;
  logic       buffer_newer;
  logic [1:0] msa_fmt;
  logic       msa_fmt_known;
  logic [1:0] frame_fmt;
  logic [2:0] frame_bpc;
  logic       frame_known;
  logic [4:0] component_bits;
  logic [5:0] frame_unit_bits;
  logic [3:0] frame_units;

  assign buffer_newer = capture || copy_pending;
  assign format_now   = !buffer_newer  ? msa_misc0[2:1] :
                        byte_write[22] ? byte_value[22][2:1] : buffer[22][2:1];
  assign depth_now    = !buffer_newer  ? msa_misc0[7:5] :
                        byte_write[22] ? byte_value[22][7:5] : buffer[22][7:5];
  assign ycbcr420_now = !buffer_newer  ? msa_misc1[6] :
                        byte_write[23] ? byte_value[23][6] : buffer[23][6];

  always_comb begin
    msa_fmt_known = 1'b1;
    if (ycbcr420_now) begin
      msa_fmt = 2'd3;
    end else begin
      case (format_now)
        2'b00:   msa_fmt = 2'd0;
        2'b01:   msa_fmt = 2'd2;
        2'b10:   msa_fmt = 2'd1;
        default: begin
          msa_fmt       = 2'd0;
          msa_fmt_known = 1'b0;
        end
      endcase
    end
  end

  assign frame_fmt = override_en ? override_fmt : msa_fmt;
  assign frame_bpc = override_en ? override_bpc : depth_now;

  always_comb begin
    case (frame_bpc)
      3'd0:    component_bits = 5'd6;
      3'd1:    component_bits = 5'd8;
      3'd2:    component_bits = 5'd10;
      3'd3:    component_bits = 5'd12;
      default: component_bits = 5'd16;
    endcase

    if (frame_fmt == 2'd2) begin
      frame_unit_bits = 6'(component_bits) << 1;
    end else begin
      frame_unit_bits = 6'(component_bits) + (6'(component_bits) << 1);
    end

    case (frame_unit_bits)
      6'd16:   frame_units = 4'd9;
      6'd18:   frame_units = 4'd8;
      6'd20:   frame_units = 4'd7;
      6'd24:   frame_units = 4'd6;
      6'd48:   frame_units = 4'd3;
      default: frame_units = 4'd4;
    endcase

    frame_known = (override_en || msa_fmt_known) &&
                  (frame_bpc <= 3'd4) &&
                  (frame_fmt == 2'd0 || frame_bpc != 3'd0) &&
                  (frame_fmt != 2'd3 || frame_bpc <= 3'd2);
  end

  // ==========================================================================
  // Frame decision
  // ==========================================================================

  logic capture_new;
  logic packing_state;
  logic frame_found;
  logic eligible;
  logic accept;
  logic reject;
  logic packing_next;
  logic override_used;
  logic format_clk;

  assign frame_found  = vbid_valid && vertical_blank && !vbid[0];
  assign eligible     = enable && (packing_state || capture_new || capture) && !hold;
  assign accept       = frame_found && eligible && frame_known;
  assign reject       = frame_found && eligible && !frame_known;
  assign packing_next = hold ? 1'b0 : accept ? 1'b1 : reject ? 1'b0 : packing_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_new   <= 1'b0;
      packing_state <= 1'b0;
      line_event    <= 1'b0;
    end else begin
      capture_new   <= (capture_new || capture) && !hold && !reject;
      packing_state <= packing_next;
      line_event    <= line_start && packing_next;
    end
  end

  clock_gate u_format_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (format_clk)
  );

  always_ff @(posedge format_clk or negedge rst_n) begin
    if (!rst_n) begin
      fmt            <= '0;
      bpc            <= '0;
      unit_bits      <= '0;
      units_per_word <= '0;
      override_used  <= 1'b0;
    end else begin
      fmt            <= frame_fmt;
      bpc            <= frame_bpc;
      unit_bits      <= frame_unit_bits;
      units_per_word <= frame_units;
      override_used  <= override_en;
    end
  end

  // ==========================================================================
  // Frame start and headers
  // ==========================================================================

  // The headers are loaded one cycle after the decision, from the
  // attributes. An MSA closed in the decision cycle reaches the attributes
  // one cycle later, so that frame start is announced one cycle later too.
  // Its first line_start then trails the VB-ID by at least one cycle, which
  // keeps frame_start ahead of the first sol.
  logic found_pending;
  logic accept_pending;
  logic reject_pending;
  logic found_late;
  logic accept_late;
  logic reject_late;
  logic found_now;
  logic accept_now;
  logic reject_now;
  logic header_clk;
  logic [47:0] header_video;

  // The lanes' size gates take their enable from this register, not from
  // accept, so that the wires to the lanes are not added to the decision
  // logic's path.
  assign unit_bits_load = accept_pending;

  assign found_now  = (found_pending && !copy_pending) || found_late;
  assign accept_now = ((accept_pending && !copy_pending) || accept_late) && !hold;
  assign reject_now = (reject_pending && !copy_pending) || reject_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found_pending     <= 1'b0;
      accept_pending    <= 1'b0;
      reject_pending    <= 1'b0;
      found_late        <= 1'b0;
      accept_late       <= 1'b0;
      reject_late       <= 1'b0;
      frame_start       <= 1'b0;
      frame_accept      <= 1'b0;
      error_unsupported <= 1'b0;
      packing           <= 1'b0;
    end else begin
      found_pending     <= frame_found;
      accept_pending    <= accept;
      reject_pending    <= reject;
      found_late        <= found_pending && copy_pending;
      accept_late       <= accept_pending && copy_pending && !hold;
      reject_late       <= reject_pending && copy_pending;
      frame_start       <= found_now;
      frame_accept      <= accept_now;
      error_unsupported <= reject_now;
      if (hold) begin
        packing <= 1'b0;
      end else if (accept_now) begin
        packing <= 1'b1;
      end else if (reject_now) begin
        packing <= 1'b0;
      end
    end
  end

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (accept_now),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  // status_fmt and status_bpc are what STATUS reports: the format of the
  // frame being packed, or of the last frame packed while packing is 0. They
  // load at the edge at which packing rises (accept_now), from fmt and bpc,
  // which hold the accepted frame's format from the decision cycle on. A
  // frame whose packing never starts (hold in the cycle after accept) leaves
  // them unchanged. fmt and bpc themselves still load in the decision cycle,
  // since the lanes take the unit size from them there.
  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      header0      <= '0;
      header_video <= '0;
      line_units   <= '0;
      status_fmt   <= '0;
      status_bpc   <= '0;
    end else begin
      status_fmt   <= fmt;
      status_bpc   <= bpc;
      header0      <= {msa_misc1, msa_misc0, msa_vheight, msa_hwidth, msa_vsync, msa_hsync,
                       msa_vstart, msa_hstart, msa_vtotal, msa_htotal};
      header_video <= {msa_nvid, msa_mvid};
      line_units   <= (fmt == 2'd3) ? {1'b0, msa_hwidth[15:1]} : msa_hwidth;
    end
  end

  assign header1     = {80'd0, override_used, units_per_word, unit_bits, bpc, fmt, header_video};

  // Frame number, a Gray count of accepted frame starts. It steps with
  // frame_start, so header 0 carries the new value. The pixel side reads it
  // at each line event to find a frame's first line.
  logic [4:0] frame_count;
  logic [4:0] frame_count_next;

  assign frame_count_next = frame_count + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count  <= '0;
      frame_number <= '0;
    end else if (accept_now) begin
      frame_count  <= frame_count_next;
      frame_number <= frame_count_next ^ (frame_count_next >> 1);
    end
  end

  assign frame_lines = header0[127:112];

endmodule
