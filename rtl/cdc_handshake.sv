// ----------------------------------------------------------------------------
// cdc_handshake.sv  Four-phase request/acknowledge word transfer
// ----------------------------------------------------------------------------

module cdc_handshake #(
  parameter int WIDTH = 1
) (
  input  logic             scan_en,

  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic             source_start,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_ready,

  input  logic             destination_clk,
  input  logic             destination_rst_n,
  output logic             destination_valid,
  output logic [WIDTH-1:0] destination_data
);

  // ==========================================================================
  // Source side
  // ==========================================================================

  logic             running;
  logic             request;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic             start;
  logic             hold_clk;
  logic [WIDTH-1:0] hold;

  // The source runs only while the destination is out of reset, so a
  // transfer in flight when either side resets is abandoned
  cdc_sync #(.WIDTH(1), .STAGES(2)) u_running_sync (
    .clk   (source_clk),
    .rst_n (source_rst_n),
    .d     (destination_rst_n),
    .q     (running)
  );

  cdc_sync #(.WIDTH(1), .STAGES(2)) u_acknowledge_sync (
    .clk   (source_clk),
    .rst_n (source_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign source_ready = running & !request & !acknowledge_sync;
  assign start        = source_ready & source_start;

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      request <= 1'b0;
    end else if (!running) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // The hold register has no reset, so that it stays stable through a source
  // reset that falls while the destination samples it
  clock_gate u_hold_gate (
    .clk         (source_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= source_data;
  end

  // ==========================================================================
  // Destination side
  // ==========================================================================

  logic request_sync;
  logic load;
  logic data_clk;

  cdc_sync #(.WIDTH(1), .STAGES(2)) u_request_sync (
    .clk   (destination_clk),
    .rst_n (destination_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign load = request_sync & !acknowledge;

  always_ff @(posedge destination_clk or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      acknowledge       <= 1'b0;
      destination_valid <= 1'b0;
    end else begin
      acknowledge       <= request_sync;
      destination_valid <= load;
    end
  end

  clock_gate u_data_gate (
    .clk         (destination_clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      destination_data <= '0;
    end else begin
      destination_data <= hold;
    end
  end

endmodule
