module latency_tb;

  parameter int LANES = 8;
  parameter int TILES = 2;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         fac_start = 1'b0;
  logic [511:0] rd_data;
  logic [7:0]   bank_ce;
  logic [7:0]   bank_we;
  logic [63:0]  bank_addr;
  logic [63:0]  bank_wdata;
  logic         fac_done;
  logic [1:0]   err_valid;
  logic [5:0]   err_column;
  logic         busy;

  always #1 clk = !clk;

  cfu_engine #(
    .LANES(LANES)
  ) u_engine (
    .clk       (clk),
    .rst       (rst),
    .fac_start (fac_start),
    .fac_buf   (1'b0),
    .rd_data   (rd_data),
    .scan_en   (1'b0),
    .bank_ce   (bank_ce),
    .bank_we   (bank_we),
    .bank_addr (bank_addr),
    .bank_wdata(bank_wdata),
    .fac_done  (fac_done),
    .err_valid (err_valid),
    .err_column(err_column),
    .busy      (busy)
  );

  for (genvar b = 0; b < 8; b++) begin : g_bank
    fakeram_256x64 u_macro (
      .rd_out (rd_data[64*b+63:64*b]),
      .addr_in(bank_addr[8*b+7:8*b]),
      .we_in  (bank_we[b]),
      .wd_in  (bank_wdata),
      .clk    (clk),
      .ce_in  (bank_ce[b])
    );

  end

  // Identity tile with 4.0 on the diagonal. The schedule does not depend on the data.
  task automatic fill();
    for (int j = 0; j < 64; j++) begin
      for (int p = 0; p < 32; p++) begin
        logic [63:0] word;
        word = {(2 * p + 1 == j) ? 32'h4080_0000 : 32'd0, (2 * p == j) ? 32'h4080_0000 : 32'd0};
        case (j % 8)
          0: g_bank[0].u_macro.mem[32 * (j / 8) + p] = word;
          1: g_bank[1].u_macro.mem[32 * (j / 8) + p] = word;
          2: g_bank[2].u_macro.mem[32 * (j / 8) + p] = word;
          3: g_bank[3].u_macro.mem[32 * (j / 8) + p] = word;
          4: g_bank[4].u_macro.mem[32 * (j / 8) + p] = word;
          5: g_bank[5].u_macro.mem[32 * (j / 8) + p] = word;
          6: g_bank[6].u_macro.mem[32 * (j / 8) + p] = word;
          default: g_bank[7].u_macro.mem[32 * (j / 8) + p] = word;
        endcase
      end
    end
  endtask

  // The engine's reset registers hold their power-up value until the first edge, and the
  // design's assertions would judge that state, so they wait until the reset has spread.
  initial begin
    $assertoff(0);
    repeat (20) @(posedge clk);
    $asserton(0);
    rst <= 1'b0;
    repeat (4) @(posedge clk);
    for (int tile = 0; tile < TILES; tile++) begin
      fill();
      @(posedge clk);
      fac_start <= 1'b1;
      @(posedge clk);
      fac_start <= 1'b0;
      fork
        begin
          @(posedge clk iff fac_done);
        end
        begin
          repeat (40000) @(posedge clk);
          $fatal(1, "latency_tb: the factorization does not finish");
        end
      join_any
      disable fork;
      repeat (2) @(posedge clk);
      if (err_valid[0]) begin
        $fatal(1, "latency_tb: pivot error on a positive definite tile");
      end
    end
    if (!u_engine.u_latency_check.reported || u_engine.u_latency_check.tiles != TILES) begin
      $fatal(1, "latency_tb: the checker did not report every tile");
    end
    if (u_engine.u_latency_check.violations != 0) begin
      $fatal(1, "latency_tb: %0d violations", u_engine.u_latency_check.violations);
    end
    $display("latency_tb: LANES=%0d PASS", LANES);
    $finish;
  end

endmodule
