module cfu_latency_check #(
  parameter int LANES = 8,
  parameter int ROW_LIMIT = 26,
  parameter int TURN_LIMIT = 55,
  parameter int TIME_LIMIT = (LANES == 8) ? 10000 : 20000,
  localparam int RBITS = (LANES == 8) ? 3 : 4
) (
  input logic             clk,
  input logic             rst,
  input logic             fac_start,
  input logic             fac_done,
  input logic             issue_valid,
  input logic             issue_diagonal,
  input logic             issue_last,
  input logic [5:0]       issue_column,
  input logic [4:0]       issue_pair,
  input logic [RBITS-1:0] issue_read,
  input logic [7:0]       bank_ce,
  input logic [7:0]       bank_we,
  input logic [63:0]      bank_addr
);

  int cycle;
  int first_read;
  int last_write;
  int diagonal_read [64];
  int pair_read [64][32];
  int write_at [64][32];
  int write_count [64][32];
  int violations;
  int tiles;
  bit reset_seen;
  bit pending_read;
  bit pending_diagonal;
  bit pending_last;
  int pending_column;
  int pending_pair;
  int pending_read_index;

  function automatic void violation(input string text);
    if (violations < 20) begin
      $display("latency check: %s", text);
    end
    violations++;
  endfunction

  // figures of the schedule model, checked where given
  int expected_row;
  int expected_turn;
  int expected_time;

  initial begin
    reset_seen = 1'b0;
    tiles = 0;
    violations = 0;
    if (!$value$plusargs("row_latency=%d", expected_row)) begin
      expected_row = -1;
    end
    if (!$value$plusargs("turnaround=%d", expected_turn)) begin
      expected_turn = -1;
    end
    if (!$value$plusargs("tile_time=%d", expected_time)) begin
      expected_time = -1;
    end
  end

  // In a whole top the engine's reset comes from a register, which holds its power-up
  // value until the first edge, so nothing is checked before the reset has been seen.
  always @(posedge clk) begin
    if (rst || !reset_seen) begin
      reset_seen <= reset_seen || rst;
      pending_read <= 1'b0;
    end else if (fac_start) begin
      cycle <= 0;
      first_read <= -1;
      last_write <= -1;
      pending_read <= 1'b0;
      for (int j = 0; j < 64; j++) begin
        diagonal_read[j] <= -1;
        for (int q = 0; q < 32; q++) begin
          pair_read[j][q] <= -1;
          write_at[j][q] <= -1;
          write_count[j][q] <= 0;
        end
      end
    end else begin
      cycle <= cycle + 1;

      // A read issued in one cycle is at the macro pins in the next.
      pending_read <= issue_valid;
      pending_diagonal <= issue_diagonal;
      pending_last <= issue_last;
      pending_column <= int'(issue_column);
      pending_pair <= int'(issue_pair);
      pending_read_index <= int'(issue_read);

      if (pending_read) begin
        if (first_read < 0) begin
          first_read <= cycle;
        end else if ((cycle - first_read) % 2 != 0) begin
          violation($sformatf("read on an odd cycle %0d", cycle - first_read));
        end
        if (bank_we != 8'd0) begin
          violation($sformatf("read and write in cycle %0d", cycle));
        end
        if (bank_addr[7:0] != {3'(pending_read_index * LANES / 8), 5'(pending_pair)}) begin
          violation($sformatf("read address %02x does not match its item", bank_addr[7:0]));
        end
        // Columns this read brings in that earlier columns have written.
        for (int v = 0; v < LANES; v++) begin
          int k;
          k = pending_read_index * LANES + v;
          if (k < pending_column && !(write_count[k][pending_pair] == 1 && write_at[k][pending_pair] < cycle)) begin
            violation($sformatf("column %0d pair %0d read at %0d before its column %0d word was written",
                                pending_column, pending_pair, cycle, k));
          end
        end
        if (pending_diagonal) begin
          diagonal_read[pending_column] <= cycle;
        end else begin
          pair_read[pending_column][pending_pair] <= cycle;
        end
      end

      for (int b = 0; b < 8; b++) begin
        if (bank_ce[b] && bank_we[b]) begin
          int j;
          int q;
          j = 8 * int'(bank_addr[8*b+5+:3]) + b;
          q = int'(bank_addr[8*b+:5]);
          write_count[j][q] <= write_count[j][q] + 1;
          write_at[j][q] <= cycle;
          last_write <= cycle;
          if (first_read >= 0 && (cycle - first_read) % 2 != 1) begin
            violation($sformatf("write on an even cycle %0d", cycle - first_read));
          end
        end
      end
      if ($countones(bank_we) > 1) begin
        violation($sformatf("%0d writes in cycle %0d", $countones(bank_we), cycle));
      end
    end
  end

  // REPORT AT THE END OF EACH TILE

  int  worst_row;
  int  worst_row_column;
  int  worst_turn;
  int  worst_turn_column;
  int  tile_time;
  bit  reported;

  initial begin
    reported = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst && reset_seen && fac_done) begin
      worst_row = -1;
      worst_turn = -1;
      for (int j = 0; j < 64; j++) begin
        for (int q = 0; q < 32; q++) begin
          if (q >= j / 2) begin
            if (write_count[j][q] != 1) begin
              violation($sformatf("column %0d pair %0d written %0d times", j, q, write_count[j][q]));
            end else if (pair_read[j][q] < 0) begin
              violation($sformatf("column %0d pair %0d written but never read", j, q));
            end else begin
              int latency;
              latency = write_at[j][q] - pair_read[j][q];
              if (latency > worst_row) begin
                worst_row = latency;
                worst_row_column = j;
              end
              if (latency > ROW_LIMIT) begin
                violation($sformatf("row latency %0d in column %0d pair %0d", latency, j, q));
              end
              if (expected_row >= 0 && latency != expected_row) begin
                violation($sformatf("row latency %0d in column %0d pair %0d, the model gives %0d",
                                    latency, j, q, expected_row));
              end
            end
          end else if (write_count[j][q] != 0) begin
            violation($sformatf("column %0d pair %0d above the diagonal written", j, q));
          end
        end
      end
      for (int j = 0; j < 63; j++) begin
        int turn;
        turn = write_at[j][(j + 1) / 2] - diagonal_read[j];
        if (diagonal_read[j] < 0) begin
          violation($sformatf("no diagonal pass for column %0d", j));
        end
        if (turn > worst_turn) begin
          worst_turn = turn;
          worst_turn_column = j;
        end
        if (turn > TURN_LIMIT) begin
          violation($sformatf("column turnaround %0d at column %0d", turn, j));
        end
      end
      if ($test$plusargs("turnarounds")) begin
        for (int row = 0; row < 63; row += 16) begin
          string line;
          line = $sformatf("  %2d..%2d:", row, (row + 15 > 62) ? 62 : row + 15);
          for (int j = row; j < row + 16 && j < 63; j++) begin
            line = {line, $sformatf(" %3d", write_at[j][(j + 1) / 2] - diagonal_read[j])};
          end
          $display("%s", line);
        end
      end
      tile_time = last_write - first_read + 1;
      if (tile_time > TIME_LIMIT) begin
        violation($sformatf("tile time %0d", tile_time));
      end
      if (expected_turn >= 0 && worst_turn != expected_turn) begin
        violation($sformatf("worst turnaround %0d, the model gives %0d", worst_turn, expected_turn));
      end
      if (expected_time >= 0 && tile_time != expected_time) begin
        violation($sformatf("tile time %0d, the model gives %0d", tile_time, expected_time));
      end
      tiles++;
      $display("latency check: tile %0d LANES=%0d tile time %0d cycles, worst row latency %0d (column %0d), worst turnaround %0d (column %0d), %0d violations",
               tiles, LANES, tile_time, worst_row, worst_row_column, worst_turn, worst_turn_column, violations);
      reported = 1'b1;
    end
  end

endmodule
