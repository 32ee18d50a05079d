// ----------------------------------------------------------------------------
// unit_packer.sv  Pixel units to FIFO words with residue and headers
// ----------------------------------------------------------------------------

module unit_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [383:0] units,
  input  logic [3:0]   unit_count,
  input  logic         sol,
  input  logic         eol,
  input  logic         frame_start,
  input  logic         frame_accept,
  input  logic         packing,
  input  logic [143:0] header0,
  input  logic [143:0] header1,
  input  logic [5:0]   unit_bits,
  input  logic [1:0]   fmt,
  input  logic [2:0]   lanes,
  input  logic [15:0]  line_units,
  input  logic [15:0]  frame_lines,
  output logic         word_valid,
  output logic [143:0] word_data,
  output logic [15:0]  word_side,
  output logic         error_queue_overflow,
  output logic         error_line_length
);

  localparam int SIZES    = 8;
  localparam int SLOTS    = 9;
  localparam int INPUTS   = 8;
  localparam int ENTRIES  = 16;
  localparam int UNIT_SIZE  [SIZES] = '{16, 18, 20, 24, 30, 32, 36, 48};
  localparam int WORD_UNITS [SIZES] = '{9, 8, 7, 6, 4, 4, 4, 3};
  localparam int SLOT_BITS  [SLOTS] = '{48, 48, 48, 36, 24, 24, 20, 18, 16};
  localparam int INPUT_BITS [INPUTS] = '{48, 48, 48, 48, 30, 30, 30, 30};

  localparam logic [1:0] KIND_UNITS   = 2'd0;
  localparam logic [1:0] KIND_HEADER0 = 2'd1;
  localparam logic [1:0] KIND_HEADER1 = 2'd2;
  localparam logic [1:0] FMT_YCC420   = 2'd3;

  // ==========================================================================
  // Frame format
  // ==========================================================================

  logic [SIZES-1:0] size_hot;
  logic [3:0]       word_units;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      size_hot <= '0;
    end else begin
      for (int i = 0; i < SIZES; i++) begin
        size_hot[i] <= unit_bits == 6'(UNIT_SIZE[i]);
      end
    end
  end

  always_comb begin
    word_units = 4'd0;
    for (int i = 0; i < SIZES; i++) begin
      word_units = word_units | ({4{size_hot[i]}} & 4'(WORD_UNITS[i]));
    end
  end

  // ==========================================================================
  // Line tracking
  // ==========================================================================

  // Remaining units are also kept saturated at 15 in four bits, which is all
  // that a beat of at most 8 units needs.
  logic        first_line_due;
  logic        line_open;
  logic [2:0]  line_excess;
  logic [15:0] line_number;
  logic [15:0] line_remaining;
  logic [3:0]  remaining_short;
  logic [3:0]  units_short;
  logic        line_final;
  logic        next_final;
  logic        first_final;

  logic        beat_open;
  logic        beat_end;
  logic        line_lost;
  logic [15:0] beat_remaining;
  logic [3:0]  beat_short;
  logic        beat_room;
  logic [4:0]  beat_tag;
  logic [3:0]  accepted;
  logic        count_end;
  logic [3:0]  count_end_index;
  logic        final_line;

  assign beat_open       = packing && (sol || line_open);
  assign beat_end        = beat_open && eol;
  assign line_lost       = beat_open && sol && line_open;
  assign beat_remaining  = sol ? line_units : line_remaining;
  assign beat_short      = sol ? units_short : remaining_short;
  assign beat_room       = beat_short >= unit_count;
  assign beat_tag        = !sol ? line_number[4:0] : first_line_due ? 5'd0 : line_number[4:0] + 5'd1;
  assign final_line      = !sol ? line_final : first_line_due ? first_final : next_final;

  // Units past the line length are dropped, so every stored line ends on its
  // last unit and no word mixes two lines.
  assign accepted        = !beat_open ? 4'd0 : beat_room ? unit_count : beat_short;
  assign count_end       = beat_open && beat_short != 4'd0 && beat_short <= unit_count;
  assign count_end_index = beat_short - 4'd1;

  logic [15:0] line_number_next;
  logic [15:0] remaining_next;
  logic [15:0] last_line;

  assign line_number_next = !beat_open || !sol ? line_number : first_line_due ? 16'd0 : line_number + 16'd1;
  assign remaining_next   = beat_remaining - {12'd0, accepted};
  assign last_line        = frame_lines - 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      units_short <= '0;
      first_final <= 1'b0;
      line_final  <= 1'b0;
      next_final  <= 1'b0;
      line_number <= '0;
    end else begin
      units_short <= line_units > 16'd15 ? 4'd15 : line_units[3:0];
      first_final <= frame_lines == 16'd1;
      line_final  <= line_number_next == last_line;
      next_final  <= line_number_next + 16'd1 == last_line;
      line_number <= line_number_next;
    end
  end

  // Line length
  //
  // Every active lane ends the line on the same symbol, so the lanes that
  // carry one pixel fewer deliver a unit of padding instead. A line is
  // correct when it holds line_units units plus that padding, which rounds
  // the count up to a multiple of the lane count.
  logic [1:0] padding;
  logic [3:0] beat_surplus;
  logic [2:0] beat_excess;
  logic       line_length_wrong;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      padding <= '0;
    end else if (lanes == 3'd1) begin
      padding <= 2'd0;
    end else if (lanes == 3'd2) begin
      padding <= {1'b0, line_units[0]};
    end else begin
      padding <= 2'd0 - line_units[1:0];
    end
  end

  assign beat_surplus      = {1'b0, sol ? 3'd0 : line_excess} + (unit_count - accepted);
  assign beat_excess       = beat_surplus > 4'd7 ? 3'd7 : beat_surplus[2:0];
  assign line_length_wrong = beat_end && (beat_short != accepted || beat_excess != {1'b0, padding});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_line_due  <= 1'b0;
      line_open       <= 1'b0;
      line_excess     <= '0;
      line_remaining  <= '0;
      remaining_short <= '0;
    end else if (!packing) begin
      first_line_due <= frame_start && frame_accept;
      line_open      <= 1'b0;
      line_excess    <= '0;
    end else begin
      if (frame_start) begin
        first_line_due <= frame_accept;
      end else if (sol) begin
        first_line_due <= 1'b0;
      end
      if (beat_open) begin
        line_open       <= !eol;
        line_excess     <= beat_excess;
        line_remaining  <= remaining_next;
        remaining_short <= remaining_next > 16'd15 ? 4'd15 : remaining_next[3:0];
      end
    end
  end

  // ==========================================================================
  // Incoming units
  // ==========================================================================

  logic [47:0] in_data  [INPUTS];
  logic        in_first [INPUTS];
  logic        in_last  [INPUTS];
  logic        in_sof   [INPUTS];
  logic        in_eof   [INPUTS];

  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      in_data[i]  = units[48*i +: 48] & (48'hFFFF_FFFF_FFFF >> (48 - INPUT_BITS[i]));
      in_first[i] = i == 0 && sol;
      in_last[i]  = count_end && count_end_index == 4'(i);
      in_sof[i]   = in_first[i] && first_line_due;
      in_eof[i]   = in_last[i] && final_line;
    end
  end

  // ==========================================================================
  // Residue state
  // ==========================================================================

  // The residue is a ring of 16 entries from head to tail, with both ends
  // held one-hot. The count is also held decoded, because it steers the word
  // slots and the keep decision early in the cycle.
  logic [47:0]        entry_data  [ENTRIES];
  logic               entry_first [ENTRIES];
  logic               entry_sof   [ENTRIES];
  logic [4:0]         entry_tag   [ENTRIES];
  logic [ENTRIES-1:0] entry_last;
  logic [ENTRIES-1:0] entry_eof;
  logic [ENTRIES-1:0] head_hot;
  logic [ENTRIES-1:0] tail_hot;
  logic [4:0]         residue;
  logic [ENTRIES:0]   residue_is;
  logic [ENTRIES-1:0] residue_above;
  logic               head_aged;

  // ==========================================================================
  // Keep decision
  // ==========================================================================

  // Residue and beat together hold at most 16 units, and the newest units of
  // a beat beyond that are dropped. The rule does not depend on this cycle's
  // word, which keeps the entry clock enables early.
  logic [SLOTS:0]     accepted_above;
  logic [INPUTS-1:0]  in_keep;
  logic [INPUTS:0]    keep_run;
  logic [INPUTS:0]    kept_is;
  logic [3:0]         kept;
  logic [4:0]         held;
  logic               overflow;

  always_comb begin
    for (int n = 0; n <= SLOTS; n++) begin
      accepted_above[n] = accepted > 4'(n);
    end
    for (int i = 0; i < INPUTS; i++) begin
      in_keep[i] = accepted_above[i] && !residue_above[ENTRIES-1-i];
    end
    keep_run = {1'b0, in_keep};
    kept_is[0] = !keep_run[0];
    for (int n = 1; n <= INPUTS; n++) begin
      kept_is[n] = keep_run[n-1] && !keep_run[n];
    end
  end

  always_comb begin
    kept = 4'd0;
    for (int n = 1; n <= INPUTS; n++) begin
      kept = kept | ({4{kept_is[n]}} & 4'(n));
    end
  end

  assign held     = residue + {1'b0, kept};
  assign overflow = packing && kept != accepted;

  // ==========================================================================
  // Combined sequence, residue first
  // ==========================================================================

  logic [47:0]      slot_mask;
  logic [SLOTS:0]   slot_valid;
  logic [47:0]      slot_data  [SLOTS];
  logic [SLOTS-1:0] slot_last;
  logic [SLOTS-1:0] slot_eof;
  logic             head_first;
  logic             head_sof;
  logic [4:0]       head_tag;

  always_comb begin
    for (int j = 0; j <= SLOTS; j++) begin
      slot_valid[j] = residue_above[j];
      for (int m = 0; m <= j; m++) begin
        slot_valid[j] = slot_valid[j] | (residue_is[m] & accepted_above[j-m]);
      end
    end
  end

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      slot_mask    = 48'hFFFF_FFFF_FFFF >> (48 - SLOT_BITS[j]);
      slot_data[j] = '0;
      slot_last[j] = 1'b0;
      slot_eof[j]  = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (residue_above[j] && head_hot[(e-j) & (ENTRIES-1)]) begin
          slot_data[j] = slot_data[j] | (entry_data[e] & slot_mask);
          slot_last[j] = slot_last[j] | entry_last[e];
          slot_eof[j]  = slot_eof[j] | entry_eof[e];
        end
      end
      for (int i = 0; i < INPUTS; i++) begin
        if (i <= j && residue_is[j-i]) begin
          slot_data[j] = slot_data[j] | (in_data[i] & slot_mask);
          slot_last[j] = slot_last[j] | in_last[i];
          slot_eof[j]  = slot_eof[j] | in_eof[i];
        end
      end

      // The line end of an eol beat lands on the newest unit. A line start
      // in an open line (its eol beat was dropped) closes the held units.
      if (beat_end && slot_valid[j] && !slot_valid[j+1]) begin
        slot_last[j] = 1'b1;
        slot_eof[j]  = final_line;
      end
      if (line_lost && residue_is[j+1]) begin
        slot_last[j] = 1'b1;
      end
    end
  end

  // First slot flags
  always_comb begin
    head_first = 1'b0;
    head_sof   = 1'b0;
    head_tag   = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (residue_above[0] && head_hot[e]) begin
        head_first = head_first | entry_first[e];
        head_sof   = head_sof | entry_sof[e];
        head_tag   = head_tag | entry_tag[e];
      end
    end
    if (residue_is[0]) begin
      head_first = in_first[0];
      head_sof   = in_sof[0];
      head_tag   = beat_tag;
    end
  end

  // ==========================================================================
  // Word decision
  // ==========================================================================

  // The word is decided as a thermometer of used slots, since every later
  // step takes the count in that form.
  logic             header0_now;
  logic             header1_now;
  logic             header1_due;
  logic [SLOTS-1:0] slot_allowed;
  logic             word_full;
  logic [SLOTS-1:0] word_end;
  logic [SLOTS-1:0] end_before;
  logic             end_seen;
  logic             word_due;
  logic [SLOTS-1:0] slot_used;
  logic [SLOTS:0]   used_run;
  logic [SLOTS:0]   count_is;
  logic [3:0]       word_count;

  assign header0_now = frame_start && frame_accept;
  assign header1_now = header1_due && !header0_now;

  always_comb begin
    word_full = 1'b0;
    for (int i = 0; i < SIZES; i++) begin
      word_full = word_full | (size_hot[i] & slot_valid[WORD_UNITS[i]-1]);
    end
    for (int j = 0; j < SLOTS; j++) begin
      slot_allowed[j] = 4'(j) < word_units;
    end
  end

  // A word closes after the last unit of a line
  always_comb begin
    for (int x = 0; x < SLOTS; x++) begin
      word_end[x] = slot_valid[x] && slot_allowed[x] && slot_last[x];
    end
    end_seen = 1'b0;
    for (int x = 0; x < SLOTS; x++) begin
      end_before[x] = end_seen;
      end_seen      = end_seen | word_end[x];
    end
  end

  assign word_due = packing && !header0_now && !header1_now && (word_full || head_aged || end_seen);

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      slot_used[j] = word_due && slot_valid[j] && slot_allowed[j] && !end_before[j];
    end
    used_run = {1'b0, slot_used};
    count_is[0] = !used_run[0];
    for (int n = 1; n <= SLOTS; n++) begin
      count_is[n] = used_run[n-1] && !used_run[n];
    end
  end

  always_comb begin
    word_count = 4'd0;
    for (int n = 1; n <= SLOTS; n++) begin
      word_count = word_count | ({4{count_is[n]}} & 4'(n));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header1_due <= 1'b0;
    end else begin
      header1_due <= header0_now;
    end
  end

  // ==========================================================================
  // Residue update
  // ==========================================================================

  logic [ENTRIES-1:0] entry_write;
  logic [ENTRIES-1:0] newest_hot;
  logic [ENTRIES-1:0] head_next_hot;
  logic [ENTRIES-1:0] tail_next_hot;
  logic [4:0]         residue_next;
  logic               newest_mark;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_write[e]   = 1'b0;
      newest_hot[e]    = kept_is[0] & tail_hot[(e+1) & (ENTRIES-1)];
      head_next_hot[e] = 1'b0;
      tail_next_hot[e] = 1'b0;
      for (int i = 0; i < INPUTS; i++) begin
        entry_write[e] = entry_write[e] | (tail_hot[(e-i) & (ENTRIES-1)] & in_keep[i]);
        newest_hot[e]  = newest_hot[e] | (tail_hot[(e-i) & (ENTRIES-1)] & kept_is[i+1]);
      end
      for (int n = 0; n <= SLOTS; n++) begin
        head_next_hot[e] = head_next_hot[e] | (head_hot[(e-n) & (ENTRIES-1)] & count_is[n]);
      end
      for (int n = 0; n <= INPUTS; n++) begin
        tail_next_hot[e] = tail_next_hot[e] | (tail_hot[(e-n) & (ENTRIES-1)] & kept_is[n]);
      end
    end
  end

  assign residue_next = held - {1'b0, word_count};
  assign newest_mark  = beat_end && held != 5'd0;

  // The next head has waited two cycles when it is a unit already held now
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_hot      <= 16'd1;
      tail_hot      <= 16'd1;
      residue       <= '0;
      residue_is    <= 17'd1;
      residue_above <= '0;
      head_aged     <= 1'b0;
    end else if (!packing) begin
      tail_hot      <= head_hot;
      residue       <= '0;
      residue_is    <= 17'd1;
      residue_above <= '0;
      head_aged     <= 1'b0;
    end else begin
      head_hot  <= head_next_hot;
      tail_hot  <= tail_next_hot;
      residue   <= residue_next;
      head_aged <= residue_next != 5'd0 && |(count_is[SLOTS-1:0] & residue_above[SLOTS-1:0]);
      for (int m = 0; m <= ENTRIES; m++) begin
        residue_is[m] <= residue_next == 5'(m);
      end
      for (int m = 0; m < ENTRIES; m++) begin
        residue_above[m] <= residue_next > 5'(m);
      end
    end
  end

  // ==========================================================================
  // Residue entries
  // ==========================================================================

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [47:0] write_data;
    logic        write_first;
    logic        write_sof;
    logic        write_last;
    logic        write_eof;
    logic        entry_clk;
    logic [47:0] data_reg;
    logic        first_reg;
    logic        sof_reg;
    logic [4:0]  tag_reg;

    always_comb begin
      write_data  = '0;
      write_first = 1'b0;
      write_sof   = 1'b0;
      write_last  = 1'b0;
      write_eof   = 1'b0;
      for (int i = 0; i < INPUTS; i++) begin
        if (tail_hot[(e-i) & (ENTRIES-1)]) begin
          write_data  = write_data | in_data[i];
          write_first = write_first | in_first[i];
          write_sof   = write_sof | in_sof[i];
          write_last  = write_last | in_last[i];
          write_eof   = write_eof | in_eof[i];
        end
      end
    end

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        data_reg  <= '0;
        first_reg <= 1'b0;
        sof_reg   <= 1'b0;
        tag_reg   <= '0;
      end else begin
        data_reg  <= write_data;
        first_reg <= write_first;
        sof_reg   <= write_sof;
        tag_reg   <= beat_tag;
      end
    end

    assign entry_data[e]  = data_reg;
    assign entry_first[e] = first_reg;
    assign entry_sof[e]   = sof_reg;
    assign entry_tag[e]   = tag_reg;

    // An eol beat marks the newest unit, which may already be in the residue
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_last[e] <= 1'b0;
        entry_eof[e]  <= 1'b0;
      end else if (line_lost && residue != 5'd0 && tail_hot[(e+1) & (ENTRIES-1)]) begin
        entry_last[e] <= 1'b1;
      end else if (newest_mark && newest_hot[e]) begin
        entry_last[e] <= 1'b1;
        entry_eof[e]  <= final_line;
      end else if (entry_write[e]) begin
        entry_last[e] <= write_last;
        entry_eof[e]  <= write_eof;
      end
    end
  end

  // ==========================================================================
  // Word assembly
  // ==========================================================================

  // Slot j of a word takes bits [j*P +: P]. Slots past the count are cleared
  // in the map itself, because the count is the latest signal here.
  logic [143:0] unit_word;
  logic         last_eol;
  logic         last_eof;

  always_comb begin
    unit_word = '0;
    for (int b = 0; b < 144; b++) begin
      for (int i = 0; i < SIZES; i++) begin
        if (b < WORD_UNITS[i] * UNIT_SIZE[i]) begin
          unit_word[b] = unit_word[b] | (size_hot[i] & slot_used[b / UNIT_SIZE[i]] & slot_data[b / UNIT_SIZE[i]][b % UNIT_SIZE[i]]);
        end
      end
    end
  end

  always_comb begin
    last_eol = 1'b0;
    last_eof = 1'b0;
    for (int x = 0; x < SLOTS; x++) begin
      last_eol = last_eol | (count_is[x+1] & slot_last[x]);
      last_eof = last_eof | (count_is[x+1] & slot_eof[x]);
    end
  end

  // ==========================================================================
  // Word register
  // ==========================================================================

  logic         word_load;
  logic         word_clk;
  logic [143:0] word_data_next;
  logic [15:0]  word_side_next;

  assign word_load = header0_now || header1_now || word_count != 4'd0;

  always_comb begin
    if (header0_now) begin
      word_data_next = header0;
      word_side_next = {KIND_HEADER0, 14'd0};
    end else if (header1_now) begin
      word_data_next = header1;
      word_side_next = {KIND_HEADER1, 14'd0};
    end else begin
      word_data_next = unit_word;
      word_side_next = {KIND_UNITS, word_count, head_first, last_eol, head_sof, last_eof, fmt == FMT_YCC420 && head_tag[0], head_tag};
    end
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_data <= '0;
      word_side <= '0;
    end else begin
      word_data <= word_data_next;
      word_side <= word_side_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid           <= 1'b0;
      error_queue_overflow <= 1'b0;
      error_line_length    <= 1'b0;
    end else begin
      word_valid           <= word_load;
      error_queue_overflow <= overflow;
      error_line_length    <= line_length_wrong;
    end
  end

endmodule
