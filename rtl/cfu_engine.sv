// Factorization engine: sequencer, lanes, adder tree, accumulator, row tail and write-back.
module cfu_engine #(
  parameter int LANES = 8,
  parameter int LEFT [1:8] = (LANES == 8) ? '{11, 11, 11, 10, 11, 11, 10, 6}
                                          : '{11, 10, 10, 6, 6, 6, 6, 6}
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         fac_start,
  input  logic         fac_buf,
  input  logic [511:0] rd_data,
  input  logic         scan_en,
  output logic [7:0]   bank_ce,
  output logic [7:0]   bank_we,
  output logic [63:0]  bank_addr,
  output logic [63:0]  bank_wdata,
  output logic         fac_done,
  output logic [1:0]   err_valid,
  output logic [5:0]   err_column,
  output logic         min_found,
  output logic [30:0]  min_value,
  output logic [5:0]   min_column,
  output logic         busy
);

  localparam int RBITS = (LANES == 8) ? 3 : 4;

  if ((LANES != 8) && (LANES != 4)) begin : g_lanes_check
    $error("cfu_engine: LANES must be 4 or 8");
  end

  // RESET REGISTERS

  // One register for each sub-unit and one for each bank column, which serves the lane
  // and the channel registers of that column.
  logic       sequence_reset;
  logic       pivot_reset;
  logic       parity_reset;
  logic       tail_reset;
  logic       write_reset;
  logic [7:0] column_reset;

  always_ff @(posedge clk) begin
    sequence_reset <= rst;
    pivot_reset <= rst;
    parity_reset <= rst;
    tail_reset <= rst;
    write_reset <= rst;
    column_reset <= {8{rst}};
  end

  // SEQUENCER

  logic [LANES-1:0] phase;
  logic             issue_valid;
  logic [7:0]       column_issue_valid;
  logic             issue_diagonal;
  logic             issue_high;
  logic             issue_first;
  logic             issue_last;
  logic             issue_zero_even;
  logic             issue_final;
  logic [5:0]       issue_column;
  logic [4:0]       issue_pair;
  logic [RBITS-1:0] issue_read;
  logic [7:0]       issue_address;
  logic             issue_half;

  cfu_sequencer #(
    .LANES(LANES),
    .LEFT (LEFT)
  ) u_sequencer (
    .clk            (clk),
    .rst            (sequence_reset),
    .fac_start      (fac_start),
    .fac_done       (fac_done),
    .running        (busy),
    .phase          (phase),
    .issue_valid    (issue_valid),
    .column_issue_valid(column_issue_valid),
    .issue_diagonal (issue_diagonal),
    .issue_high     (issue_high),
    .issue_first    (issue_first),
    .issue_last     (issue_last),
    .issue_zero_even(issue_zero_even),
    .issue_final    (issue_final),
    .issue_column   (issue_column),
    .issue_pair     (issue_pair),
    .issue_read     (issue_read),
    .issue_address  (issue_address),
    .issue_half     (issue_half)
  );

  // ROW TAGS

  // Tags leave the sequencer one cycle before the read and follow the even row. The
  // accumulator and the scaler register their selects, so their tags arrive a cycle early.
  logic        tag_first;
  logic        first_even;
  logic        first_odd;
  logic        tag_pivot;
  logic        pivot_start;
  logic        tag_parity;
  logic        parity_even;
  logic        parity_odd;
  logic [13:0] tag_write;
  logic [13:0] row_write;

  assign tag_first = issue_valid && issue_first;
  assign tag_pivot = issue_valid && issue_diagonal && issue_last;
  assign tag_parity = issue_valid && issue_column[0];
  assign tag_write = {issue_valid && issue_last && !issue_diagonal, issue_final, issue_zero_even,
                      issue_column[2:0], issue_column[5:3], issue_pair};

  cfu_delay #(
    .WIDTH(1),
    .DEPTH((LANES == 4) ? 14 : 13),      // the half-sum adder takes one stage more
    .RESET(1'b1)
  ) u_first_delay (
    .clk(clk),
    .rst(sequence_reset),
    .d  (tag_first),
    .q  (first_even)
  );

  cfu_delay #(
    .WIDTH(1),
    .DEPTH(22),
    .RESET(1'b1)
  ) u_pivot_delay (
    .clk(clk),
    .rst(pivot_reset),
    .d  (tag_pivot),
    .q  (pivot_start)
  );

  cfu_delay #(
    .WIDTH(1),
    .DEPTH(21),
    .RESET(1'b1)
  ) u_parity_delay (
    .clk(clk),
    .rst(parity_reset),
    .d  (tag_parity),
    .q  (parity_even)
  );

  cfu_delay #(
    .WIDTH(14),
    .DEPTH(24),
    .RESET(1'b1)
  ) u_write_delay (
    .clk(clk),
    .rst(1'b0),                              // the write-back ignores it after a reset
    .d  (tag_write),
    .q  (row_write)
  );

  always_ff @(posedge clk) begin
    first_odd <= first_even;
    parity_odd <= parity_even;
  end

  // CHANNEL REGISTERS

  logic [7:0] write_valid;             // one copy a bank channel
  logic [2:0] write_bank;
  logic [7:0] write_address;

  for (genvar b = 0; b < 8; b++) begin : g_channel
    cfu_channel_regs #(
      .LANES(LANES),
      .BANK (b)
    ) u_channel (
      .clk          (clk),
      .rst          (column_reset[b]),
      .read_valid   (column_issue_valid[b]),
      .read_address (issue_address),
      .read_half    (issue_half),
      .write_valid  (write_valid[b]),
      .write_bank   (write_bank),
      .write_address(write_address),
      .ce           (bank_ce[b]),
      .we           (bank_we[b]),
      .address      (bank_addr[8*b+7:8*b])
    );
  end

  // LANES

  logic [31:0] product [LANES];
  logic [31:0] entry [LANES];

  for (genvar v = 0; v < LANES; v++) begin : g_lane
    cfu_lane #(
      .LANES(LANES),
      .LANE (v)
    ) u_lane (
      .clk           (clk),
      .rst           (column_reset[v]),
      .scan_en       (scan_en),
      .phase         (phase[v]),
      .issue_valid   (column_issue_valid[v]),
      .issue_diagonal(issue_diagonal),
      .issue_high    (issue_high),
      .issue_column  (issue_column),
      .issue_read    (issue_read),
      .read_word_low (rd_data[64*v+63:64*v]),
      .read_word_high(rd_data[64*(v+4)%512+63:64*(v+4)%512]),
      .product       (product[v]),
      .entry         (entry[v])
    );
  end

  // ADDER TREE

  logic [31:0] level1_sum [LANES/2];
  logic [31:0] level1_entry [LANES/2];
  logic [31:0] level2_sum [LANES/4];
  logic [31:0] level2_entry [LANES/4];
  logic [31:0] chunk_sum;
  logic [31:0] chunk_entry;
  logic        hold_next;              // the accumulator keeps a row's partial sum next cycle

  for (genvar m = 0; m < LANES / 2; m++) begin : g_level1
    cfu_tree_node u_node (
      .clk        (clk),
      .left       (product[2*m]),
      .right      (product[2*m+1]),
      .entry_left (entry[2*m]),
      .entry_right(entry[2*m+1]),
      .sum        (level1_sum[m]),
      .entry      (level1_entry[m])
    );
  end

  for (genvar m = 0; m < LANES / 4; m++) begin : g_level2
    cfu_tree_node u_node (
      .clk        (clk),
      .left       (level1_sum[2*m]),
      .right      (level1_sum[2*m+1]),
      .entry_left (level1_entry[2*m]),
      .entry_right(level1_entry[2*m+1]),
      .sum        (level2_sum[m]),
      .entry      (level2_entry[m])
    );
  end

  if (LANES == 8) begin : g_level3
    cfu_tree_node u_node (
      .clk        (clk),
      .left       (level2_sum[0]),
      .right      (level2_sum[1]),
      .entry_left (level2_entry[0]),
      .entry_right(level2_entry[1]),
      .sum        (chunk_sum),
      .entry      (chunk_entry)
    );

    assign hold_next = 1'b0;
  end else begin : g_halves
    // HALF-SUM LOOP

    // The half-sum adder feeds its result straight back, a loop of four cycles for its four
    // stages, and the two half-chunks of a row are read one stream slot (four cycles)
    // apart. A first half meets a left operand forced to -0.0, which returns it unchanged
    // just as the second half arrives, and the two are then added in the order h0 + h1.
    // The tag of a first-half read leaves the sequencer with the read and reaches the
    // select a cycle ahead of the data, in one copy per four bits.
    logic        half_reset;
    logic        tag_first_half;
    logic        first_half_even;
    logic        first_half_odd;
    logic [7:0]  first_half;
    logic        hold_even;
    logic        hold_odd;
    logic [31:0] half_left;
    logic [31:0] half_sum;

    always_ff @(posedge clk) begin
      half_reset <= rst;
    end

    assign tag_first_half = issue_valid && !issue_half;

    cfu_delay #(
      .WIDTH(1),
      .DEPTH(10),
      .RESET(1'b1)
    ) u_first_half_delay (
      .clk(clk),
      .rst(half_reset),
      .d  (tag_first_half),
      .q  (first_half_even)
    );

    always_ff @(posedge clk) begin
      first_half_odd <= first_half_even;
      first_half <= {8{first_half_even || first_half_odd}};
    end

    for (genvar k = 0; k < 8; k++) begin : g_left
      assign half_left[4*k+3:4*k] = first_half[k] ? ((k == 7) ? 4'b1000 : 4'b0000) : half_sum[4*k+3:4*k];
    end

    cfu_fp_add #(
      .STAGES(4)
    ) u_add (
      .clk(clk),
      .en (1'b1),
      .a  (half_left),
      .b  (level2_sum[0]),
      .y  (half_sum)
    );

    assign chunk_sum = half_sum;

    always_ff @(posedge clk) begin
      chunk_entry <= level2_entry[0];
    end

    // The first half leaves the adder alone four cycles after it entered, and the
    // accumulator must pass its partial sum through in that cycle.
    cfu_delay #(
      .WIDTH(1),
      .DEPTH(4),
      .RESET(1'b1)
    ) u_hold_delay (
      .clk(clk),
      .rst(half_reset),
      .d  (first_half_even),
      .q  (hold_even)
    );

    always_ff @(posedge clk) begin
      hold_odd <= hold_even;
    end

    assign hold_next = hold_even || hold_odd;

    // STREAM ORDER OF THE HALVES

    // The loop is only right when every first-half read is followed by the second half of
    // the same item exactly four cycles later, and every second half has its first.
    logic        seen_first [4];
    logic [11:0] seen_item [4];
    logic [3:0]  seen_read [4];

    always_ff @(posedge clk) begin
      if (rst) begin
        seen_first <= '{default: 1'b0};
      end else begin
        seen_first[0] <= issue_valid && !issue_half;
        for (int k = 1; k < 4; k++) begin
          seen_first[k] <= seen_first[k-1];
        end
      end
      seen_item[0] <= {issue_diagonal, issue_column, issue_pair};
      seen_read[0] <= 4'(issue_read);
      for (int k = 1; k < 4; k++) begin
        seen_item[k] <= seen_item[k-1];
        seen_read[k] <= seen_read[k-1];
      end
    end

    assert property (@(posedge clk) disable iff (rst)
                     seen_first[3] |-> issue_valid && issue_half &&
                                       ({issue_diagonal, issue_column, issue_pair} == seen_item[3]) &&
                                       (4'(issue_read) == seen_read[3] + 4'd1))
      else $error("cfu_engine: first half of column %0d pair %0d without its second half four cycles later",
                  seen_item[3][10:5], seen_item[3][4:0]);

    assert property (@(posedge clk) disable iff (rst) issue_valid && issue_half |-> seen_first[3])
      else $error("cfu_engine: second half of column %0d pair %0d without its first half four cycles earlier",
                  issue_column, issue_pair);
  end

  // ACCUMULATOR

  logic [31:0] accumulated;

  cfu_accumulator #(
    .LANES(LANES)
  ) u_accumulator (
    .clk  (clk),
    .first_next(first_even || first_odd),
    .hold_next(hold_next),
    .term (chunk_sum),
    .sum  (accumulated)
  );

  // ROW TAIL

  logic [31:0] result;

  cfu_row_tail #(
    .LANES(LANES)
  ) u_row_tail (
    .clk        (clk),
    .rst        (tail_reset),
    .fac_start  (fac_start),
    .entry      (chunk_entry),
    .accumulated(accumulated),
    .pivot_start(pivot_start),
    .parity_next(parity_even || parity_odd),
    .result     (result),
    .err_valid  (err_valid),
    .err_column (err_column),
    .min_found  (min_found),
    .min_value  (min_value),
    .min_column (min_column)
  );

  // WRITE-BACK

  cfu_writeback u_writeback (
    .clk          (clk),
    .rst          (write_reset),
    .result       (result),
    .row_write    (row_write[13]),
    .row_bank     (row_write[10:8]),
    .row_address  (row_write[7:0]),
    .row_zero_even(row_write[11]),
    .row_final    (row_write[12]),
    .write_valid  (write_valid),
    .write_bank   (write_bank),
    .write_address(write_address),
    .write_data   (bank_wdata),
    .fac_done     (fac_done)
  );

  // ASSERTIONS

  assert property (@(posedge clk) disable iff (rst) write_valid[0] |-> !phase[0])
    else $error("cfu_engine: write command for an even cycle");

endmodule
