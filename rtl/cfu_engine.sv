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
    .DEPTH(13),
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
  end else begin : g_halves
    // The first half chunk's sum waits one read for the second and is added on the left.
    logic [31:0] first_half;

    cfu_delay #(
      .WIDTH(32),
      .DEPTH(4)
    ) u_half_delay (
      .clk(clk),
      .rst(1'b0),
      .d  (level2_sum[0]),
      .q  (first_half)
    );

    cfu_tree_node u_node (
      .clk        (clk),
      .left       (first_half),
      .right      (level2_sum[0]),
      .entry_left (level2_entry[0]),
      .entry_right(32'd0),
      .sum        (chunk_sum),
      .entry      (chunk_entry)
    );
  end

  // ACCUMULATOR

  logic [31:0] accumulated;

  cfu_accumulator #(
    .LANES(LANES)
  ) u_accumulator (
    .clk  (clk),
    .first_next(first_even || first_odd),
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
    .err_column (err_column)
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
