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
  input  logic [4:0]   frame_number,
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

  localparam int SIZES     = 8;
  localparam int SLOTS     = 9;
  localparam int INPUTS    = 8;
  localparam int ENTRIES   = 16;
  localparam int AGE_LIMIT = 5;
  localparam int UNIT_SIZE  [SIZES]  = '{16, 18, 20, 24, 30, 32, 36, 48};
  localparam int WORD_UNITS [SIZES]  = '{9, 8, 7, 6, 4, 4, 4, 3};
  localparam int SLOT_BITS  [SLOTS]  = '{48, 48, 48, 36, 24, 24, 20, 18, 16};
  localparam int INPUT_BITS [INPUTS] = '{48, 48, 48, 48, 30, 30, 30, 30};

  localparam logic [1:0] KIND_UNITS   = 2'd0;
  localparam logic [1:0] KIND_HEADER0 = 2'd1;
  localparam logic [1:0] KIND_HEADER1 = 2'd2;
  localparam logic [1:0] FMT_YCC420   = 2'd3;

  // ==========================================================================
  // Frame format
  // ==========================================================================

  // Per-format constants are registered from P, so that the word decision
  // sees them as flops: the slots a word may use and the slot that fills it.
  logic [SIZES-1:0] size_hot;
  logic [SLOTS-1:0] slot_allowed;
  logic [SLOTS-1:0] slot_fills;
  logic             lower_format;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      size_hot     <= '0;
      slot_allowed <= '0;
      slot_fills   <= '0;
      lower_format <= 1'b0;
    end else begin
      for (int i = 0; i < SIZES; i++) begin
        size_hot[i] <= unit_bits == 6'(UNIT_SIZE[i]);
      end
      for (int j = 0; j < SLOTS; j++) begin
        slot_allowed[j] <= 1'b0;
        slot_fills[j]   <= 1'b0;
        for (int i = 0; i < SIZES; i++) begin
          if (j < WORD_UNITS[i] && unit_bits == 6'(UNIT_SIZE[i])) begin
            slot_allowed[j] <= 1'b1;
          end
          if (j == WORD_UNITS[i] - 1 && unit_bits == 6'(UNIT_SIZE[i])) begin
            slot_fills[j] <= 1'b1;
          end
        end
      end
      lower_format <= fmt == FMT_YCC420;
    end
  end

  // ==========================================================================
  // Line tracking
  // ==========================================================================

  // The units left in an open line are also held as a thermometer and as a
  // one-hot code up to 8, both cleared while no line is open. They give the
  // accepted units and the line's last unit of a beat in two gate levels.
  logic        first_line_due;
  logic        line_open;
  logic [2:0]  line_excess;
  logic [15:0] line_number;
  logic [15:0] line_remaining;
  logic [3:0]  remaining_short;
  logic [3:0]  units_short;
  logic [8:0]  remaining_above;
  logic [8:0]  remaining_is;
  logic [8:0]  units_above;
  logic [8:0]  units_is;
  logic        line_final;
  logic        next_final;
  logic        first_final;

  logic        beat_open;
  logic        beat_end;
  logic        line_lost;
  logic [3:0]  beat_short;
  logic [8:0]  short_above;
  logic [8:0]  short_is;
  logic [INPUTS-1:0] count_above;
  logic        beat_room;
  logic [4:0]  beat_tag;
  logic [3:0]  accepted;
  logic        final_line;

  assign beat_open      = packing && (sol || line_open);
  assign beat_end       = beat_open && eol;
  assign line_lost      = beat_open && sol && line_open;
  assign beat_short     = sol ? units_short : remaining_short;
  assign short_above    = {9{packing}} & (sol ? units_above : remaining_above);
  assign short_is       = {9{packing}} & (sol ? units_is : remaining_is);
  assign beat_room      = beat_short >= unit_count;
  assign beat_tag       = !sol ? line_number[4:0] : first_line_due ? 5'd0 : line_number[4:0] + 5'd1;
  assign final_line     = !sol ? line_final : first_line_due ? first_final : next_final;

  always_comb begin
    for (int n = 0; n < INPUTS; n++) begin
      count_above[n] = unit_count > 4'(n);
    end
  end

  // Units past the line length are dropped, so every stored line ends on its
  // last unit and no word mixes two lines.
  assign accepted = !beat_open ? 4'd0 : beat_room ? unit_count : beat_short;

  // A beat that does not fit takes the rest of the line, so the remainder
  // is either zero or the beat's full count less, computed for both cases of
  // sol ahead of the selection.
  logic [15:0] line_number_next;
  logic [15:0] remaining_first;
  logic [15:0] remaining_later;
  logic [15:0] remaining_next;
  logic [15:0] last_line;

  assign line_number_next = !beat_open || !sol ? line_number : first_line_due ? 16'd0 : line_number + 16'd1;
  assign remaining_first  = line_units - {12'd0, unit_count};
  assign remaining_later  = line_remaining - {12'd0, unit_count};
  assign remaining_next   = !beat_room ? 16'd0 : sol ? remaining_first : remaining_later;
  assign last_line        = frame_lines - 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      units_short <= '0;
      units_above <= '0;
      units_is    <= '0;
      first_final <= 1'b0;
      line_final  <= 1'b0;
      next_final  <= 1'b0;
      line_number <= '0;
    end else begin
      units_short <= line_units > 16'd15 ? 4'd15 : line_units[3:0];
      for (int n = 0; n <= INPUTS; n++) begin
        units_above[n] <= line_units > 16'(n);
        units_is[n]    <= line_units == 16'(n);
      end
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
      remaining_above <= '0;
      remaining_is    <= '0;
    end else if (!packing) begin
      first_line_due  <= frame_start && frame_accept;
      line_open       <= 1'b0;
      line_excess     <= '0;
      remaining_above <= '0;
      remaining_is    <= '0;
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
        for (int n = 0; n <= INPUTS; n++) begin
          remaining_above[n] <= !eol && remaining_next > 16'(n);
          remaining_is[n]    <= !eol && remaining_next == 16'(n);
        end
      end
    end
  end

  // ==========================================================================
  // Incoming units
  // ==========================================================================

  logic [47:0]       in_data  [INPUTS];
  logic [INPUTS-1:0] in_accept;
  logic [INPUTS-1:0] in_first;
  logic [INPUTS-1:0] in_last;
  logic [INPUTS-1:0] in_sof;
  logic [INPUTS-1:0] in_eof;

  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      in_data[i]   = units[48*i +: 48] & (48'hFFFF_FFFF_FFFF >> (48 - INPUT_BITS[i]));
      in_accept[i] = count_above[i] && short_above[i];
      in_first[i]  = i == 0 && sol;
      in_last[i]   = count_above[i] && short_is[i+1];
      in_sof[i]    = in_first[i] && first_line_due;
      in_eof[i]    = in_last[i] && final_line;
    end
  end

  // ==========================================================================
  // Residue state
  // ==========================================================================

  // The residue is a ring of 16 entries from head to tail, both ends held
  // one-hot. Its count and line end flags are held in slot order from the
  // head, so that the word decision never reads the ring. The registers hold
  // the previous cycle's sequence and word count, and that word is taken off
  // at the start of this cycle, in parallel with the beat's acceptance.
  logic [47:0]        entry_data  [ENTRIES];
  logic               entry_first [ENTRIES];
  logic               entry_sof   [ENTRIES];
  logic [4:0]         entry_tag   [ENTRIES];
  logic [ENTRIES-1:0] entry_old;
  logic [ENTRIES-1:0] tail_hot;
  logic [ENTRIES-1:0] sequence_head;
  logic [ENTRIES:0]   sequence_is;
  logic [ENTRIES-1:0] sequence_above;
  logic [ENTRIES-1:0] sequence_last;
  logic [ENTRIES-1:0] sequence_eof;
  logic [SLOTS:0]     taken_is;
  logic [ENTRIES-1:0] head_hot;
  logic [ENTRIES:0]   residue_is;
  logic [ENTRIES-1:0] residue_above;
  logic [ENTRIES-1:0] residue_last;
  logic [ENTRIES-1:0] residue_eof;
  logic               head_aged;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      head_hot[e] = 1'b0;
      for (int n = 0; n <= SLOTS; n++) begin
        head_hot[e] = head_hot[e] | (sequence_head[(e-n) & (ENTRIES-1)] & taken_is[n]);
      end
    end
    for (int m = 0; m <= ENTRIES; m++) begin
      residue_is[m] = 1'b0;
      for (int n = 0; n <= SLOTS; n++) begin
        if (m + n <= ENTRIES) begin
          residue_is[m] = residue_is[m] | (taken_is[n] & sequence_is[m+n]);
        end
      end
    end
    for (int m = 0; m < ENTRIES; m++) begin
      residue_above[m] = 1'b0;
      residue_last[m]  = 1'b0;
      residue_eof[m]   = 1'b0;
      for (int n = 0; n <= SLOTS; n++) begin
        if (m + n < ENTRIES) begin
          residue_above[m] = residue_above[m] | (taken_is[n] & sequence_above[m+n]);
          residue_last[m]  = residue_last[m] | (taken_is[n] & sequence_last[m+n]);
          residue_eof[m]   = residue_eof[m] | (taken_is[n] & sequence_eof[m+n]);
        end
      end
    end
  end

  assign head_aged = residue_above[0] && |(head_hot & entry_old);

  // ==========================================================================
  // Keep decision
  // ==========================================================================

  // Residue and beat together hold at most 16 units, and the newest units of
  // a beat beyond that are dropped. The rule does not depend on this cycle's
  // word, which keeps the entry clock enables early.
  logic [INPUTS-1:0] in_keep;
  logic [INPUTS:0]   keep_run;
  logic [INPUTS:0]   kept_is;
  logic              overflow;
  logic              last_dropped;

  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      in_keep[i] = in_accept[i] && !residue_above[ENTRIES-1-i];
    end
    keep_run   = {1'b0, in_keep};
    kept_is[0] = !keep_run[0];
    for (int n = 1; n <= INPUTS; n++) begin
      kept_is[n] = keep_run[n-1] && !keep_run[n];
    end
  end

  assign overflow     = packing && |(in_accept & ~in_keep);
  assign last_dropped = |(in_last & ~in_keep);

  // ==========================================================================
  // Combined sequence, residue first
  // ==========================================================================

  // Slot m of the sequence is residue slot m below the residue count and
  // beat unit m - count above it. Only slots up to 15 can hold a unit.
  logic [ENTRIES-1:0] held_above;
  logic [ENTRIES:0]   held_is;
  logic [ENTRIES-1:0] held_last;
  logic [ENTRIES-1:0] held_eof;
  logic [ENTRIES-1:0] line_flag;
  logic               head_first;
  logic               head_sof;
  logic [4:0]         head_tag;

  always_comb begin
    for (int m = 0; m < ENTRIES; m++) begin
      held_above[m] = residue_above[m];
      held_last[m]  = residue_last[m];
      held_eof[m]   = residue_eof[m];
      for (int i = 0; i < INPUTS; i++) begin
        if (i <= m) begin
          held_above[m] = held_above[m] | (residue_is[m-i] & in_keep[i]);
          held_last[m]  = held_last[m] | (residue_is[m-i] & in_last[i]);
          held_eof[m]   = held_eof[m] | (residue_is[m-i] & in_eof[i]);
        end
      end
    end
    held_is[0] = !held_above[0];
    for (int m = 1; m < ENTRIES; m++) begin
      held_is[m] = held_above[m-1] && !held_above[m];
    end
    held_is[ENTRIES] = held_above[ENTRIES-1];

    // A line start in an open line (its eol beat was dropped) closes the
    // held units. The line end of an eol beat lands on the newest unit.
    for (int m = 0; m < ENTRIES; m++) begin
      if (line_lost && residue_is[m+1]) begin
        held_last[m] = 1'b1;
      end
    end
    line_flag = held_last;
    for (int m = 0; m < ENTRIES; m++) begin
      if (beat_end && held_is[m+1]) begin
        held_last[m] = 1'b1;
        held_eof[m]  = final_line;
      end
    end

    // A line's last unit dropped by the unit limit passes its end to the
    // newest kept unit, which is then slot 15. That slot is never in this
    // cycle's word, so the mark only reaches the residue.
    if (last_dropped) begin
      held_last[ENTRIES-1] = 1'b1;
      held_eof[ENTRIES-1]  = held_eof[ENTRIES-1] | final_line;
    end
  end

  // First slot flags
  always_comb begin
    head_first = 1'b0;
    head_sof   = 1'b0;
    head_tag   = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (head_hot[e]) begin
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

  // The word is decided as a thermometer of used slots and a one-hot count.
  // Its data is assembled in the next cycle from the ring.
  logic             header0_now;
  logic             header1_now;
  logic             header1_due;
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
  assign word_full   = |(slot_fills & held_above[SLOTS-1:0]);

  // A word closes after the last unit of a line. The mark of an eol beat
  // sits on the newest unit and never cuts the word short, so it is taken
  // from the held count instead of the flags, which keeps it off the
  // decision path.
  logic end_marked;
  logic mark_fits;
  logic end_only;

  always_comb begin
    for (int x = 0; x < SLOTS; x++) begin
      word_end[x] = held_above[x] && slot_allowed[x] && line_flag[x];
    end
    end_seen = 1'b0;
    for (int x = 0; x < SLOTS; x++) begin
      end_before[x] = end_seen;
      end_seen      = end_seen | word_end[x];
    end
    mark_fits = 1'b1;
    for (int x = 0; x < SLOTS; x++) begin
      mark_fits = mark_fits & !(slot_fills[x] && held_above[x+1]);
    end
    end_marked = beat_end && held_above[0] && mark_fits;
  end

  // An eol beat that finds no unit held, in a line short of its unit count,
  // carries its end in a word of no units, since the line's last word has
  // already been written.
  assign end_only = beat_end && !sol && !remaining_is[0] && !held_above[0];

  assign word_due = packing && !header0_now && !header1_now && (word_full || head_aged || end_seen || end_marked || end_only);

  // The slots a word would take do not wait for the decision itself, since
  // the word register loads only when a word is due.
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      slot_used[j] = !header0_now && !header1_now && held_above[j] && slot_allowed[j] && !end_before[j];
    end
    used_run    = {1'b0, slot_used};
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

  // Every kept unit is written into the ring, also when this cycle's word
  // takes it, because the word is assembled from the ring one cycle later.
  logic [ENTRIES-1:0] entry_write;
  logic [ENTRIES-1:0] tail_next_hot;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_write[e]   = 1'b0;
      tail_next_hot[e] = 1'b0;
      for (int i = 0; i < INPUTS; i++) begin
        entry_write[e] = entry_write[e] | (tail_hot[(e-i) & (ENTRIES-1)] & in_keep[i]);
      end
      for (int n = 0; n <= INPUTS; n++) begin
        tail_next_hot[e] = tail_next_hot[e] | (tail_hot[(e-n) & (ENTRIES-1)] & kept_is[n]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_hot       <= 16'd1;
      sequence_head  <= 16'd1;
      sequence_is    <= 17'd1;
      sequence_above <= '0;
      sequence_last  <= '0;
      sequence_eof   <= '0;
      taken_is       <= 10'd1;
    end else if (!packing) begin
      tail_hot       <= head_hot;
      sequence_head  <= head_hot;
      sequence_is    <= 17'd1;
      sequence_above <= '0;
      sequence_last  <= '0;
      sequence_eof   <= '0;
      taken_is       <= 10'd1;
    end else begin
      tail_hot       <= tail_next_hot;
      sequence_head  <= head_hot;
      sequence_is    <= held_is;
      sequence_above <= held_above;
      sequence_last  <= held_above & held_last;
      sequence_eof   <= held_above & held_eof;
      taken_is       <= word_due ? count_is : 10'd1;
    end
  end

  // ==========================================================================
  // Residue entries
  // ==========================================================================

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [47:0] write_data;
    logic        write_first;
    logic        write_sof;
    logic        entry_clk;
    logic [47:0] data_reg;
    logic        first_reg;
    logic        sof_reg;
    logic [4:0]  tag_reg;
    logic [2:0]  age;

    always_comb begin
      write_data  = '0;
      write_first = 1'b0;
      write_sof   = 1'b0;
      for (int i = 0; i < INPUTS; i++) begin
        if (tail_hot[(e-i) & (ENTRIES-1)]) begin
          write_data  = write_data | in_data[i];
          write_first = write_first | in_first[i];
          write_sof   = write_sof | in_sof[i];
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

    // Cycles since the unit arrived, saturating at the age limit
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        age <= '0;
      end else if (entry_write[e]) begin
        age <= 3'd1;
      end else if (age != 3'(AGE_LIMIT)) begin
        age <= age + 3'd1;
      end
    end

    assign entry_old[e] = age == 3'(AGE_LIMIT);
  end

  // ==========================================================================
  // Word register
  // ==========================================================================

  // The register holds the word's side fields and its selection: the head
  // entry and the slots used, per unit size.
  logic                   word_load;
  logic                   word_clk;
  logic [1:0]             word_kind;
  logic [ENTRIES-1:0]     word_head;
  logic [SLOTS-1:0]       word_select [SIZES];
  logic                   last_eol;
  logic                   last_eof;
  logic [15:0]            word_side_next;

  assign word_load = header0_now || header1_now || word_due;

  always_comb begin
    last_eol = 1'b0;
    last_eof = 1'b0;
    for (int x = 0; x < SLOTS; x++) begin
      last_eol = last_eol | (count_is[x+1] & held_last[x]);
      last_eof = last_eof | (count_is[x+1] & held_eof[x]);
    end
    last_eol = last_eol | end_only;
    last_eof = last_eof | (end_only & final_line);
  end

  always_comb begin
    if (header0_now) begin
      word_side_next = {KIND_HEADER0, 9'd0, frame_number};
    end else if (header1_now) begin
      word_side_next = {KIND_HEADER1, 14'd0};
    end else begin
      word_side_next = {KIND_UNITS, word_count, head_first, last_eol, head_sof, last_eof, lower_format && head_tag[0], head_tag};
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
      word_side <= '0;
      word_kind <= KIND_UNITS;
      word_head <= '0;
      for (int i = 0; i < SIZES; i++) begin
        word_select[i] <= '0;
      end
    end else begin
      word_side <= word_side_next;
      word_kind <= word_side_next[15:14];
      word_head <= head_hot;
      for (int i = 0; i < SIZES; i++) begin
        word_select[i] <= slot_used & {SLOTS{size_hot[i]}};
      end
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

  // ==========================================================================
  // Word assembly
  // ==========================================================================

  // The word's units are read from the ring in the cycle after the decision,
  // before any later unit can overwrite them, and go to fifo_write's macro
  // pin register without a register here. Slot j of a word takes bits
  // [j*P +: P].
  logic [47:0]  slot_data [SLOTS];
  logic [143:0] unit_word;

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      slot_data[j] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (word_head[(e-j) & (ENTRIES-1)]) begin
          slot_data[j] = slot_data[j] | (entry_data[e] & (48'hFFFF_FFFF_FFFF >> (48 - SLOT_BITS[j])));
        end
      end
    end
  end

  always_comb begin
    unit_word = '0;
    for (int b = 0; b < 144; b++) begin
      for (int i = 0; i < SIZES; i++) begin
        if (b < WORD_UNITS[i] * UNIT_SIZE[i]) begin
          unit_word[b] = unit_word[b] | (word_select[i][b / UNIT_SIZE[i]] & slot_data[b / UNIT_SIZE[i]][b % UNIT_SIZE[i]]);
        end
      end
    end
  end

  assign word_data = unit_word | ({144{word_kind == KIND_HEADER0}} & header0) | ({144{word_kind == KIND_HEADER1}} & header1);

endmodule
