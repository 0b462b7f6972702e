`timescale 1ps/1ps

module macro_tb;

  logic        clk = 1'b0;
  logic        ce = 1'b0;
  logic        we = 1'b0;
  logic [7:0]  addr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] rdata;
  logic [63:0] expected [256];
  bit          known [256];
  int          errors = 0;
  int          checks = 0;

  always #416 clk = ~clk;

  cfu_sram dut (
    .clk  (clk),
    .ce   (ce),
    .we   (we),
    .addr (addr),
    .wdata(wdata),
    .rdata(rdata)
  );

  task automatic access(input bit write, input logic [7:0] address, input logic [63:0] data,
                        input bit check_old);
    @(negedge clk);
    ce = 1'b1;
    we = write;
    addr = address;
    wdata = data;
    @(negedge clk);
    ce = 1'b0;
    we = 1'b0;
    // The output holds the word as it was before this access.
    if (check_old && known[address]) begin
      checks++;
      if (rdata !== expected[address]) begin
        $display("ERROR: address %0d read %h, expected %h", address, rdata, expected[address]);
        errors++;
      end
    end
    if (write) begin
      expected[address] = data;
      known[address] = 1'b1;
    end
  endtask

  initial begin
    // Write over a nonzero word
    access(1'b1, 8'd5, 64'hffff_0000_f0f0_1234, 1'b0);
    access(1'b0, 8'd5, '0, 1'b1);
    access(1'b1, 8'd5, 64'h0000_ffff_0f0f_4321, 1'b1);
    access(1'b0, 8'd5, '0, 1'b1);
    access(1'b1, 8'd5, 64'h0, 1'b1);
    access(1'b0, 8'd5, '0, 1'b1);

    // Random traffic
    for (int step = 0; step < 4000; step++) begin
      automatic bit write = ($urandom_range(1) == 1);
      automatic logic [7:0] address = 8'($urandom_range(31));
      automatic logic [63:0] data = {$urandom, $urandom};
      access(write, address, data, 1'b1);
    end

    if (checks < 1000) begin
      $display("ERROR: only %0d checks", checks);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS macro_tb: %0d reads checked", checks);
    end else begin
      $display("FAIL macro_tb: %0d errors", errors);
    end
    $finish;
  end

  final begin
    if (errors != 0) begin
      $fatal(1, "macro_tb failed");
    end
  end

endmodule
