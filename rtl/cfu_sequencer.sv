// Column sequencer that issues diagonal passes and pair items into two read streams.
module cfu_sequencer #(
  parameter int LANES = 8,
  parameter int LEFT [1:8] = '{11, 11, 11, 10, 11, 11, 10, 6},
  localparam int RBITS = (LANES == 8) ? 3 : 4,
  localparam int TBITS = (LANES == 8) ? 14 : 15
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             fac_start,
  input  logic             fac_done,
  output logic             running,
  output logic [LANES-1:0] phase,            // low bit of the engine cycle counter, one copy a lane
  output logic             issue_valid,      // a read is at the macro pins in the next cycle
  output logic [7:0]       column_issue_valid, // copies of issue_valid, one a bank column
  output logic             issue_diagonal,
  output logic             issue_high,       // diagonal pass of an odd row
  output logic             issue_first,      // read that completes chunk 0
  output logic             issue_last,
  output logic             issue_zero_even,  // even row lies above the diagonal
  output logic             issue_final,      // pair of column 63
  output logic [5:0]       issue_column,
  output logic [4:0]       issue_pair,
  output logic [RBITS-1:0] issue_read,
  output logic [7:0]       issue_address,
  output logic             issue_half
);

  localparam int RPC = 8 / LANES;        // reads per chunk
  localparam int RSQRT_LEAD = 24;
  localparam int ROW_LATENCY = 25;

  function automatic logic [RBITS:0] item_reads(input logic [5:0] j);
    logic [RBITS:0] chunks;
    chunks = (RBITS+1)'(j[5:3]) + (RBITS+1)'(1);
    return chunks * (RBITS+1)'(RPC);
  endfunction

  function automatic logic [8:0] left_limit(input logic [2:0] group);
    return 9'(LEFT[int'(group) + 1]);
  endfunction

  // CYCLE COUNTER

  logic [TBITS-1:0] cycle;
  logic [TBITS-1:0] slot_cycle;          // copy of cycle for the next slot
  logic             decide;
  logic             precheck;
  logic [TBITS-1:0] slot;
  logic [TBITS-1:0] slot_next;
  logic             stream;              // stream of the slot decided now

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      cycle <= '0;
      slot_cycle <= '0;
    end else if (fac_start) begin
      running <= 1'b1;
      cycle <= '0;
      slot_cycle <= '0;
    end else if (running) begin
      if (fac_done) begin
        running <= 1'b0;
      end
      cycle <= cycle + 1'b1;
      slot_cycle <= slot_cycle + 1'b1;
    end
  end

  // Decisions fall in the even cycles and the checks for them in the odd cycles between.
  always_ff @(posedge clk) begin
    if (rst) begin
      decide <= 1'b0;
    end else begin
      decide <= fac_start || (precheck && !fac_done);
    end
  end

  // Each lane takes its own copy of the counter's low bit, because one register would
  // drive the whole strip.
  always_ff @(posedge clk) begin
    if (rst || fac_start) begin
      phase <= '0;
    end else if (running) begin
      phase <= ~phase;
    end
  end

  assign precheck = running && cycle[0];
  assign slot = cycle + TBITS'(2);
  assign slot_next = slot_cycle + TBITS'(3);

  // STATE

  logic             stream_active [2];
  logic             stream_diagonal [2];
  logic             stream_current [2];   // pair of the current row column
  logic             stream_zero [2];
  logic             stream_final [2];
  logic [5:0]       stream_column [2];
  logic [4:0]       stream_pair [2];
  logic [RBITS-1:0] stream_read [2];
  logic [RBITS-1:0] stream_last [2];

  logic             column_open;          // diagonal pass of the row column issued
  logic [5:0]       column;               // row column
  logic [5:0]       sum_column;           // copy of column for the slot sums
  logic [5:0]       stream_match_column;  // copy of column for the stream comparisons
  logic [1:0]       pair_index;           // pairs started in this column, saturating at 2
  logic [5:0]       pairs_left;
  logic [4:0]       next_pair;
  logic [4:0]       table_pair [5];       // copies of next_pair, one per eight table entries and the lookup
  logic [8:0]       column_left;          // reads of the row column not yet issued
  logic             diagonal_issued;      // next column's diagonal pass issued
  logic [TBITS-1:0] diagonal_start;
  logic [TBITS-1:0] diagonal_start_next;
  logic [TBITS-1:0] write_cycle [32];     // latest write of each pair

  // The checks and the stream's own state are registered in the cycle before each
  // decision, because the state changes only in decision cycles.
  logic             check_continue;
  logic             check_current;
  logic             check_diagonal;
  logic             check_pair;
  logic             check_advance;
  logic [TBITS-1:0] pair_write_cycle [4]; // one copy per eight entries of the write table
  logic [8:0]       next_column_left;

  // CHECKS FOR THE NEXT SLOT

  logic [5:0]       diagonal_column;
  logic [TBITS-1:0] data_time;
  logic [TBITS-1:0] raw_time;
  logic             diagonal_eligible;
  logic             data_ok;
  logic             pivot_busy;
  logic             turn_ok;
  logic             rsqrt_ok;
  logic             raw_ok;
  logic [5:0]       column_after;
  logic [5:0]       pairs_after;
  logic             next_stream;
  logic             diagonal_ok;
  logic             pair_ok;
  logic             diagonal_next;
  logic             pair_next;

  assign diagonal_column = column_open ? column + 6'd1 : column;
  assign data_time = slot_next + TBITS'({sum_column / 6'(LANES), 2'b00});
  assign raw_time = slot_next + TBITS'({(sum_column - 6'd1) / 6'(LANES), 2'b00});

  assign diagonal_eligible = !column_open || ((pair_index != 2'd0) && !diagonal_issued && (column != 6'd63));
  assign data_ok = !column_open || (write_cycle[diagonal_column[5:1]] < data_time);
  assign pivot_busy = (stream_active[0] && (stream_column[0] == stream_match_column - 6'd1)) ||
                      (stream_active[1] && (stream_column[1] == stream_match_column - 6'd1));
  assign turn_ok = !column_open || (column_left <= left_limit(diagonal_column[5:3]));
  assign rsqrt_ok = slot_next >= diagonal_start + TBITS'(RSQRT_LEAD);
  assign raw_ok = (column == 6'd0) || (write_cycle[table_pair[4]] < raw_time);

  assign next_stream = slot_next[1];
  assign diagonal_ok = diagonal_eligible && data_ok && !(column_open && column != 6'd0 && pivot_busy) && turn_ok;
  assign pair_ok = column_open && (pairs_left != 6'd0) && rsqrt_ok && raw_ok;
  assign diagonal_next = !stream_active[next_stream] && diagonal_ok;
  assign pair_next = !stream_active[next_stream] && !diagonal_ok && pair_ok;

  assign column_after = column + 6'd1;
  assign pairs_after = 6'd32 - {1'b0, column_after[5:1]};

  always_ff @(posedge clk) begin
    if (fac_start) begin
      stream <= 1'b1;
      check_continue <= 1'b0;
      check_current <= 1'b0;
      check_diagonal <= 1'b1;
      check_pair <= 1'b0;
      check_advance <= 1'b0;
    end else if (precheck) begin
      stream <= next_stream;
      check_continue <= stream_active[next_stream];
      check_current <= stream_current[next_stream];
      check_diagonal <= diagonal_next;
      check_pair <= pair_next;
      check_advance <= column_open && (column != 6'd63) &&
                       ((pairs_left == 6'd0) || ((pairs_left == 6'd1) && pair_next)) &&
                       (diagonal_issued || diagonal_next);
      for (int part = 0; part < 4; part++) begin
        pair_write_cycle[part] <= slot_next + TBITS'({item_reads(sum_column) - 1'b1, 2'b00}) + TBITS'(ROW_LATENCY);
      end
      next_column_left <= 9'(pairs_after) * 9'(item_reads(column_after));
    end
  end

  // DECISION

  logic             continue_item;
  logic             start_diagonal;
  logic             start_pair;
  logic             start_item;
  logic             advance;
  logic [5:0]       new_column;
  logic [4:0]       new_pair;
  logic [RBITS-1:0] new_last;
  logic             new_zero;
  logic             new_final;
  logic [4:0]       following_pair;
  logic [4:0]       first_pair_after;

  assign continue_item = decide && check_continue;
  assign start_diagonal = decide && check_diagonal;
  assign start_pair = decide && check_pair;
  assign start_item = start_diagonal || start_pair;

  assign new_column = start_diagonal ? diagonal_column : column;
  assign new_pair = start_diagonal ? diagonal_column[5:1] : next_pair;
  assign new_last = RBITS'(item_reads(new_column) - 1'b1);
  assign new_zero = start_pair && column[0] && (next_pair == column[5:1]);
  assign new_final = start_pair && (column == 6'd63);

  // Odd columns take the pair below the diagonal pair first, then the diagonal pair.
  always_comb begin
    if (column[0] && (pair_index == 2'd0)) begin
      following_pair = next_pair - 5'd1;
    end else if (column[0] && (pair_index == 2'd1)) begin
      following_pair = next_pair + 5'd2;
    end else begin
      following_pair = next_pair + 5'd1;
    end
  end

  assign first_pair_after = (column_after == 6'd63) ? 5'd31 : column_after[5:1] + 5'(column_after[0]);

  assign advance = decide && check_advance;

  // ISSUED READ

  logic             read_valid;
  logic             read_diagonal;
  logic             read_zero;
  logic             read_final;
  logic [5:0]       read_column;
  logic [4:0]       read_pair;
  logic [RBITS-1:0] read_index;
  logic [RBITS-1:0] read_last;

  assign read_valid = continue_item || start_item;
  assign read_diagonal = continue_item ? stream_diagonal[stream] : start_diagonal;
  assign read_zero = continue_item ? stream_zero[stream] : new_zero;
  assign read_final = continue_item ? stream_final[stream] : new_final;
  assign read_column = continue_item ? stream_column[stream] : new_column;
  assign read_pair = continue_item ? stream_pair[stream] : new_pair;
  assign read_index = continue_item ? stream_read[stream] : '0;
  assign read_last = continue_item ? stream_last[stream] : new_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      column_issue_valid <= '0;
    end else begin
      issue_valid <= read_valid;
      column_issue_valid <= {8{read_valid}};
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      issue_diagonal <= read_diagonal;
      issue_high <= read_diagonal && read_column[0];
      issue_first <= read_index == RBITS'(RPC - 1);
      issue_last <= read_index == read_last;
      issue_zero_even <= read_zero;
      issue_final <= read_final;
      issue_column <= read_column;
      issue_pair <= read_pair;
      issue_read <= read_index;
      issue_address <= {3'(read_index / RBITS'(RPC)), read_pair};
      issue_half <= (LANES == 4) && read_index[0];
    end
  end

  // STREAMS

  always_ff @(posedge clk) begin
    if (rst || fac_start) begin
      stream_active[0] <= 1'b0;
      stream_active[1] <= 1'b0;
      stream_current[0] <= 1'b0;
      stream_current[1] <= 1'b0;
    end else begin
      if (start_item) begin
        stream_active[stream] <= new_last != '0;
        stream_diagonal[stream] <= start_diagonal;
        stream_current[stream] <= start_pair;
        stream_zero[stream] <= new_zero;
        stream_final[stream] <= new_final;
        stream_column[stream] <= new_column;
        stream_pair[stream] <= new_pair;
        stream_read[stream] <= RBITS'(1);
        stream_last[stream] <= new_last;
      end else if (continue_item) begin
        stream_active[stream] <= stream_read[stream] != stream_last[stream];
        stream_read[stream] <= stream_read[stream] + 1'b1;
      end
      if (advance) begin
        stream_current[0] <= 1'b0;
        stream_current[1] <= 1'b0;
      end
    end
  end

  // COLUMN ORDER

  always_ff @(posedge clk) begin
    if (rst || fac_start) begin
      column_open <= 1'b0;
      column <= 6'd0;
      sum_column <= 6'd0;
      stream_match_column <= 6'd0;
      pair_index <= 2'd0;
      pairs_left <= 6'd32;
      next_pair <= 5'd0;
      table_pair <= '{default: 5'd0};
      column_left <= 9'(32 * RPC);
      diagonal_issued <= 1'b0;
      diagonal_start <= '0;
      diagonal_start_next <= '0;
    end else begin
      if (start_pair) begin
        pair_index <= (pair_index == 2'd2) ? 2'd2 : pair_index + 2'd1;
        pairs_left <= pairs_left - 6'd1;
        next_pair <= following_pair;
        table_pair <= '{default: following_pair};
      end
      if (start_pair || (continue_item && check_current)) begin
        column_left <= column_left - 9'd1;
      end
      if (start_diagonal && !column_open) begin
        column_open <= 1'b1;
        diagonal_start <= slot;
      end
      if (start_diagonal && column_open) begin
        diagonal_issued <= 1'b1;
        diagonal_start_next <= slot;
      end
      if (advance) begin
        column <= column_after;
        sum_column <= column_after;
        stream_match_column <= column_after;
        pair_index <= 2'd0;
        pairs_left <= pairs_after;
        next_pair <= first_pair_after;
        table_pair <= '{default: first_pair_after};
        column_left <= next_column_left;
        diagonal_issued <= 1'b0;
        diagonal_start <= start_diagonal ? slot : diagonal_start_next;
      end
    end
  end

  for (genvar q = 0; q < 32; q++) begin : g_write_cycle
    always_ff @(posedge clk) begin
      if (start_pair && (table_pair[q / 8] == 5'(q))) begin
        write_cycle[q] <= pair_write_cycle[q / 8];
      end
    end
  end

  // ASSERTIONS

  logic [5:0] pivot_owner [2];

  always_ff @(posedge clk) begin
    if (issue_valid && issue_diagonal) begin
      pivot_owner[issue_column[0]] <= issue_column;
    end
  end

  assert property (@(posedge clk) disable iff (rst) issue_valid |-> phase[0])
    else $error("cfu_sequencer: read issued for an odd cycle");

  // Every pair read must find its own column's pivot row in the buffer of that parity.
  assert property (@(posedge clk) disable iff (rst)
                   issue_valid && !issue_diagonal |-> pivot_owner[issue_column[0]] == issue_column)
    else $error("cfu_sequencer: pivot buffer %0d overwritten while column %0d uses it",
                issue_column[0], issue_column);

endmodule
