`timescale 1ns/1ps

// Top under test, cfu unless the build names another with the same ports
`ifndef CFU_DUT
`define CFU_DUT cfu
`endif

module latency_top_tb;

  localparam int TILES = 2;
  localparam real CLK_NS = 0.833;
  localparam real CFG_NS = 4.0;
  localparam real RESET_NS = 40.0;
  localparam longint WATCHDOG_CYCLES = 80000;
  localparam bit [31:0] FOUR = 32'h4080_0000;
  localparam bit [31:0] TWO = 32'h4000_0000;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         tin_valid = 1'b0;
  logic [255:0] tin_data = '0;
  logic         tin_ready;
  logic         tout_valid;
  logic [255:0] tout_data;
  logic         tout_ready = 1'b1;
  logic         done;
  logic         error;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

  always #(CLK_NS / 2.0) clk = !clk;
  always #(CFG_NS / 2.0) cfg_clk = !cfg_clk;

  `CFU_DUT dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .cfg_clk  (cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .tin_valid(tin_valid),
    .tin_data (tin_data),
    .tin_ready(tin_ready),
    .tout_valid(tout_valid),
    .tout_data(tout_data),
    .tout_ready(tout_ready),
    .done     (done),
    .error    (error),
    .reg_req  (1'b0),
    .reg_we   (1'b0),
    .reg_addr (12'd0),
    .reg_wdata(32'd0),
    .reg_ack  (reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en  (1'b0),
    .scan_in  (16'd0),
    .scan_out (scan_out)
  );

  // Identity tile with 4.0 on the diagonal, whose factor has 2.0 there. The schedule does
  // not depend on the data.
  function automatic logic [255:0] beat_of(input int beat, input logic [31:0] diagonal);
    logic [255:0] data;
    data = '0;
    for (int v = 0; v < 8; v++) begin
      if (beat / 8 == 8 * (beat % 8) + v) begin
        data[32*v+:32] = diagonal;
      end
    end
    return data;
  endfunction

  // TILE IN
  task automatic send_tiles();
    for (int tile = 0; tile < TILES; tile++) begin
      for (int beat = 0; beat < 512; beat++) begin
        tin_valid <= 1'b1;
        tin_data <= beat_of(beat, FOUR);
        @(posedge clk iff tin_ready);
      end
    end
    tin_valid <= 1'b0;
  endtask

  // TILE OUT
  int result_beats = 0;
  int wrong_beats = 0;

  always @(posedge clk) begin
    if (rst_n && tout_valid && tout_ready) begin
      if (tout_data !== beat_of(result_beats % 512, TWO)) begin
        if (wrong_beats < 10) begin
          $display("latency_top_tb: result beat %0d is %h", result_beats, tout_data);
        end
        wrong_beats++;
      end
      result_beats++;
    end
  end

  // The design's assertions would judge the power-up state, so they wait for the reset.
  initial begin
    $assertoff(0);
    #(RESET_NS);
    @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $asserton(0);
    repeat (8) @(posedge clk);
    fork
      send_tiles();
      begin
        repeat (WATCHDOG_CYCLES * TILES) @(posedge clk);
        $fatal(1, "latency_top_tb: %0d of %0d result beats before the watchdog", result_beats, 512 * TILES);
      end
    join_none
    wait (result_beats == 512 * TILES);
    disable fork;
    repeat (4) @(posedge clk);
    if (error) begin
      $fatal(1, "latency_top_tb: pivot error on a positive definite tile");
    end
    if (wrong_beats != 0) begin
      $fatal(1, "latency_top_tb: %0d result beats differ from the factor", wrong_beats);
    end
    if (!dut.u_engine.u_latency_check.reported || dut.u_engine.u_latency_check.tiles != TILES) begin
      $fatal(1, "latency_top_tb: the checker did not report every tile");
    end
    if (dut.u_engine.u_latency_check.violations != 0) begin
      $fatal(1, "latency_top_tb: %0d violations", dut.u_engine.u_latency_check.violations);
    end
    $display("latency_top_tb: LANES=%0d PASS", dut.u_engine.LANES);
    $finish;
  end

endmodule
