// Core-side status: tile counts, busy and done, error records, snapshot source and error clear.
module cfu_status (
  input  logic        clk,
  input  logic        rst,

  // Streams and store
  input  logic        tile_start,
  input  logic        tile_end,
  input  logic        fac_start,
  input  logic [15:0] fac_tile,
  input  logic        fac_done,

  // Engine
  input  logic [7:0]  bank_ce,
  input  logic [7:0]  bank_we,
  input  logic [1:0]  err_valid,       // two copies, one for each record
  input  logic [5:0]  err_column,
  input  logic        min_found,
  input  logic [30:0] min_value,
  input  logic [5:0]  min_column,

  // Ports
  output logic        done,
  output logic        error,
  output logic        enable,

  // Configuration domain, held stable by their sender
  input  logic        cfg_rst,
  input  logic        cfg_enable,
  input  logic        clear_request,
  input  logic [15:0] clear_tile,
  input  logic        snapshot_ack,

  // Snapshot, held stable while snapshot_request differs from the acknowledge
  output logic        snapshot_request,
  output logic        snapshot_live,
  output logic        snapshot_busy,
  output logic        snapshot_done,
  output logic        snapshot_error,
  output logic [5:0]  snapshot_first_column,
  output logic [15:0] snapshot_first_tile,
  output logic [7:0]  snapshot_error_count,
  output logic [5:0]  snapshot_latest_column,
  output logic [15:0] snapshot_latest_tile,
  output logic [31:0] snapshot_tile_count,
  output logic [31:0] snapshot_tile_cycles,
  output logic [30:0] snapshot_min_pivot,
  output logic [5:0]  snapshot_min_column,
  output logic [15:0] snapshot_min_tile,
  output logic        snapshot_clear_applied
);

  // RESET REGISTERS
  // rst itself only gates the ports, which must drop before the first edge. Each 32-bit
  // count takes its reset from two registers, one for each half.
  logic       level_reset;                 // busy, done, error flag and handshakes
  logic [1:0] count_reset;                 // TILE_COUNT
  logic [1:0] cycles_reset;                // TILE_CYCLES
  logic [2:0] record_reset;                // FIRST tile, LATEST tile, both columns
  logic [2:0] min_reset;                   // MIN_PIVOT low and high half, MIN_PIVOT_INFO

  always_ff @(posedge clk) begin
    level_reset <= rst;
    count_reset <= {2{rst}};
    cycles_reset <= {2{rst}};
    record_reset <= {3{rst}};
    min_reset <= {3{rst}};
  end

  // SYNCHRONIZERS
  logic cfg_in_reset;
  logic clear_seen;
  logic ack_seen;

  cfu_sync u_cfg_state_sync (
    .clk(clk),
    .d  (cfg_rst),
    .q  (cfg_in_reset)
  );

  cfu_sync u_enable_sync (
    .clk(clk),
    .d  (cfg_enable),
    .q  (enable)
  );

  cfu_sync u_clear_sync (
    .clk(clk),
    .d  (clear_request),
    .q  (clear_seen)
  );

  cfu_sync u_snapshot_ack_sync (
    .clk(clk),
    .d  (snapshot_ack),
    .q  (ack_seen)
  );

  // BUSY AND DONE
  // Up to three tiles can be in the unit: one loading, one factoring and the tail of one
  // in the output skid buffer.
  logic [1:0]  in_unit_q;
  logic [1:0]  in_unit_next;
  logic        completed_q;
  logic        completed_next;
  logic        busy_q;
  logic        done_q;
  logic [31:0] tile_count_q;

  assign in_unit_next = in_unit_q + 2'(tile_start) - 2'(tile_end);
  assign completed_next = completed_q | tile_end;

  always_ff @(posedge clk) begin
    if (level_reset) begin
      in_unit_q <= '0;
      completed_q <= 1'b0;
      busy_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      in_unit_q <= in_unit_next;
      completed_q <= completed_next;
      busy_q <= (in_unit_next != 2'd0);
      done_q <= completed_next & (in_unit_next == 2'd0);
    end
  end

  logic [31:0] tile_count_next;

  assign tile_count_next = tile_count_q + 32'd1;

  for (genvar half = 0; half < 2; half++) begin : g_tile_count
    always_ff @(posedge clk) begin
      if (count_reset[half]) begin
        tile_count_q[16*half +: 16] <= '0;
      end else if (tile_end) begin
        tile_count_q[16*half +: 16] <= tile_count_next[16*half +: 16];
      end
    end
  end

  // FACTORIZATION TIME
  // elapsed_q counts from the first engine read, one cycle behind the macro pins, and
  // last_write_q keeps its value at the latest write. Both are written before they are
  // used in every factorization, so they have no reset.
  logic        read_seen_q;
  logic [3:0]  write_seen_q;               // one copy for each byte of last_write_q
  logic        started_q;
  logic [31:0] elapsed_q;
  logic [31:0] last_write_q;
  logic        fac_done_q;
  logic [31:0] tile_cycles_q;

  always_ff @(posedge clk) begin
    if (level_reset) begin
      read_seen_q <= 1'b0;
      write_seen_q <= '0;
      started_q <= 1'b0;
      fac_done_q <= 1'b0;
    end else begin
      read_seen_q <= |(bank_ce & ~bank_we);
      write_seen_q <= {4{|(bank_ce & bank_we)}};
      fac_done_q <= fac_done;
      if (fac_start) begin
        started_q <= 1'b0;
      end else if (read_seen_q & ~started_q) begin
        started_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (~fac_start & read_seen_q & ~started_q) begin
      elapsed_q <= 32'd1;
    end else if (~fac_start & started_q) begin
      elapsed_q <= elapsed_q + 32'd1;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_last_write
    always_ff @(posedge clk) begin
      if (write_seen_q[k]) begin
        last_write_q[8*k +: 8] <= elapsed_q[8*k +: 8];
      end
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_tile_cycles
    always_ff @(posedge clk) begin
      if (cycles_reset[half]) begin
        tile_cycles_q[16*half +: 16] <= '0;
      end else if (fac_done_q) begin
        tile_cycles_q[16*half +: 16] <= last_write_q[16*half +: 16];
      end
    end
  end

  // SMALLEST PIVOT
  // Published at the same edge as TILE_CYCLES, from copies of its enable. The row tail
  // keeps the finished factorization's minimum until the next one's first pivot, and the
  // tile number stays until the next start, both well after this edge. With no passing
  // pivot the value is the canonical NaN, which no passing pivot can be.
  logic [2:0]  publish_q;                  // copies of fac_done_q
  logic [30:0] min_pivot_q;
  logic [5:0]  min_column_q;
  logic [15:0] min_tile_q;

  always_ff @(posedge clk) begin
    if (level_reset) begin
      publish_q <= '0;
    end else begin
      publish_q <= {3{fac_done}};
    end
  end

  always_ff @(posedge clk) begin
    if (min_reset[0]) begin
      min_pivot_q[15:0] <= '0;
    end else if (publish_q[0]) begin
      min_pivot_q[15:0] <= min_found ? min_value[15:0] : 16'h0000;
    end
  end

  always_ff @(posedge clk) begin
    if (min_reset[1]) begin
      min_pivot_q[30:16] <= '0;
    end else if (publish_q[1]) begin
      min_pivot_q[30:16] <= min_found ? min_value[30:16] : 15'h7fc0;
    end
  end

  always_ff @(posedge clk) begin
    if (min_reset[2]) begin
      min_column_q <= '0;
      min_tile_q <= '0;
    end else if (publish_q[2]) begin
      min_column_q <= min_found ? min_column : 6'd0;
      min_tile_q <= fac_tile;
    end
  end

  // ERROR RECORDS
  // A clear is applied before a failure recorded at the same edge.
  logic        error_q;
  logic [5:0]  first_column_q;
  logic [15:0] first_tile_q;
  logic [7:0]  error_count_q;
  logic [5:0]  latest_column_q;
  logic [15:0] latest_tile_q;
  logic        clear_applied_q;
  logic        clear_now;
  logic        error_next;
  logic [5:0]  first_column_next;
  logic [15:0] first_tile_next;
  logic [7:0]  error_count_next;
  logic [5:0]  latest_column_next;
  logic [15:0] latest_tile_next;

  assign clear_now = clear_seen & ~clear_applied_q & ~cfg_in_reset;

  always_comb begin
    error_next = error_q;
    first_column_next = first_column_q;
    first_tile_next = first_tile_q;
    error_count_next = error_count_q;
    latest_column_next = latest_column_q;
    latest_tile_next = latest_tile_q;

    // Clear
    if (clear_now & error_q) begin
      if (clear_tile == latest_tile_q) begin
        error_next = 1'b0;
        first_column_next = '0;
        first_tile_next = '0;
        error_count_next = '0;
        latest_column_next = '0;
        latest_tile_next = '0;
      end else if (clear_tile == first_tile_q) begin
        first_column_next = latest_column_q;
        first_tile_next = latest_tile_q;
      end
    end

    // Failure
    if (err_valid[0]) begin
      latest_column_next = err_column;
      latest_tile_next = fac_tile;
    end
    if (err_valid[1]) begin
      if (error_next) begin
        if (error_count_next != 8'd255) begin
          error_count_next = error_count_next + 8'd1;
        end
      end else begin
        error_next = 1'b1;
        first_column_next = err_column;
        first_tile_next = fac_tile;
        error_count_next = 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (level_reset) begin
      error_q <= 1'b0;
      error_count_q <= '0;
      clear_applied_q <= 1'b0;
    end else begin
      error_q <= error_next;
      error_count_q <= error_count_next;
      if (~clear_seen | cfg_in_reset) begin
        clear_applied_q <= 1'b0;
      end else if (clear_now) begin
        clear_applied_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_reset[0]) begin
      first_tile_q <= '0;
    end else begin
      first_tile_q <= first_tile_next;
    end
  end

  always_ff @(posedge clk) begin
    if (record_reset[1]) begin
      latest_tile_q <= '0;
    end else begin
      latest_tile_q <= latest_tile_next;
    end
  end

  always_ff @(posedge clk) begin
    if (record_reset[2]) begin
      first_column_q <= '0;
      latest_column_q <= '0;
    end else begin
      first_column_q <= first_column_next;
      latest_column_q <= latest_column_next;
    end
  end

  assign done = done_q & ~rst;
  assign error = error_q & ~rst;

  // SNAPSHOT
  // A new snapshot is taken once the previous one has been acknowledged. All fields are
  // sampled at one edge and held until the acknowledge returns. The configuration side
  // captures the fields only after a request toggle, which loads them, so only the request
  // and live_q are reset.
  logic request_q;
  logic live_q;
  logic busy_s_q;
  logic done_s_q;
  logic error_s_q;
  logic [5:0]  first_column_s_q;
  logic [15:0] first_tile_s_q;
  logic [7:0]  error_count_s_q;
  logic [5:0]  latest_column_s_q;
  logic [15:0] latest_tile_s_q;
  logic [31:0] tile_count_s_q;
  logic [31:0] tile_cycles_s_q;
  logic [30:0] min_pivot_s_q;
  logic [5:0]  min_column_s_q;
  logic [15:0] min_tile_s_q;
  logic        clear_applied_s_q;
  logic        take_snapshot;

  assign take_snapshot = (ack_seen == request_q) & ~cfg_in_reset;

  always_ff @(posedge clk) begin
    if (level_reset) begin
      request_q <= 1'b0;
      live_q <= 1'b0;
    end else if (cfg_in_reset) begin
      request_q <= 1'b0;
    end else if (take_snapshot) begin
      request_q <= ~request_q;
      live_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_snapshot) begin
      busy_s_q <= busy_q;
      done_s_q <= done_q;
      error_s_q <= error_q;
      first_column_s_q <= first_column_q;
      first_tile_s_q <= first_tile_q;
      error_count_s_q <= error_count_q;
      latest_column_s_q <= latest_column_q;
      latest_tile_s_q <= latest_tile_q;
      tile_count_s_q <= tile_count_q;
      tile_cycles_s_q <= tile_cycles_q;
      min_pivot_s_q <= min_pivot_q;
      min_column_s_q <= min_column_q;
      min_tile_s_q <= min_tile_q;
      clear_applied_s_q <= clear_applied_q;
    end
  end

  assign snapshot_request = request_q;
  assign snapshot_live = live_q;
  assign snapshot_busy = busy_s_q;
  assign snapshot_done = done_s_q;
  assign snapshot_error = error_s_q;
  assign snapshot_first_column = first_column_s_q;
  assign snapshot_first_tile = first_tile_s_q;
  assign snapshot_error_count = error_count_s_q;
  assign snapshot_latest_column = latest_column_s_q;
  assign snapshot_latest_tile = latest_tile_s_q;
  assign snapshot_tile_count = tile_count_s_q;
  assign snapshot_tile_cycles = tile_cycles_s_q;
  assign snapshot_min_pivot = min_pivot_s_q;
  assign snapshot_min_column = min_column_s_q;
  assign snapshot_min_tile = min_tile_s_q;
  assign snapshot_clear_applied = clear_applied_s_q;

  // CHECKS
  property engine_reads_on_even_cycles;
    @(posedge clk) disable iff (rst) (read_seen_q & started_q) |-> ~elapsed_q[0];
  endproperty
  assert property (engine_reads_on_even_cycles);

  property engine_writes_on_odd_cycles;
    @(posedge clk) disable iff (rst) write_seen_q[0] |-> (started_q & elapsed_q[0]);
  endproperty
  assert property (engine_writes_on_odd_cycles);

  property tiles_in_unit_bounded;
    @(posedge clk) disable iff (rst) !((in_unit_q == 2'd3) & tile_start);
  endproperty
  assert property (tiles_in_unit_bounded);

endmodule
