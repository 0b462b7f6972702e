module engine_tb;

  parameter int LANES = 8;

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

  // BANKS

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

  // TILE ACCESS

  logic [255:0] beats [512];
  logic [31:0]  tile [64][64];

  task automatic read_tile(input string path);
    $readmemh(path, beats);
    for (int k = 0; k < 512; k++) begin
      for (int v = 0; v < 8; v++) begin
        tile[k / 8][8 * (k % 8) + v] = beats[k][32*v+:32];
      end
    end
  endtask

  task automatic load_banks();
    for (int j = 0; j < 64; j++) begin
      for (int p = 0; p < 32; p++) begin
        case (j % 8)
          0: g_bank[0].u_macro.mem[32 * (j / 8) + p] = {tile[2*p+1][j], tile[2*p][j]};
          1: g_bank[1].u_macro.mem[32 * (j / 8) + p] = {tile[2*p+1][j], tile[2*p][j]};
          2: g_bank[2].u_macro.mem[32 * (j / 8) + p] = {tile[2*p+1][j], tile[2*p][j]};
          3: g_bank[3].u_macro.mem[32 * (j / 8) + p] = {tile[2*p+1][j], tile[2*p][j]};
          4: g_bank[4].u_macro.mem[32 * (j / 8) + p] = {tile[2*p+1][j], tile[2*p][j]};
          5: g_bank[5].u_macro.mem[32 * (j / 8) + p] = {tile[2*p+1][j], tile[2*p][j]};
          6: g_bank[6].u_macro.mem[32 * (j / 8) + p] = {tile[2*p+1][j], tile[2*p][j]};
          default: g_bank[7].u_macro.mem[32 * (j / 8) + p] = {tile[2*p+1][j], tile[2*p][j]};
        endcase
      end
    end
  endtask

  function automatic logic [31:0] stored(input int i, input int j);
    logic [63:0] word;
    case (j % 8)
      0: word = g_bank[0].u_macro.mem[32 * (j / 8) + i / 2];
      1: word = g_bank[1].u_macro.mem[32 * (j / 8) + i / 2];
      2: word = g_bank[2].u_macro.mem[32 * (j / 8) + i / 2];
      3: word = g_bank[3].u_macro.mem[32 * (j / 8) + i / 2];
      4: word = g_bank[4].u_macro.mem[32 * (j / 8) + i / 2];
      5: word = g_bank[5].u_macro.mem[32 * (j / 8) + i / 2];
      6: word = g_bank[6].u_macro.mem[32 * (j / 8) + i / 2];
      default: word = g_bank[7].u_macro.mem[32 * (j / 8) + i / 2];
    endcase
    return (i % 2) ? word[63:32] : word[31:0];
  endfunction

  // RUN

  int errors_seen;
  int first_error;

  always @(posedge clk) begin
    if (err_valid[0]) begin
      errors_seen++;
      first_error = err_column;
    end
  end

  initial begin
    string cases_dir;
    string name;
    int    expected_error;
    int    manifest;
    int    cycles;
    int    mismatches;
    int    failed;
    int    passed;

    failed = 0;
    passed = 0;
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      $fatal(1, "engine_tb: +cases=DIR not given");
    end
    manifest = $fopen({cases_dir, "/manifest.txt"}, "r");
    if (manifest == 0) begin
      $fatal(1, "engine_tb: no manifest in %s", cases_dir);
    end

    // The engine's reset registers hold their power-up value until the first edge, and the
    // design's assertions would judge that state, so they wait until the reset has spread.
    $assertoff(0);
    repeat (20) @(posedge clk);
    $asserton(0);
    rst <= 1'b0;
    repeat (4) @(posedge clk);

    // A core reset in mid-tile, with every lane busy, for the minimum length of 16 cycles.
    if ($fscanf(manifest, "%s %d", name, expected_error) != 2) begin
      $fatal(1, "engine_tb: empty manifest");
    end
    read_tile({cases_dir, "/", name, ".in.hex"});
    load_banks();
    @(posedge clk);
    fac_start <= 1'b1;
    @(posedge clk);
    fac_start <= 1'b0;
    repeat (3001) @(posedge clk);
    rst <= 1'b1;
    repeat (16) @(posedge clk);
    rst <= 1'b0;
    $rewind(manifest);

    // All cases run back to back without a reset, so each tile starts from the last one's state.
    while ($fscanf(manifest, "%s %d", name, expected_error) == 2) begin
      read_tile({cases_dir, "/", name, ".in.hex"});
      load_banks();
      errors_seen = 0;
      first_error = -1;
      @(posedge clk);
      fac_start <= 1'b1;
      @(posedge clk);
      fac_start <= 1'b0;
      cycles = 0;
      do begin
        @(negedge clk);
        cycles++;
        if (cycles > 40000) begin
          $fatal(1, "engine_tb: %s does not finish", name);
        end
      end while (!fac_done);
      @(posedge clk);

      read_tile({cases_dir, "/", name, ".out.hex"});
      mismatches = 0;
      for (int i = 0; i < 64; i++) begin
        for (int j = 0; j <= i; j++) begin
          if (stored(i, j) !== tile[i][j]) begin
            if (mismatches < 5) begin
              $display("engine_tb: %s L(%0d,%0d) = %08x, expected %08x", name, i, j, stored(i, j), tile[i][j]);
            end
            mismatches++;
          end
        end
      end
      if (errors_seen > 1) begin
        $display("engine_tb: %s reported %0d pivot errors", name, errors_seen);
        mismatches++;
      end
      if (first_error != expected_error) begin
        $display("engine_tb: %s error column %0d, expected %0d", name, first_error, expected_error);
        mismatches++;
      end
      $display("engine_tb: %s LANES=%0d %0d cycles %s", name, LANES, cycles,
               mismatches == 0 ? "PASS" : "FAIL");
      if (mismatches == 0) begin
        passed++;
      end else begin
        failed++;
      end
    end
    $fclose(manifest);

    if (passed + failed == 0) begin
      $fatal(1, "engine_tb: no case ran");
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "engine_tb: %0d cases failed", failed);
    end
    $finish;
  end

endmodule
