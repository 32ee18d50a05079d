// ----------------------------------------------------------------------------
// apb_regs.sv  APB4 register file with clock-domain shadows
// ----------------------------------------------------------------------------

module apb_regs #(
  parameter int LINK_COUNTERS = 7,
  parameter int PIX_COUNTERS  = 2,
  parameter int LINK_COPY     = 318,
  parameter int PIX_COPY      = 33
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [11:0]              paddr,
  input  logic                     psel,
  input  logic                     penable,
  input  logic                     pwrite,
  input  logic [31:0]              pwdata,
  input  logic [3:0]               pstrb,
  input  logic [2:0]               pprot,
  output logic [31:0]              prdata,
  output logic                     pready,
  output logic                     pslverr,

  input  logic                     link_rst_n,
  input  logic                     pix_rst_n,

  output logic                     ctrl_start,
  output logic [8:0]               ctrl_value,
  input  logic                     ctrl_ready,

  output logic                     link_clear_start,
  output logic [LINK_COUNTERS-1:0] link_clear_mask,
  input  logic                     link_clear_ready,
  output logic                     pix_clear_start,
  output logic [PIX_COUNTERS-1:0]  pix_clear_mask,
  input  logic                     pix_clear_ready,

  input  logic                     link_copy_valid,
  input  logic [LINK_COPY-1:0]     link_copy,
  input  logic                     pix_copy_valid,
  input  logic [PIX_COPY-1:0]      pix_copy
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [9:0]  WORD_ID        = 10'h000;
  localparam logic [9:0]  WORD_CTRL      = 10'h001;
  localparam logic [9:0]  WORD_STATUS    = 10'h002;
  localparam logic [9:0]  WORD_ERR_CLEAR = 10'h003;
  localparam logic [9:0]  WORD_MSA_MVID  = 10'h004;
  localparam logic [9:0]  WORD_MSA_NVID  = 10'h005;
  localparam logic [9:0]  WORD_MSA_TOTAL = 10'h006;
  localparam logic [9:0]  WORD_MSA_START = 10'h007;
  localparam logic [9:0]  WORD_MSA_SYNC  = 10'h008;
  localparam logic [9:0]  WORD_MSA_SIZE  = 10'h009;
  localparam logic [9:0]  WORD_MSA_MISC  = 10'h00A;
  localparam logic [9:0]  WORD_ERR_COUNT = 10'h010;
  localparam int          COUNTERS       = LINK_COUNTERS + PIX_COUNTERS;
  localparam logic [31:0] ID_VALUE       = 32'h4544_5055;

  // Link copy layout, LSB first
  localparam int COPY_MVID    = 16 * LINK_COUNTERS;
  localparam int COPY_NVID    = COPY_MVID + 24;
  localparam int COPY_HTOTAL  = COPY_NVID + 24;
  localparam int COPY_VTOTAL  = COPY_HTOTAL + 16;
  localparam int COPY_HSTART  = COPY_VTOTAL + 16;
  localparam int COPY_VSTART  = COPY_HSTART + 16;
  localparam int COPY_HSYNC   = COPY_VSTART + 16;
  localparam int COPY_VSYNC   = COPY_HSYNC + 16;
  localparam int COPY_HWIDTH  = COPY_VSYNC + 16;
  localparam int COPY_VHEIGHT = COPY_HWIDTH + 16;
  localparam int COPY_MISC0   = COPY_VHEIGHT + 16;
  localparam int COPY_MISC1   = COPY_MISC0 + 8;
  localparam int COPY_VBID    = COPY_MISC1 + 8;
  localparam int COPY_PACKING = COPY_VBID + 8;
  localparam int COPY_FMT     = COPY_PACKING + 1;
  localparam int COPY_BPC     = COPY_FMT + 2;
  localparam int COPY_FRAME   = 16 * PIX_COUNTERS;

  initial begin
    assert (LINK_COPY == COPY_BPC + 3);
    assert (PIX_COPY == COPY_FRAME + 1);
  end

  // ==========================================================================
  // Domain reset flags
  // ==========================================================================

  logic link_running;
  logic pix_running;
  logic link_in_reset;
  logic pix_in_reset;
  logic link_was_in_reset;
  logic link_fresh;
  logic pix_fresh;

  cdc_sync #(.WIDTH(2), .STAGES(2)) u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({pix_rst_n, link_rst_n}),
    .q     ({pix_running, link_running})
  );

  assign link_in_reset = !link_running;
  assign pix_in_reset  = !pix_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_was_in_reset <= 1'b1;
    end else begin
      link_was_in_reset <= link_in_reset;
    end
  end

  // A shadow is valid from the first copy after its domain left reset, so
  // the copy taken before that reset is never shown again
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_fresh <= 1'b0;
      pix_fresh  <= 1'b0;
    end else begin
      link_fresh <= !link_in_reset & (link_fresh | link_copy_valid);
      pix_fresh  <= !pix_in_reset & (pix_fresh | pix_copy_valid);
    end
  end

  // ==========================================================================
  // Access decode
  // ==========================================================================

  logic [9:0] word;
  logic       mapped;
  logic       writable;
  logic       privileged;
  logic       error;
  logic       respond;
  logic       write_accept;

  assign word = paddr[11:2];

  always_comb begin
    mapped = 1'b0;
    if (word <= WORD_MSA_MISC) begin
      mapped = 1'b1;
    end
    if ((word >= WORD_ERR_COUNT) && (word < WORD_ERR_COUNT + 10'(COUNTERS))) begin
      mapped = 1'b1;
    end
  end

  assign writable   = (word == WORD_CTRL) | (word == WORD_ERR_CLEAR);
  assign privileged = pprot[0];
  assign error      = (paddr[1:0] != 2'b00) | !mapped | (pwrite & (!writable | !privileged));

  // Every output is registered. The setup phase loads the response, so the
  // access phase that follows completes without a wait state. An access phase
  // still open when reset ends is answered one cycle later.
  assign respond      = psel & !(penable & pready);
  assign write_accept = psel & penable & pwrite & pready & !pslverr;

  // ==========================================================================
  // CTRL
  // ==========================================================================

  logic       ctrl_enable;
  logic [1:0] ctrl_lanes;
  logic       ctrl_override_en;
  logic [1:0] ctrl_override_fmt;
  logic [2:0] ctrl_override_bpc;
  logic       ctrl_write;
  logic       ctrl_pending;

  assign ctrl_write = write_accept & (word == WORD_CTRL);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable      <= 1'b1;
      ctrl_lanes       <= 2'd2;
      ctrl_override_en <= 1'b0;
    end else if (ctrl_write & pstrb[0]) begin
      ctrl_enable      <= pwdata[0];
      ctrl_lanes       <= pwdata[2:1];
      ctrl_override_en <= pwdata[4];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_override_fmt <= 2'd0;
      ctrl_override_bpc <= 3'd0;
    end else if (ctrl_write & pstrb[1]) begin
      ctrl_override_fmt <= pwdata[9:8];
      ctrl_override_bpc <= pwdata[14:12];
    end
  end

  // The value goes out after every write, after this side's reset, and again
  // whenever the link domain leaves reset. The handshake is not ready while
  // the link domain is in reset, so writes during that reset are held.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_pending <= 1'b1;
    end else begin
      ctrl_pending <= (ctrl_pending & !(ctrl_start & ctrl_ready)) | ctrl_write | (link_was_in_reset & !link_in_reset);
    end
  end

  assign ctrl_start = ctrl_pending;
  assign ctrl_value = {ctrl_override_bpc, ctrl_override_fmt, ctrl_override_en, ctrl_lanes, ctrl_enable};

  // ==========================================================================
  // ERR_CLEAR
  // ==========================================================================

  logic [COUNTERS-1:0]      clear_write;
  logic [LINK_COUNTERS-1:0] link_clear_pending;
  logic [PIX_COUNTERS-1:0]  pix_clear_pending;
  logic [LINK_COUNTERS-1:0] link_zero;
  logic [PIX_COUNTERS-1:0]  pix_zero;
  logic                     link_clear_idle;
  logic                     pix_clear_idle;
  logic [1:0]               link_copies_seen;
  logic [1:0]               pix_copies_seen;

  assign clear_write = (write_accept & (word == WORD_ERR_CLEAR)) ? pwdata[COUNTERS-1:0] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_clear_pending <= '0;
      pix_clear_pending  <= '0;
    end else begin
      if (link_clear_start & link_clear_ready) begin
        link_clear_pending <= clear_write[LINK_COUNTERS-1:0];
      end else begin
        link_clear_pending <= link_clear_pending | clear_write[LINK_COUNTERS-1:0];
      end
      if (pix_clear_start & pix_clear_ready) begin
        pix_clear_pending <= clear_write[COUNTERS-1:LINK_COUNTERS];
      end else begin
        pix_clear_pending <= pix_clear_pending | clear_write[COUNTERS-1:LINK_COUNTERS];
      end
    end
  end

  assign link_clear_start = link_clear_pending != '0;
  assign link_clear_mask  = link_clear_pending;
  assign pix_clear_start  = pix_clear_pending != '0;
  assign pix_clear_mask   = pix_clear_pending;

  // A cleared counter reads 0 from the write on. The second copy that arrives
  // after its clear has been acknowledged was taken after the clear, because
  // the copy loop captures only after the previous copy was acknowledged.
  assign link_clear_idle = link_clear_ready & (link_clear_pending == '0) & (clear_write[LINK_COUNTERS-1:0] == '0);
  assign pix_clear_idle  = pix_clear_ready & (pix_clear_pending == '0) & (clear_write[COUNTERS-1:LINK_COUNTERS] == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_copies_seen <= '0;
      pix_copies_seen  <= '0;
    end else begin
      if (!link_clear_idle) begin
        link_copies_seen <= '0;
      end else if (link_copy_valid & (link_copies_seen != 2'd2)) begin
        link_copies_seen <= link_copies_seen + 2'd1;
      end
      if (!pix_clear_idle) begin
        pix_copies_seen <= '0;
      end else if (pix_copy_valid & (pix_copies_seen != 2'd2)) begin
        pix_copies_seen <= pix_copies_seen + 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_zero <= '0;
      pix_zero  <= '0;
    end else begin
      if (link_clear_idle & (link_copies_seen == 2'd2)) begin
        link_zero <= '0;
      end else begin
        link_zero <= link_zero | clear_write[LINK_COUNTERS-1:0];
      end
      if (pix_clear_idle & (pix_copies_seen == 2'd2)) begin
        pix_zero <= '0;
      end else begin
        pix_zero <= pix_zero | clear_write[COUNTERS-1:LINK_COUNTERS];
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [LINK_COPY-1:0]  link_view;
  logic [PIX_COPY-1:0]   pix_view;
  logic [16*COUNTERS-1:0] counter_view;
  logic [31:0]           status;
  logic [31:0]           read_value;

  // Shadows of a domain in reset read 0
  assign link_view = link_fresh ? link_copy : '0;
  assign pix_view  = pix_fresh ? pix_copy : '0;

  for (genvar n = 0; n < COUNTERS; n++) begin : view
    if (n < LINK_COUNTERS) begin : link
      assign counter_view[16*n +: 16] = link_zero[n] ? 16'd0 : link_view[16*n +: 16];
    end else begin : pix
      assign counter_view[16*n +: 16] = pix_zero[n-LINK_COUNTERS] ? 16'd0 : pix_view[16*(n-LINK_COUNTERS) +: 16];
    end
  end

  assign status = {21'd0,
                   link_view[COPY_BPC +: 3],
                   2'd0,
                   link_view[COPY_FMT +: 2],
                   pix_view[COPY_FRAME],
                   link_view[COPY_PACKING],
                   pix_in_reset,
                   link_in_reset};

  always_comb begin
    read_value = '0;
    case (word)
      WORD_ID:        read_value = ID_VALUE;
      WORD_CTRL:      read_value = {17'd0, ctrl_override_bpc, 2'd0, ctrl_override_fmt, 3'd0, ctrl_override_en, 1'b0, ctrl_lanes, ctrl_enable};
      WORD_STATUS:    read_value = status;
      WORD_MSA_MVID:  read_value = {8'd0, link_view[COPY_MVID +: 24]};
      WORD_MSA_NVID:  read_value = {8'd0, link_view[COPY_NVID +: 24]};
      WORD_MSA_TOTAL: read_value = {link_view[COPY_VTOTAL +: 16], link_view[COPY_HTOTAL +: 16]};
      WORD_MSA_START: read_value = {link_view[COPY_VSTART +: 16], link_view[COPY_HSTART +: 16]};
      WORD_MSA_SYNC:  read_value = {link_view[COPY_VSYNC +: 16], link_view[COPY_HSYNC +: 16]};
      WORD_MSA_SIZE:  read_value = {link_view[COPY_VHEIGHT +: 16], link_view[COPY_HWIDTH +: 16]};
      WORD_MSA_MISC:  read_value = {8'd0, link_view[COPY_VBID +: 8], link_view[COPY_MISC1 +: 8], link_view[COPY_MISC0 +: 8]};
      default: begin
        for (int n = 0; n < COUNTERS; n++) begin
          if (word == WORD_ERR_COUNT + 10'(n)) begin
            read_value = {16'd0, counter_view[16*n +: 16]};
          end
        end
      end
    endcase
  end

  // ==========================================================================
  // Response registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
    end else begin
      pready  <= respond;
      pslverr <= respond & error;
      prdata  <= (respond & !pwrite & !error) ? read_value : '0;
    end
  end

endmodule
