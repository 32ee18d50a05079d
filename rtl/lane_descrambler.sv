// ----------------------------------------------------------------------------
// lane_descrambler.sv  Keystream and descrambling of one lane
// ----------------------------------------------------------------------------

module lane_descrambler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] symbol,
  input  logic [3:0]  ctrl,
  output logic [31:0] descrambled
);

  // ==========================================================================
  // Keystream constants
  // ==========================================================================

  // Keystream from state 0xFFFF, bit n is the n-th key bit after the reset.
  function automatic logic [55:0] reset_stream();
    logic [15:0] state;
    state = 16'hFFFF;
    for (int n = 0; n < 56; n++) begin
      reset_stream[n] = state[15];
      state = {state[14:0], 1'b0} ^ (state[15] ? 16'h0039 : 16'h0000);
    end
  endfunction

  // The 32 key bits that lead up to state 0xFFFF.
  function automatic logic [31:0] stream_before_reset();
    logic [15:0] state;
    logic        out;
    state = 16'hFFFF;
    for (int n = 0; n < 32; n++) begin
      out   = state[0];
      state = {out, state[15:1] ^ (out ? 15'h001C : 15'h0000)};
    end
    for (int n = 0; n < 32; n++) begin
      stream_before_reset[n] = state[15];
      state = {state[14:0], 1'b0} ^ (state[15] ? 16'h0039 : 16'h0000);
    end
  endfunction

  localparam logic [55:0] RESET_STREAM = reset_stream();
  localparam logic [31:0] KEY_RESET    = stream_before_reset();
  localparam logic [7:0]  SYMBOL_SR    = 8'h1C;

  // ==========================================================================
  // Key word register
  // ==========================================================================

  // key holds the 32 key bits of the four symbols now in the input register,
  // bit 8*s+i for key bit i of symbol s. It resets to the word that precedes
  // state 0xFFFF, because the first cycle after reset holds the input
  // register's reset value and steps the scrambler once.
  logic [31:0]  key;
  logic [31:0]  key_next;
  logic [63:16] stream;
  logic [3:0]   reset_here;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      reset_here[s] = ctrl[s] && (symbol[8*s +: 8] == SYMBOL_SR);
    end
  end

  // Free-running extension, k[n+16] = k[n] ^ k[n+3] ^ k[n+4] ^ k[n+5]
  assign stream[31:16] = key[31:16];

  for (genvar n = 32; n < 64; n++) begin : extend
    assign stream[n] = stream[n-16] ^ stream[n-13] ^ stream[n-12] ^ stream[n-11];
  end

  // The last SR of the cycle decides the next word
  always_comb begin
    key_next = stream[63:32];
    for (int j = 0; j < 4; j++) begin
      if (reset_here[j]) begin
        key_next = RESET_STREAM[8*(3-j) +: 32];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key <= KEY_RESET;
    end else begin
      key <= key_next;
    end
  end

  // ==========================================================================
  // Descrambling
  // ==========================================================================

  // A symbol behind an SR of the same cycle takes its key byte from the
  // reset keystream, counted from that SR. K positions are XORed as well,
  // the decoder reads them from the input register.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [7:0] key_byte;
      key_byte = key[8*s +: 8];
      for (int j = 0; j < s; j++) begin
        if (reset_here[j]) begin
          key_byte = RESET_STREAM[8*(s-j-1) +: 8];
        end
      end
      descrambled[8*s +: 8] = symbol[8*s +: 8] ^ key_byte;
    end
  end

endmodule
