// ----------------------------------------------------------------------------
// line_store_stray_tb.sv  Line store against mutant 12, long lower line
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module line_store_stray_tb;

  localparam int WORDS       = 960;
  localparam int SHORT_WORDS = 300;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         mapped_valid = 1'b0;
  logic [143:0] mapped_data = '0;
  logic         mapped_sol = 1'b0;
  logic         mapped_eol = 1'b0;
  logic         mapped_lower = 1'b0;
  logic         ready_design;
  logic         ready_mutant;
  logic         valid_design;
  logic         valid_mutant;
  logic [143:0] data_design;
  logic [143:0] data_mutant;

  always #4.1665 clk = !clk;

  line_store u_design (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .peer_in_reset (1'b0),
    .mapped_valid  (mapped_valid),
    .mapped_ready  (ready_design),
    .mapped_data   (mapped_data),
    .mapped_pixels (4'b1111),
    .mapped_sol    (mapped_sol),
    .mapped_eol    (mapped_eol),
    .mapped_eof    (1'b0),
    .mapped_line   (5'd0),
    .mapped_lower  (mapped_lower),
    .mapped_pair   (1'b1),
    .line_valid    (valid_design),
    .line_ready    (1'b1),
    .line_data     (data_design),
    .line_pixels   (),
    .line_sol      (),
    .line_eol      (),
    .line_eof      (),
    .line_number   ()
  );

  line_store_12 u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .peer_in_reset (1'b0),
    .mapped_valid  (mapped_valid),
    .mapped_ready  (ready_mutant),
    .mapped_data   (mapped_data),
    .mapped_pixels (4'b1111),
    .mapped_sol    (mapped_sol),
    .mapped_eol    (mapped_eol),
    .mapped_eof    (1'b0),
    .mapped_line   (5'd0),
    .mapped_lower  (mapped_lower),
    .mapped_pair   (1'b1),
    .line_valid    (valid_mutant),
    .line_ready    (1'b1),
    .line_data     (data_mutant),
    .line_pixels   (),
    .line_sol      (),
    .line_eol      (),
    .line_eof      (),
    .line_number   ()
  );

  // ==========================================================================
  // Comparison
  // ==========================================================================

  int beats_compared;
  int beats_differing;
  int handshakes_differing;

  always @(posedge clk) begin
    if (ready_design != ready_mutant || valid_design != valid_mutant) begin
      handshakes_differing++;
    end
    if (valid_design) begin
      beats_compared++;
      if (data_design != data_mutant) begin
        beats_differing++;
      end
    end
  end

  task automatic report(string what);
    $display("STRAY %s: %0d of %0d beats differ, %0d cycles with other handshakes",
             what, beats_differing, beats_compared, handshakes_differing);
    beats_compared       = 0;
    beats_differing      = 0;
    handshakes_differing = 0;
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Beat b of a line carries its line and beat numbers in every component
  function automatic logic [143:0] beat_data(int line, int beat);
    logic [143:0] value;
    for (int c = 0; c < 12; c++) begin
      value[12*c +: 12] = 12'((line * 37 + beat * 5 + c) * 16);
    end
    return value;
  endfunction

  task automatic send_line(int line, bit lower, int beats);
    for (int b = 0; b < beats; b++) begin
      mapped_valid = 1'b1;
      mapped_lower = lower;
      mapped_sol   = b == 0;
      mapped_eol   = b == beats - 1;
      mapped_data  = beat_data(line, b);
      do begin
        @(posedge clk);
      end while (!ready_design);
      #1;
    end
    mapped_valid = 1'b0;
    repeat (8) @(posedge clk);
    #1;
  endtask

  initial begin
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #1;

    // Full pair, then a short upper line with a full lower line
    send_line(0, 1'b0, WORDS);
    send_line(1, 1'b1, WORDS);
    report("full pair");

    send_line(2, 1'b0, SHORT_WORDS);
    send_line(3, 1'b1, WORDS);
    report("short upper line");
    $finish;
  end

endmodule
