// Row tail: subtract from A(i,j), reciprocal square root of the pivot and scaling.
module cfu_row_tail #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        fac_start,
  input  logic [31:0] entry,           // A(i,j) from the tree, 13 cycles ahead of the subtractor, 14 at four lanes
  input  logic [31:0] accumulated,
  input  logic        pivot_start,     // s(j,j) leaves the subtractor
  input  logic        parity_next,     // column parity of the row entering the scaler next cycle
  output logic [31:0] result,
  output logic [1:0]  err_valid,       // two copies for the status records
  output logic [5:0]  err_column,
  output logic        min_found,       // a pivot of the factorization has passed
  output logic [30:0] min_value,       // smallest passing pivot, sign bit left off
  output logic [5:0]  min_column
);

  // ENTRY DELAY

  logic [31:0] entry_late;
  logic [31:0] entry_aligned;

  cfu_delay #(
    .WIDTH(32),
    .DEPTH((LANES == 4) ? 14 : 13)
  ) u_entry_delay (
    .clk(clk),
    .rst(1'b0),
    .d  (entry),
    .q  (entry_late)
  );

  // At four lanes the entry comes from the first half chunk when its column lies there,
  // one read (four cycles) before the last. Only one of the two taps is nonzero.
  if (LANES == 4) begin : g_half_entry
    logic [31:0] entry_early;

    cfu_delay #(
      .WIDTH(32),
      .DEPTH(4)
    ) u_half_delay (
      .clk(clk),
      .rst(1'b0),
      .d  (entry_late),
      .q  (entry_early)
    );

    assign entry_aligned = entry_late | entry_early;
  end else begin : g_entry
    assign entry_aligned = entry_late;
  end

  // SUBTRACT

  // With the four-stage accumulator alone a pair would complete on an even cycle, which
  // belongs to the reads, so the subtractor takes a fourth stage as well. At four lanes
  // the half-sum adder's fourth stage already fills that cycle, and the subtractor keeps
  // three. Its result register has copies for the reciprocal square root, each quarter of
  // its seed table and each quarter of the scaler's partial products.
  logic [8:0][31:0] reduced;

  cfu_fp_add #(
    .STAGES((LANES == 4) ? 3 : 4),
    .COPIES(9)
  ) u_subtract (
    .clk(clk),
    .en (1'b1),
    .a  (entry_aligned),
    .b  ({~accumulated[31], accumulated[30:0]}),
    .y  (reduced)
  );

  // RECIPROCAL SQUARE ROOT

  logic        rsqrt_done;
  logic        rsqrt_error;
  logic [31:0] rsqrt_value;
  logic [5:0]  pivot_column;           // column of the next result, in order
  logic [31:0] scale [2];
  logic        error_seen;

  // The reciprocal square root and the done prediction take their own reset registers,
  // which keeps the row tail's reset within 24 loads. They start no work for many cycles
  // after a reset ends, so the cycle of lag is harmless.
  logic rsqrt_reset;
  logic predict_reset;

  always_ff @(posedge clk) begin
    rsqrt_reset <= rst;
    predict_reset <= rst;
  end

  cfu_rsqrt u_rsqrt (
    .clk   (clk),
    .rst   (rsqrt_reset),
    .start (pivot_start),
    .x     (reduced[0]),
    .x_seed({reduced[8:6], reduced[1]}),
    .done  (rsqrt_done),
    .r     (rsqrt_value),
    .error (rsqrt_error)
  );

  always_ff @(posedge clk) begin
    if (rst || fac_start) begin
      pivot_column <= 6'd0;
      error_seen <= 1'b0;
      err_valid <= '0;
    end else begin
      err_valid <= '0;
      if (rsqrt_done) begin
        pivot_column <= pivot_column + 6'd1;
      end
      if (rsqrt_done && rsqrt_error && !error_seen) begin
        error_seen <= 1'b1;
        err_valid <= '1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rsqrt_done && rsqrt_error && !error_seen) begin
      err_column <= pivot_column;
    end
  end

  always_ff @(posedge clk) begin
    if (rsqrt_done) begin
      scale[pivot_column[0]] <= rsqrt_value;
    end
  end

  // SMALLEST PIVOT
  // The pivot is taken from the subtractor's copy for the reciprocal square root one cycle
  // after it starts, so that pivot_start only loads three registers. A passing pivot is
  // positive and normal or +inf, so its bit patterns order like its values. Column 0 loads
  // the tracker whatever it holds, which keeps the last factorization's minimum until the
  // next one's first pivot. A failing pivot makes every later one NaN, so once column 0
  // has failed nothing loads again. Every factorization has 64 pivots, so the column count
  // wraps to 0 at its end and needs only the reset.
  logic [30:0] pivot_value;
  logic        pivot_passes;
  logic [2:0]  pivot_taken;            // copies of the start, one for each third of the tracker
  logic [5:0]  start_column;
  logic        below_high;             // compare with the tracker, by halves
  logic        equal_high;
  logic        below_low;
  logic        pivot_smaller;

  // The compare is registered with the pivot, in two halves that are joined in the next
  // cycle. The tracker loads only at a pivot, and pivots start at least 24 cycles apart, so
  // min_value is settled in the cycle of the compare.
  always_ff @(posedge clk) begin
    pivot_value <= reduced[0][30:0];
    pivot_passes <= !reduced[0][31] && (reduced[0][30:23] != 8'd0) &&
                    !((reduced[0][30:23] == 8'hff) && (reduced[0][22:0] != 23'd0));
    below_high <= reduced[0][30:16] < min_value[30:16];
    equal_high <= reduced[0][30:16] == min_value[30:16];
    below_low <= reduced[0][15:0] < min_value[15:0];
  end

  assign pivot_smaller = below_high || (equal_high && below_low);

  always_ff @(posedge clk) begin
    if (rst) begin
      pivot_taken <= '0;
    end else begin
      pivot_taken <= {3{pivot_start}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_column <= 6'd0;
    end else if (pivot_taken[0]) begin
      start_column <= start_column + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pivot_taken[0]) begin
      if (start_column == 6'd0) begin
        min_found <= pivot_passes;
        min_column <= 6'd0;
      end else if (pivot_passes && pivot_smaller) begin
        min_found <= 1'b1;
        min_column <= start_column;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pivot_taken[1] && ((start_column == 6'd0) || (pivot_passes && pivot_smaller))) begin
      min_value[15:0] <= pivot_value[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (pivot_taken[2] && ((start_column == 6'd0) || (pivot_passes && pivot_smaller))) begin
      min_value[30:16] <= pivot_value[30:16];
    end
  end

  // SCALE

  // The first row of a column reaches the scaler in the cycle r(j) appears, so the factor
  // comes straight from the unit then. The choice is registered a cycle ahead from the
  // start of the pivot, 24 cycles before its result, in two copies for the two halves.
  logic        done_next;
  logic [1:0]  take_direct;
  logic [1:0]  take_even;
  logic [1:0]  take_odd;
  logic [31:0] factor;

  cfu_delay #(
    .WIDTH(1),
    .DEPTH(23),
    .RESET(1'b1)
  ) u_done_predict (
    .clk(clk),
    .rst(predict_reset),
    .d  (pivot_start),
    .q  (done_next)
  );

  always_ff @(posedge clk) begin
    take_direct <= {2{done_next && (pivot_column[0] == parity_next)}};
    take_even <= {2{!(done_next && (pivot_column[0] == parity_next)) && !parity_next}};
    take_odd <= {2{!(done_next && (pivot_column[0] == parity_next)) && parity_next}};
  end

  for (genvar h = 0; h < 2; h++) begin : g_factor
    assign factor[16*h+15:16*h] = ({16{take_direct[h]}} & rsqrt_value[16*h+15:16*h]) |
                                  ({16{take_even[h]}} & scale[0][16*h+15:16*h]) |
                                  ({16{take_odd[h]}} & scale[1][16*h+15:16*h]);
  end

  cfu_fp_mul #(
    .A_COPIES(4)
  ) u_scale (
    .clk(clk),
    .en (1'b1),
    .a  (reduced[5:2]),
    .b  (factor),
    .y  (result)
  );

  // ASSERTIONS

  logic [4:0] start_gap;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_gap <= 5'd31;
    end else if (pivot_start) begin
      start_gap <= 5'd0;
    end else if (start_gap != 5'd31) begin
      start_gap <= start_gap + 5'd1;
    end
  end

  assert property (@(posedge clk) disable iff (rst) pivot_start |-> start_gap >= 5'd24)
    else $error("cfu_row_tail: pivot starts %0d cycles apart", start_gap + 1);

  assert property (@(posedge clk) disable iff (rst) done_next |=> rsqrt_done)
    else $error("cfu_row_tail: reciprocal square root result not in the predicted cycle");

endmodule
